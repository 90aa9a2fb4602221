// Header parser: segment headers, cluster records, range checks and slot allocation.
//
// The parser reads the beats as they are written into the staging buffers, and
// each record beat fills two entries of the cluster table with the fields and
// bit products. A second stage takes the entries in order, applies the rules
// that need the segment length or the next record, and allocates the lowest free
// reorder slot. The last cluster of a segment keeps its slot reserved until the
// segment's last beat shows whether the page ends there.
module gpd_header (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         head_write,
  input  logic [255:0] head_data,
  input  logic [5:0]   head_address,
  input  logic         head_buffer,
  input  logic         head_page_first,
  input  logic [3:0]   head_tag,
  input  logic         head_segment_end,
  input  logic         head_page_end,

  output logic [1:0]   segment_valid,
  output logic [5:0]   segment_clusters,
  input  logic [1:0]   vertex_segment_done,
  input  logic [1:0]   index_segment_done,

  output logic [15:0]  vertex_entry_states,
  input  logic [2:0]   vertex_entry,
  output logic [1:0]   vertex_entry_state,
  output logic [2:0]   vertex_entry_slot,
  output logic [8:0]   vertex_entry_vertices,
  output logic [5:0]   vertex_entry_width,
  output logic [14:0]  vertex_entry_component_widths,
  output logic [4:0]   vertex_entry_exponent,
  output logic [62:0]  vertex_entry_origin,
  output logic [5:0]   vertex_entry_first_beat,
  output logic [5:0]   vertex_entry_last_beat,

  output logic         resolve_valid,
  output logic [2:0]   resolve_entry,
  output logic         resolve_good,
  output logic [2:0]   resolve_slot,
  output logic [5:0]   resolve_last_beat,

  input  logic [2:0]   index_entry,
  output logic [1:0]   index_entry_state,
  output logic [2:0]   index_entry_slot,
  output logic [8:0]   index_entry_vertices,
  output logic [8:0]   index_entry_count,
  output logic [4:0]   index_entry_width,
  output logic [5:0]   index_entry_first_beat,
  output logic [7:0]   index_entry_first_bit,
  output logic [5:0]   index_entry_last_beat,

  output logic         hold_valid,
  output logic [2:0]   hold_slot,

  output logic         alloc_valid,
  output logic [2:0]   alloc_slot,
  output logic [3:0]   alloc_tag,
  output logic [1:0]   alloc_sequence,
  output logic         alloc_page_end,
  output logic         alloc_error,
  output logic [8:0]   alloc_vertices,
  output logic [7:0]   alloc_triangles,
  input  logic [7:0]   slot_free,
  input  logic [15:0]  tag_busy,

  output logic         event_malformed,
  output logic         event_no_slot,
  output logic         event_duplicate_tag,
  output logic         event_page_overflow
);

  localparam logic [1:0] ENTRY_EMPTY = 2'd0;
  localparam logic [1:0] ENTRY_PENDING = 2'd1;
  localparam logic [1:0] ENTRY_GOOD = 2'd2;
  localparam logic [1:0] ENTRY_BAD = 2'd3;

  logic gated_clk;

  // Segments, one per staging buffer
  logic [2:0] segment_count [2];
  logic [6:0] segment_beats [2];
  logic       segment_page_first [2];
  logic [3:0] segment_tag [2];
  logic [1:0] segment_written;
  logic       segment_page_end [2];
  logic [1:0] segment_checked;

  assign segment_clusters = {segment_count[1], segment_count[0]};

  // Cluster table, entry {buffer, cluster}
  logic [1:0]  entry_state [8];
  logic        entry_present [8];
  logic        entry_broken [8];
  logic [8:0]  entry_vertices [8];
  logic [7:0]  entry_triangles [8];
  logic [4:0]  entry_width_x [8];
  logic [4:0]  entry_width_y [8];
  logic [4:0]  entry_width_z [8];
  logic [5:0]  entry_width [8];
  logic [4:0]  entry_index_width [8];
  logic [4:0]  entry_exponent [8];
  logic [5:0]  entry_start [8];
  logic [62:0] entry_origin [8];
  logic [15:0] entry_vertex_bits [8];
  logic [14:0] entry_index_bits [8];
  logic [2:0]  entry_slot [8];
  logic [5:0]  entry_vertex_last [8];
  logic [5:0]  entry_index_first [8];
  logic [7:0]  entry_index_bit [8];
  logic [5:0]  entry_index_last [8];

  // Segment header
  logic       header_beat;
  logic [2:0] header_count;
  logic [6:0] header_beats;

  assign header_beat = head_write & (head_address == 6'd0);
  assign header_count = {1'b0, head_data[9:8]} + 3'd1;
  assign header_beats = {1'b0, head_data[5:0]} + 7'd1;

  // First stage: two records a beat
  logic       record_beat;
  logic       record_pair;
  logic [2:0] record_count;

  assign record_count = head_buffer ? segment_count[1] : segment_count[0];
  assign record_beat = head_write & ((head_address == 6'd1) | (head_address == 6'd2)) & ({head_address[1:0], 1'b0} <= record_count + 3'd1);
  assign record_pair = head_address[1];

  logic [8:0]  record_vertices [2];
  logic [7:0]  record_triangles [2];
  logic [4:0]  record_width_x [2];
  logic [4:0]  record_width_y [2];
  logic [4:0]  record_width_z [2];
  logic [4:0]  record_index_width [2];
  logic [4:0]  record_exponent [2];
  logic [5:0]  record_start [2];
  logic [62:0] record_origin [2];
  logic [6:0]  record_width [2];
  logic [15:0] record_vertex_bits [2];
  logic [14:0] record_index_bits [2];
  logic        record_broken [2];
  logic [2:0]  record_first_data;

  // Data may start only after the records (rule 3)
  assign record_first_data = 3'd1 + ((record_count + 3'd1) >> 1);

  for (genvar h = 0; h < 2; h++) begin : g_record
    logic [110:0] record;

    assign record = head_data[128*h +: 111];
    assign record_vertices[h] = record[8:0];
    assign record_triangles[h] = record[16:9];
    assign record_width_x[h] = record[21:17];
    assign record_width_y[h] = record[26:22];
    assign record_width_z[h] = record[31:27];
    assign record_index_width[h] = record[36:32];
    assign record_exponent[h] = record[41:37];
    assign record_start[h] = record[47:42];
    assign record_origin[h] = record[110:48];
    assign record_width[h] = {2'd0, record_width_x[h]} + {2'd0, record_width_y[h]} + {2'd0, record_width_z[h]};
    assign record_vertex_bits[h] = {7'd0, record_vertices[h]} * {9'd0, record_width[h]};
    assign record_index_bits[h] = ({7'd0, record_triangles[h]} * {10'd0, record_index_width[h]}) * 15'd3;

    // Rules 1 to 3
    assign record_broken[h] = (record_vertices[h] == 9'd0) | (record_vertices[h] > 9'd256) | (record_triangles[h] > 8'd128)
                            | (record_width_x[h] == 5'd0) | (record_width_x[h] > 5'd21)
                            | (record_width_y[h] == 5'd0) | (record_width_y[h] > 5'd21)
                            | (record_width_z[h] == 5'd0) | (record_width_z[h] > 5'd21)
                            | (record_index_width[h] == 5'd0) | (record_index_width[h] > 5'd16)
                            | (record_exponent[h] > 5'd20) | (record_width[h] < 7'd22)
                            | ({1'b0, record_start[h]} < {4'd0, record_first_data});
  end

  // Second stage: one entry a cycle, in order
  logic       check_buffer;
  logic [2:0] check_index;
  logic [2:0] check_entry;
  logic [2:0] check_next_entry;
  logic [2:0] check_count;
  logic       check_open;
  logic       check_at_end;
  logic       check_ready;
  logic       check_move;
  logic       check_last;
  logic [1:0] page_count;
  logic       page_drop;
  logic       reserve_valid;
  logic       reserve_firing;
  logic       reserve_buffer;
  logic [2:0] reserve_slot;
  logic [3:0] reserve_tag;
  logic [1:0] reserve_sequence;
  logic       reserve_fourth;
  logic       reserve_error;
  logic [8:0] reserve_vertices;
  logic [7:0] reserve_triangles;
  logic       page_overflow_seen;

  assign check_count = check_buffer ? segment_count[1] : segment_count[0];
  assign check_entry = {check_buffer, check_index[1:0]};
  assign check_next_entry = {check_buffer, check_index[1:0] + 2'd1};
  assign check_open = segment_valid[check_buffer] & ~segment_checked[check_buffer];
  assign check_at_end = check_open & (check_index == check_count);
  assign check_last = (check_index + 3'd1 == check_count);
  assign check_ready = check_open & ~check_at_end & (entry_state[check_entry] == ENTRY_PENDING) & (check_last | (entry_state[check_next_entry] != ENTRY_EMPTY)) & ~reserve_valid;
  assign check_move = segment_checked[check_buffer] & segment_valid[~check_buffer] & ~segment_checked[~check_buffer];

  // Rules 4 and 5
  logic [16:0] data_end;
  logic [16:0] segment_end;
  logic [16:0] next_start;
  logic        overlong;
  logic        overlapping;
  logic        malformed;

  assign data_end = {3'd0, entry_start[check_entry], 8'd0} + {1'b0, entry_vertex_bits[check_entry]} + {2'd0, entry_index_bits[check_entry]};
  assign segment_end = {2'd0, (check_buffer ? segment_beats[1] : segment_beats[0]), 8'd0};
  assign next_start = {3'd0, entry_start[check_next_entry], 8'd0};
  assign overlong = data_end > segment_end;
  assign overlapping = ~check_last & entry_present[check_next_entry] & (data_end > next_start);
  assign malformed = entry_broken[check_entry] | ~entry_present[check_entry] | overlong | overlapping;

  // Page checks and slot choice
  logic       page_start;
  logic [1:0] cluster_sequence;
  logic       overflow;
  logic       duplicate;
  logic [7:0] free;
  logic [7:0] lowest;
  logic [2:0] chosen_slot;
  logic       no_slot;
  logic       dropped;
  logic       fourth;
  logic       page_end_known;
  logic       defer;
  logic       allocate_now;
  logic [3:0] page_tag;
  logic [16:0] vertex_end;

  assign page_start = (check_index == 3'd0) & (check_buffer ? segment_page_first[1] : segment_page_first[0]);
  assign page_tag = check_buffer ? segment_tag[1] : segment_tag[0];
  assign cluster_sequence = page_start ? 2'd0 : page_count;
  assign overflow = ~page_start & page_overflow_seen;
  assign duplicate = page_start ? (tag_busy[page_tag] | (alloc_valid & (alloc_tag == page_tag))) : page_drop;
  assign free = slot_free & ~({7'd0, alloc_valid} << alloc_slot) & ~({7'd0, reserve_valid} << reserve_slot);
  assign lowest = free & (~free + 8'd1);
  assign no_slot = (free == 8'd0);
  assign dropped = duplicate | overflow | no_slot;
  assign fourth = (cluster_sequence == 2'd3);
  assign page_end_known = fourth | segment_written[check_buffer];
  assign defer = check_ready & ~dropped & check_last & ~page_end_known;
  assign allocate_now = check_ready & ~dropped & ~defer;
  assign vertex_end = {3'd0, entry_start[check_entry], 8'd0} + {1'b0, entry_vertex_bits[check_entry]};

  always_comb begin
    chosen_slot = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (lowest[s]) begin
        chosen_slot = 3'(s);
      end
    end
  end

  // A segment is released once both engines have left it and its last allocation is out
  logic [1:0] release_segment;

  for (genvar b = 0; b < 2; b++) begin : g_release
    assign release_segment[b] = segment_valid[b] & segment_written[b] & segment_checked[b] & vertex_segment_done[b] & index_segment_done[b] & ~(reserve_valid & (reserve_buffer == 1'(b)));
  end

  // Segment state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      segment_valid <= 2'b00;
      segment_written <= 2'b00;
      segment_checked <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (header_beat & (head_buffer == 1'(b))) begin
          segment_valid[b] <= 1'b1;
          segment_written[b] <= head_segment_end;
          segment_checked[b] <= 1'b0;
        end else begin
          if (head_write & head_segment_end & (head_buffer == 1'(b))) begin
            segment_written[b] <= 1'b1;
          end
          if (check_at_end & (check_buffer == 1'(b))) begin
            segment_checked[b] <= 1'b1;
          end
          if (release_segment[b]) begin
            segment_valid[b] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (header_beat & (head_buffer == 1'(b))) begin
        segment_count[b] <= header_count;
        segment_beats[b] <= header_beats;
        segment_page_first[b] <= head_page_first;
        segment_tag[b] <= head_tag;
        segment_page_end[b] <= head_page_end;
      end else if (head_write & head_segment_end & (head_buffer == 1'(b))) begin
        segment_page_end[b] <= head_page_end;
      end
    end
  end

  // Table states
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        entry_state[e] <= ENTRY_EMPTY;
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        logic [2:0] index;
        index = 3'(e % 4);
        if (header_beat & (head_buffer == 1'(e / 4))) begin
          // Records past the end of the segment are malformed without being read (rule 6)
          if ((index < header_count) & (header_beats < 7'd2 + {5'd0, index[2:1]})) begin
            entry_state[e] <= ENTRY_PENDING;
          end else begin
            entry_state[e] <= ENTRY_EMPTY;
          end
        end else if (record_beat & (head_buffer == 1'(e / 4)) & (index[1] == record_pair) & (index < record_count)) begin
          entry_state[e] <= ENTRY_PENDING;
        end else if (check_ready & (check_entry == 3'(e))) begin
          entry_state[e] <= (dropped | malformed) ? ENTRY_BAD : ENTRY_GOOD;
        end else if (release_segment[e/4]) begin
          entry_state[e] <= ENTRY_EMPTY;
        end
      end
    end
  end

  // Table fields
  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < 8; e++) begin
      logic [2:0] index;
      index = 3'(e % 4);
      if (header_beat & (head_buffer == 1'(e / 4))) begin
        entry_present[e] <= 1'b0;
      end else if (record_beat & (head_buffer == 1'(e / 4)) & (index[1] == record_pair) & (index < record_count)) begin
        entry_present[e] <= 1'b1;
        entry_broken[e] <= record_broken[e%2];
        entry_vertices[e] <= record_vertices[e%2];
        entry_triangles[e] <= record_triangles[e%2];
        entry_width_x[e] <= record_width_x[e%2];
        entry_width_y[e] <= record_width_y[e%2];
        entry_width_z[e] <= record_width_z[e%2];
        entry_width[e] <= record_width[e%2][5:0];
        entry_index_width[e] <= record_index_width[e%2];
        entry_exponent[e] <= record_exponent[e%2];
        entry_start[e] <= record_start[e%2];
        entry_origin[e] <= record_origin[e%2];
        entry_vertex_bits[e] <= record_vertex_bits[e%2];
        entry_index_bits[e] <= record_index_bits[e%2];
      end
      if (check_ready & (check_entry == 3'(e))) begin
        entry_slot[e] <= chosen_slot;
        entry_vertex_last[e] <= 6'((vertex_end - 17'd1) >> 8);
        entry_index_first[e] <= 6'(vertex_end >> 8);
        entry_index_bit[e] <= vertex_end[7:0];
        entry_index_last[e] <= 6'((data_end - 17'd1) >> 8);
      end
    end
  end

  // Second stage progress
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      check_buffer <= 1'b0;
      check_index <= 3'd0;
      page_count <= 2'd0;
      page_drop <= 1'b0;
      page_overflow_seen <= 1'b0;
    end else begin
      if (check_move) begin
        check_buffer <= ~check_buffer;
        check_index <= 3'd0;
      end else if (check_ready) begin
        check_index <= check_index + 3'd1;
      end
      if (check_ready) begin
        page_count <= cluster_sequence + 2'd1;
        page_drop <= duplicate;
        page_overflow_seen <= page_start ? 1'b0 : (page_overflow_seen | fourth);
        if (fourth) begin
          page_overflow_seen <= 1'b1;
        end
      end
    end
  end

  // Resolution for the engines
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= check_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (check_ready) begin
      resolve_entry <= check_entry;
      resolve_good <= ~dropped & ~malformed;
      resolve_slot <= chosen_slot;
      resolve_last_beat <= 6'((vertex_end - 17'd1) >> 8);
    end
  end

  // Slot reserved for the last cluster of a segment until its page end is known
  assign reserve_firing = reserve_valid & segment_written[reserve_buffer];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (defer) begin
        reserve_valid <= 1'b1;
      end else if (reserve_firing) begin
        reserve_valid <= 1'b0;
      end
      // The hold stays up until the reorder buffer has taken the allocation
      hold_valid <= defer | (hold_valid & reserve_valid);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (defer) begin
      reserve_buffer <= check_buffer;
      reserve_slot <= chosen_slot;
      reserve_tag <= page_tag;
      reserve_sequence <= cluster_sequence;
      reserve_fourth <= fourth;
      reserve_error <= malformed;
      reserve_vertices <= entry_vertices[check_entry];
      reserve_triangles <= entry_triangles[check_entry];
      hold_slot <= chosen_slot;
    end
  end

  // Allocation
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= allocate_now | reserve_firing;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reserve_firing) begin
      alloc_slot <= reserve_slot;
      alloc_tag <= reserve_tag;
      alloc_sequence <= reserve_sequence;
      alloc_page_end <= reserve_fourth | segment_page_end[reserve_buffer];
      alloc_error <= reserve_error;
      alloc_vertices <= reserve_vertices;
      alloc_triangles <= reserve_triangles;
    end else if (allocate_now) begin
      alloc_slot <= chosen_slot;
      alloc_tag <= page_tag;
      alloc_sequence <= cluster_sequence;
      alloc_page_end <= fourth | (check_last & segment_page_end[check_buffer]);
      alloc_error <= malformed;
      alloc_vertices <= entry_vertices[check_entry];
      alloc_triangles <= entry_triangles[check_entry];
    end
  end

  // Events
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      event_malformed <= 1'b0;
      event_no_slot <= 1'b0;
      event_duplicate_tag <= 1'b0;
      event_page_overflow <= 1'b0;
    end else begin
      event_malformed <= check_ready & malformed;
      event_no_slot <= check_ready & ~duplicate & ~overflow & no_slot;
      event_duplicate_tag <= check_ready & page_start & duplicate;
      event_page_overflow <= check_ready & ~duplicate & overflow;
    end
  end

  // Table read ports
  // A record that already broke a first-stage rule shows as bad to the vertex
  // engine at once, so that it never waits or catches a beat for it
  for (genvar e = 0; e < 8; e++) begin : g_visible
    assign vertex_entry_states[2*e +: 2] = ((entry_state[e] == ENTRY_PENDING) & (entry_broken[e] | ~entry_present[e])) ? ENTRY_BAD : entry_state[e];
  end

  assign vertex_entry_state = vertex_entry_states[2*vertex_entry +: 2];
  assign vertex_entry_slot = entry_slot[vertex_entry];
  assign vertex_entry_vertices = entry_vertices[vertex_entry];
  assign vertex_entry_width = entry_width[vertex_entry];
  assign vertex_entry_component_widths = {entry_width_z[vertex_entry], entry_width_y[vertex_entry], entry_width_x[vertex_entry]};
  assign vertex_entry_exponent = entry_exponent[vertex_entry];
  assign vertex_entry_origin = entry_origin[vertex_entry];
  assign vertex_entry_first_beat = entry_start[vertex_entry];
  assign vertex_entry_last_beat = entry_vertex_last[vertex_entry];

  assign index_entry_state = entry_state[index_entry];
  assign index_entry_slot = entry_slot[index_entry];
  assign index_entry_vertices = entry_vertices[index_entry];
  assign index_entry_count = {1'b0, entry_triangles[index_entry]} + {entry_triangles[index_entry], 1'b0};
  assign index_entry_width = entry_index_width[index_entry];
  assign index_entry_first_beat = entry_index_first[index_entry];
  assign index_entry_first_bit = entry_index_bit[index_entry];
  assign index_entry_last_beat = entry_index_last[index_entry];

  // Unit clock gate
  logic unit_enable;

  assign unit_enable = ~rst_n | head_write | check_ready | check_at_end | check_move | reserve_valid | hold_valid | (|release_segment)
                     | alloc_valid | resolve_valid | event_malformed | event_no_slot | event_duplicate_tag | event_page_overflow;

  gpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

endmodule
