// Index decoder: turns up to sixteen deltas a cycle into indices and checks them.
// The deltas are summed in a two-stage prefix network, and the last stage adds the
// carry, the last index of the cycle before, and checks every index against the
// cluster's vertex count; an index out of range marks the cluster, which is
// reported with its last indices.
module gpd_index_delta (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         index_lanes_valid,
  input  logic [4:0]   index_lanes_count,
  input  logic         index_lanes_first,
  input  logic         index_lanes_done,
  input  logic [2:0]   index_lanes_slot,
  input  logic [8:0]   index_lanes_vertices,
  input  logic [255:0] index_lanes_data,

  output logic         index_valid,
  output logic [4:0]   index_count,
  output logic [127:0] index_data,
  output logic [2:0]   index_slot,
  output logic         index_first,
  output logic         index_done,
  output logic         index_error,
  output logic         event_index_range
);

  logic gated_clk;

  // The lanes give each delta sign-extended to 16 bits, and zero past the count.
  // Sums wrap at 16 bits. While every index before it in the cluster is in range, a
  // sum lies within 33,023 of zero, so one that wraps still lands outside -256..255,
  // where the range check finds it; the first index out of range marks the cluster,
  // whatever the sums give after it.
  logic [15:0] delta [16];
  logic [15:0] level1 [16];
  logic [15:0] level2 [16];

  // First two prefix levels
  for (genvar j = 0; j < 16; j++) begin : g_delta
    assign delta[j] = index_lanes_data[16*j +: 16];
    assign level1[j] = (j % 2 == 1) ? delta[j] + delta[j-1] : delta[j];
  end

  for (genvar j = 0; j < 16; j++) begin : g_level2
    if ((j / 2) % 2 == 1) begin : g_add
      assign level2[j] = level1[j] + level1[(j/4)*4+1];
    end else begin : g_keep
      assign level2[j] = level1[j];
    end
  end

  logic        partial_valid;
  logic [4:0]  partial_count;
  logic        partial_first;
  logic        partial_done;
  logic [2:0]  partial_slot;
  logic [8:0]  partial_vertices;
  logic [15:0] partial [16];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= index_lanes_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (index_lanes_valid) begin
      partial_count <= index_lanes_count;
      partial_first <= index_lanes_first;
      partial_done <= index_lanes_done;
      partial_slot <= index_lanes_slot;
      partial_vertices <= index_lanes_vertices;
      for (int j = 0; j < 16; j++) begin
        partial[j] <= level2[j];
      end
    end
  end

  // Last two prefix levels
  logic [15:0] level3 [16];
  logic [15:0] level4 [16];

  for (genvar j = 0; j < 16; j++) begin : g_level3
    if ((j / 4) % 2 == 1) begin : g_add
      assign level3[j] = partial[j] + partial[(j/8)*8+3];
    end else begin : g_keep
      assign level3[j] = partial[j];
    end
    if (j >= 8) begin : g_add4
      assign level4[j] = level3[j] + level3[7];
    end else begin : g_keep4
      assign level4[j] = level3[j];
    end
  end

  logic        prefix_valid;
  logic [4:0]  prefix_count;
  logic        prefix_first;
  logic        prefix_done;
  logic [2:0]  prefix_slot;
  logic [8:0]  prefix_vertices;
  logic [15:0] prefix [16];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= partial_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (partial_valid) begin
      prefix_count <= partial_count;
      prefix_first <= partial_first;
      prefix_done <= partial_done;
      prefix_slot <= partial_slot;
      prefix_vertices <= partial_vertices;
      for (int j = 0; j < 16; j++) begin
        prefix[j] <= level4[j];
      end
    end
  end

  // Carry, range check and the index bus
  // The carry is the last index, 0 to 255 while the cluster is good, so a sum outside
  // -256..255 is out of range without an add, and the rest takes a 10-bit add.
  logic [7:0]  carry;
  logic [7:0]  base;
  logic [9:0]  value [16];
  logic [15:0] outside;
  logic        cluster_error;

  assign base = prefix_first ? 8'd0 : carry;

  for (genvar j = 0; j < 16; j++) begin : g_index
    logic wide;

    assign wide = (prefix[j][15:8] != 8'h00) & (prefix[j][15:8] != 8'hff);
    assign value[j] = {2'b00, base} + {prefix[j][8], prefix[j][8:0]};
    assign outside[j] = (5'(j) < prefix_count) & (wide | value[j][9] | (value[j][8:0] >= prefix_vertices));
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      event_index_range <= 1'b0;
      cluster_error <= 1'b0;
    end else begin
      index_valid <= prefix_valid;
      event_index_range <= prefix_valid & prefix_done & ((~prefix_first & cluster_error) | (|outside));
      if (prefix_valid) begin
        cluster_error <= (~prefix_first & cluster_error) | (|outside);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prefix_valid) begin
      carry <= value[15][7:0];
      index_count <= prefix_count;
      index_slot <= prefix_slot;
      index_first <= prefix_first;
      index_done <= prefix_done;
      index_error <= prefix_done & ((~prefix_first & cluster_error) | (|outside));
      for (int j = 0; j < 16; j++) begin
        index_data[8*j +: 8] <= value[j][7:0];
      end
    end
  end

  // Unit clock gate
  logic unit_enable;

  assign unit_enable = ~rst_n | index_lanes_valid | partial_valid | prefix_valid | index_valid | event_index_range;

  gpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

endmodule
