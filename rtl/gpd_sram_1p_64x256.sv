// 64x256 single-port staging memory, clocked only when it is used
module gpd_sram_1p_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  gpd_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
