// Output buffer and cluster port registers of the reorder buffer.
// Beats from the spine station enter a five-entry buffer and move on through a two-entry skid
// pair, whose first entry drives the port. The buffer only sees the skid entry's registered
// state, so cluster_ready goes no further than the two port entries and its own register,
// from which the counter strobes are made one cycle late.
module gpd_rob_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [10:0]  push_info,
  output logic [2:0]   held,
  output logic         active,
  output logic         cluster_valid,
  input  logic         cluster_ready,
  output logic [255:0] cluster_data,
  output logic [3:0]   cluster_tag,
  output logic         cluster_kind,
  output logic [2:0]   cluster_count,
  output logic         cluster_last,
  output logic         cluster_end,
  output logic         cluster_error,
  output logic         output_beat,
  output logic         output_stall,
  output logic         output_cluster,
  output logic         output_page,
  output logic         output_error
);

  // Beat info, high to low: tag, kind, count, last, end, error
  localparam int DEPTH = 5;
  localparam int WIDTH = 267;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [2:0]                  count;
  logic                        pop;
  logic [WIDTH-1:0]            head;

  logic                        skid_valid;
  logic [WIDTH-1:0]            skid;
  logic [WIDTH-1:0]            port;
  logic                        port_accept;

  logic                        ready_seen;
  logic                        shown_valid;
  logic                        shown_last;
  logic                        shown_end;
  logic                        shown_error;

  // Buffer
  assign pop = count != 3'd0 && !skid_valid;
  assign held = count - {2'b00, pop};

  always_comb begin
    head = entry[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer == 3'(e))
        head = entry[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_pointer == 3'(e))
        entry[e] <= {push_info, push_data};
    end
  end

  // Skid pair
  // Only the port entry and the skid entry look at cluster_ready itself.
  assign port_accept = !cluster_valid || cluster_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_accept) begin
      cluster_valid <= skid_valid || pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept && skid_valid)
      port[255:0] <= skid[255:0];
    else if (port_accept && pop)
      port[255:0] <= head[255:0];
    if (!port_accept && pop)
      skid <= head;
  end

  // The port's side-band bits are reset, so that no control output is unknown after reset
  // while cluster_valid is low. The data bits are not.
  always_ff @(posedge clk) begin
    if (!rst_n)
      port[WIDTH-1:256] <= '0;
    else if (port_accept && skid_valid)
      port[WIDTH-1:256] <= skid[WIDTH-1:256];
    else if (port_accept && pop)
      port[WIDTH-1:256] <= head[WIDTH-1:256];
  end

  assign cluster_data = port[255:0];
  assign cluster_error = port[256];
  assign cluster_end = port[257];
  assign cluster_last = port[258];
  assign cluster_count = port[261:259];
  assign cluster_kind = port[262];
  assign cluster_tag = port[266:263];

  // Counter strobes
  // A beat offered before an edge is taken at that edge if the registered ready is high after it.
  always_ff @(posedge clk) begin
    ready_seen <= cluster_ready;
    shown_last <= cluster_last;
    shown_end <= cluster_end;
    shown_error <= cluster_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_valid <= 1'b0;
      output_beat <= 1'b0;
      output_stall <= 1'b0;
      output_cluster <= 1'b0;
      output_page <= 1'b0;
      output_error <= 1'b0;
    end else begin
      shown_valid <= cluster_valid;
      output_beat <= shown_valid && ready_seen;
      output_stall <= shown_valid && !ready_seen;
      output_cluster <= shown_valid && ready_seen && shown_last;
      output_page <= shown_valid && ready_seen && shown_end;
      output_error <= shown_valid && ready_seen && shown_error;
    end
  end

  assign active = count != 3'd0 || skid_valid || cluster_valid || shown_valid || output_beat || output_stall;

endmodule
