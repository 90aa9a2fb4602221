// Pipeline register on a long bus; no reset, the valid bits behind it are cleared upstream
module gpd_bus_station #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk)
    data_out <= data_in;

endmodule
