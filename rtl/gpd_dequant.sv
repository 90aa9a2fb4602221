// Dequantize lanes: add the cluster origin to each scaled component (E5), then
// rotate the lanes so that vertex v rides bus slot v mod 8 and launch them (E6).
// The done of a cluster whose slot is still held back by the header is kept
// and sent on a later cycle, after the reorder buffer has taken the allocation.
module gpd_dequant #(
  parameter int VERTEX_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       vertex_lanes_valid,
  input  logic [3:0]                 vertex_lanes_count,
  input  logic [7:0]                 vertex_lanes_first,
  input  logic [2:0]                 vertex_lanes_slot,
  input  logic                       vertex_lanes_done,
  input  logic [62:0]                vertex_lanes_origin,
  input  logic [VERTEX_LANES*63-1:0] vertex_lanes_data,

  input  logic                       hold_valid,
  input  logic [2:0]                 hold_slot,

  output logic [7:0]                 vertex_valid,
  output logic [7:0]                 vertex_high,
  output logic [55:0]                vertex_address,
  output logic [511:0]               vertex_data,
  output logic                       vertex_done,
  output logic [2:0]                 vertex_done_slot
);

  logic gated_clk;

  // Origin add (E5)
  logic        sum_valid;
  logic [3:0]  sum_count;
  logic [7:0]  sum_first;
  logic [2:0]  sum_slot;
  logic        sum_done;
  logic [62:0] sum_word [8];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= vertex_lanes_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (vertex_lanes_valid) begin
      sum_count <= vertex_lanes_count;
      sum_first <= vertex_lanes_first;
      sum_slot <= vertex_lanes_slot;
      sum_done <= vertex_lanes_done;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane
    if (k < VERTEX_LANES) begin : g_used
      for (genvar c = 0; c < 3; c++) begin : g_component
        always_ff @(posedge gated_clk) begin
          if (vertex_lanes_valid) begin
            sum_word[k][21*c +: 21] <= vertex_lanes_origin[21*c +: 21] + vertex_lanes_data[63*k+21*c +: 21];
          end
        end
      end
    end else begin : g_unused
      assign sum_word[k] = 63'd0;
    end
  end

  // Rotation and launch (E6)
  logic       done_held;
  logic       held_slot_valid;
  logic [2:0] held_slot;
  logic       done_now;
  logic       done_blocked;
  logic       done_release;

  assign done_now = sum_valid & sum_done;
  assign done_blocked = hold_valid & (hold_slot == sum_slot);
  assign done_release = held_slot_valid & ~(hold_valid & (hold_slot == held_slot)) & ~(done_now & ~done_blocked);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      vertex_valid <= 8'd0;
      vertex_done <= 1'b0;
      held_slot_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        logic [2:0] lane;
        lane = 3'(s) - sum_first[2:0];
        vertex_valid[s] <= sum_valid & ({1'b0, lane} < sum_count);
      end
      vertex_done <= (done_now & ~done_blocked) | done_release;
      if (done_now & done_blocked) begin
        held_slot_valid <= 1'b1;
      end else if (done_release) begin
        held_slot_valid <= 1'b0;
      end
    end
  end

  assign done_held = done_now & done_blocked;

  always_ff @(posedge gated_clk) begin
    if (done_held) begin
      held_slot <= sum_slot;
    end
    if (done_now & ~done_blocked) begin
      vertex_done_slot <= sum_slot;
    end else if (done_release) begin
      vertex_done_slot <= held_slot;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_bus_slot
    logic [2:0] lane;
    logic [4:0] vertex_row;

    // The vertex on this slot is first + lane, whose low three bits are s
    assign lane = 3'(s) - sum_first[2:0];
    assign vertex_row = sum_first[7:3] + {4'd0, 3'(s) < sum_first[2:0]};

    always_ff @(posedge gated_clk) begin
      if (sum_valid) begin
        vertex_high[s] <= vertex_row[0];
        vertex_address[7*s +: 7] <= {sum_slot, vertex_row[4:1]};
        vertex_data[64*s +: 64] <= {1'b0, sum_word[lane]};
      end
    end
  end

  // Unit clock gate
  logic unit_enable;

  assign unit_enable = ~rst_n | vertex_lanes_valid | sum_valid | (|vertex_valid) | vertex_done | held_slot_valid;

  gpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

endmodule
