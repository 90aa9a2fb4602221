// gpd_sync for the bench's reset skew build: the AHB side's core reset synchronizer sees the assertion late
`timescale 1ns / 1ps

module gpd_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;
  logic arrived;
  bit late_leaf = 1'b0;
  real skew = 0.4;

  // %m here also names the initial block's own scope
  initial begin
    string path;
    string leaf = ".u_ahb.u_core_reset_sync.";
    path = $sformatf("%m");
    for (int i = 0; i + leaf.len() <= path.len(); i++)
      if (path.substr(i, i + leaf.len() - 1) == leaf)
        late_leaf = 1'b1;
    void'($value$plusargs("reset_skew_ns=%f", skew));
  end

  // A fall of rst_core_sync_n reaches this leaf skew later, a rise at once
  always @(async_in)
    if (late_leaf && async_in === 1'b0)
      fork
        begin
          #(skew);
          arrived = async_in;
        end
      join_none
    else
      arrived = async_in;

  always_ff @(posedge clk) begin
    stage1 <= arrived;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
