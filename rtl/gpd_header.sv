// Header parser: segment headers, cluster records, the rules of the page format and
// slot allocation.
//
// The first stage reads each record beat as it is written into a staging buffer and
// fills two entries of the cluster table with the fields, the beats that the engines
// need and a verdict on every rule, so an entry is judged as soon as its record and
// the next one are in. The second stage allocates one entry a cycle. Entries that the
// vertex engine may use go first, in stream order, and malformed ones take the cycles
// in between, because a malformed cluster ahead of a good one must not delay the good
// one's slot. The last cluster of a segment keeps its slot reserved until the
// segment's last beat shows whether the page ends there.
module gpd_header (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         head_write,
  input  logic [255:0] head_data,
  input  logic [11:0]  head_record_widths,
  input  logic [13:0]  head_record_steps,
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
  output logic         index_entry_repays,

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
  logic [3:0] segment_tag [2];
  logic [2:0] segment_base [2];
  logic       segment_drop [2];
  logic [1:0] segment_written;
  logic       segment_page_end [2];
  logic       newest;

  assign segment_clusters = {segment_count[1], segment_count[0]};

  // Cluster table, entry {buffer, cluster}
  logic [1:0]  entry_state [8];
  logic        entry_present [8];
  logic        entry_broken [8];
  logic        entry_overrun [8];
  logic [7:0]  entry_bad;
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
  logic [2:0]  entry_slot [8];
  logic [5:0]  entry_vertex_beats [8];
  logic [5:0]  entry_vertex_last [8];
  logic [5:0]  entry_index_first [8];
  logic [7:0]  entry_index_bit [8];
  logic [5:0]  entry_index_last [8];
  logic        entry_repays [8];
  logic        entry_waiting [2];
  logic [6:0]  entry_data_beats [2];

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
  logic [6:0] record_segment_beats;
  logic       record_next_here;

  assign record_count = head_buffer ? segment_count[1] : segment_count[0];
  assign record_segment_beats = head_buffer ? segment_beats[1] : segment_beats[0];
  assign record_beat = head_write & ((head_address == 6'd1) | (head_address == 6'd2)) & ({head_address[1:0], 1'b0} <= record_count + 3'd1);
  assign record_pair = head_address[1];
  assign record_next_here = ({1'b0, record_pair, 1'b1} < record_count);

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
  logic [13:0] record_vertex_bits [2];
  logic [13:0] record_vertex_less [2];
  logic [14:0] record_data_less [2];
  logic        record_overrun [2];
  logic        record_broken [2];
  logic [2:0]  record_first_data;

  // Data may start only after the records (rule 3)
  assign record_first_data = 3'd1 + ((record_count + 3'd1) >> 1);

  for (genvar h = 0; h < 2; h++) begin : g_record
    logic [110:0] record;
    logic [6:0]   limit;
    logic [6:0]   room;
    logic [15:0]  beyond;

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
    assign record_width[h] = {1'b0, head_record_widths[6*h +: 6]};

    // The width sums come with the beat. Products are kept to the widths of fields in
    // range, since a record out of range is malformed whatever they give, and the
    // counts less one give the last beat of a section as a plain shift.
    assign record_vertex_bits[h] = 14'({5'd0, record_vertices[h]} * {8'd0, head_record_widths[6*h +: 6]});
    assign record_vertex_less[h] = 14'({5'd0, record_vertices[h]} * {8'd0, head_record_widths[6*h +: 6]} - 14'd1);
    assign record_data_less[h] = 15'({6'd0, record_vertices[h]} * {9'd0, head_record_widths[6*h +: 6]}
                                   + {7'd0, record_triangles[h]} * {8'd0, head_record_steps[7*h +: 7]} - 15'd1);

    // Rules 4 and 5 in one test: the data must end by the segment's end and, for the
    // first record of a pair, by the second one's start. The room is found beside the
    // products, and the test is the sign of one sum.
    if (h == 0) begin : g_pair
      assign limit = (record_next_here & ({1'b0, record_start[1]} < record_segment_beats)) ? {1'b0, record_start[1]} : record_segment_beats;
    end else begin : g_single
      assign limit = record_segment_beats;
    end
    assign room = limit - {1'b0, record_start[h]};
    assign beyond = 16'({5'd0, record_vertices[h]} * {10'd0, head_record_widths[6*h +: 6]}
                      + {8'd0, record_triangles[h]} * {9'd0, head_record_steps[7*h +: 7]}) - 16'd1 - {1'b0, room, 8'd0};
    assign record_overrun[h] = ({1'b0, record_start[h]} >= limit) | ~beyond[15];

    // Rules 1 to 3
    assign record_broken[h] = (record_vertices[h] == 9'd0) | (record_vertices[h] > 9'd256) | (record_triangles[h] > 8'd128)
                            | (record_width_x[h] == 5'd0) | (record_width_x[h] > 5'd21)
                            | (record_width_y[h] == 5'd0) | (record_width_y[h] > 5'd21)
                            | (record_width_z[h] == 5'd0) | (record_width_z[h] > 5'd21)
                            | (record_index_width[h] == 5'd0) | (record_index_width[h] > 5'd16)
                            | (record_exponent[h] > 5'd20) | (record_width[h] < 7'd22)
                            | ({1'b0, record_start[h]} < {4'd0, record_first_data});
  end

  // Rule 5 for the second record of the first beat, against the next beat's first
  logic       cross_overlap;
  logic [5:0] cross_start;
  logic [5:0] cross_room;

  assign cross_start = head_buffer ? entry_start[5] : entry_start[1];
  assign cross_room = record_start[0] - cross_start;
  assign cross_overlap = (cross_start >= record_start[0]) | ((head_buffer ? entry_data_beats[1] : entry_data_beats[0]) >= {1'b0, cross_room});

  // The last beats of the sections and the index engine's first beat follow a cycle
  // after the record, since an engine takes them from the table only once the entry
  // is allocated. A section taken before that gets its last beat with the allocation.
  logic       later_valid;
  logic       later_buffer;
  logic       later_pair;
  logic [5:0] later_start [2];
  logic [5:0] later_vertex_less [2];
  logic [5:0] later_vertex_beats [2];
  logic [7:0] later_vertex_bit [2];
  logic [6:0] later_data_beats [2];
  logic [6:0] later_output_beats [2];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      later_valid <= 1'b0;
    end else begin
      later_valid <= record_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_beat) begin
      later_buffer <= head_buffer;
      later_pair <= record_pair;
      for (int h = 0; h < 2; h++) begin
        later_start[h] <= record_start[h];
        later_vertex_less[h] <= record_vertex_less[h][13:8];
        later_vertex_beats[h] <= record_vertex_bits[h][13:8];
        later_vertex_bit[h] <= record_vertex_bits[h][7:0];
        later_data_beats[h] <= record_data_less[h][14:8];
        later_output_beats[h] <= 7'((record_vertices[h] + 9'd3) >> 2) + 7'((record_triangles[h] + 8'd7) >> 3);
      end
    end
  end

  // Second stage: choice of entry
  logic [7:0] entry_last;
  logic [7:0] entry_ready;
  logic [7:0] entry_usable;
  logic       older;
  logic [7:0] ready_in_order;
  logic [7:0] usable_in_order;
  logic [7:0] candidates;
  logic [7:0] first_candidate;
  logic [2:0] position;
  logic       pick;
  logic [2:0] pick_entry;
  logic       pick_buffer;
  logic [1:0] pick_index;
  logic       reserve_valid;
  logic       reserve_firing;

  // An entry is ready once the next record is in, which only the second record of
  // the first beat waits for. Its verdict is kept in two parts, so that the data end
  // test goes straight into a register of its own.
  for (genvar e = 0; e < 8; e++) begin : g_ready
    assign entry_bad[e] = entry_broken[e] | entry_overrun[e];
    assign entry_last[e] = ({1'b0, 2'(e % 4)} + 3'd1 == segment_count[e/4]);
    if (e % 4 == 1) begin : g_second
      assign entry_ready[e] = (entry_state[e] == ENTRY_PENDING) & ~entry_waiting[e/4];
    end else begin : g_other
      assign entry_ready[e] = (entry_state[e] == ENTRY_PENDING);
    end
    assign entry_usable[e] = entry_ready[e] & ~entry_bad[e];
  end

  // Stream order: the older segment's entries first
  assign older = segment_valid[~newest] ? ~newest : newest;
  assign ready_in_order = older ? {entry_ready[3:0], entry_ready[7:4]} : entry_ready;
  assign usable_in_order = older ? {entry_usable[3:0], entry_usable[7:4]} : entry_usable;
  assign candidates = (usable_in_order != 8'd0) ? usable_in_order : ready_in_order;
  assign first_candidate = candidates & (~candidates + 8'd1);

  always_comb begin
    position = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (first_candidate[k]) begin
        position = 3'(k);
      end
    end
  end

  // The allocation port belongs to the reserved slot in the cycle it fires
  assign pick = (entry_ready != 8'd0) & ~reserve_firing;
  assign pick_entry = {position[2] ^ older, position[1:0]};
  assign pick_buffer = pick_entry[2];
  assign pick_index = pick_entry[1:0];

  // Page checks and slot choice
  logic [2:0] pick_sequence;
  logic       pick_last;
  logic       overflow;
  logic       fourth;
  logic       malformed;
  logic [7:0] free;
  logic [7:0] lowest;
  logic [2:0] chosen_slot;
  logic       no_slot;
  logic       dropped;
  logic       page_end_known;
  logic       defer;
  logic       allocate_now;
  logic       reserve_buffer;
  logic [2:0] reserve_slot;
  logic [3:0] reserve_tag;
  logic [1:0] reserve_sequence;
  logic       reserve_fourth;
  logic       reserve_error;
  logic [8:0] reserve_vertices;
  logic [7:0] reserve_triangles;

  assign pick_sequence = segment_base[pick_buffer] + {1'b0, pick_index};
  assign pick_last = entry_last[pick_entry];
  assign overflow = pick_sequence[2];
  assign fourth = (pick_sequence == 3'd3);
  assign malformed = entry_bad[pick_entry];
  assign free = slot_free & ~({7'd0, alloc_valid} << alloc_slot) & ~({7'd0, reserve_valid} << reserve_slot);
  assign lowest = free & (~free + 8'd1);
  assign no_slot = (free == 8'd0);
  assign dropped = segment_drop[pick_buffer] | overflow | no_slot;
  assign page_end_known = fourth | segment_written[pick_buffer];
  assign defer = pick & ~dropped & pick_last & ~page_end_known;
  assign allocate_now = pick & ~dropped & ~defer;

  always_comb begin
    chosen_slot = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (lowest[s]) begin
        chosen_slot = 3'(s);
      end
    end
  end

  // A new page is a duplicate when a busy slot holds its tag, or the previous
  // segment, still in the table, does
  logic       duplicate;
  logic [3:0] base_next;

  assign duplicate = tag_busy[head_tag] | (alloc_valid & (alloc_tag == head_tag))
                   | (segment_valid[~head_buffer] & ((head_buffer ? segment_tag[0] : segment_tag[1]) == head_tag));
  assign base_next = {1'b0, head_buffer ? segment_base[0] : segment_base[1]} + {1'b0, head_buffer ? segment_count[0] : segment_count[1]};

  // A segment is released once both engines have left it and its last allocation is
  // out, and never ahead of the older one
  logic [1:0] segment_resolved;
  logic [1:0] release_segment;

  for (genvar b = 0; b < 2; b++) begin : g_release
    logic [3:0] open;

    for (genvar i = 0; i < 4; i++) begin : g_open
      assign open[i] = (3'(i) < segment_count[b]) & ~entry_state[4*b+i][1];
    end

    assign segment_resolved[b] = (open == 4'd0);
    assign release_segment[b] = segment_valid[b] & segment_written[b] & segment_resolved[b] & vertex_segment_done[b] & index_segment_done[b]
                              & ~(reserve_valid & (reserve_buffer == 1'(b))) & ~(segment_valid[1-b] & (newest == 1'(b)));
  end

  // Segment state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      segment_valid <= 2'b00;
      segment_written <= 2'b00;
      newest <= 1'b0;
    end else begin
      if (header_beat) begin
        newest <= head_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (header_beat & (head_buffer == 1'(b))) begin
          segment_valid[b] <= 1'b1;
          segment_written[b] <= head_segment_end;
        end else begin
          if (head_write & head_segment_end & (head_buffer == 1'(b))) begin
            segment_written[b] <= 1'b1;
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
        segment_tag[b] <= head_tag;
        segment_page_end[b] <= head_page_end;
        segment_base[b] <= head_page_first ? 3'd0 : (base_next[3:2] != 2'd0) ? 3'd4 : base_next[2:0];
        segment_drop[b] <= head_page_first ? duplicate : (head_buffer ? segment_drop[0] : segment_drop[1]);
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
        end else if (pick & (pick_entry == 3'(e))) begin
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
        entry_broken[e] <= 1'b1;
        entry_overrun[e] <= 1'b0;
      end else if (record_beat & (head_buffer == 1'(e / 4)) & (index[1] == record_pair) & (index < record_count)) begin
        entry_present[e] <= 1'b1;
        entry_broken[e] <= record_broken[e%2];
        entry_overrun[e] <= record_overrun[e%2];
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
        entry_vertex_beats[e] <= record_vertex_less[e%2][13:8];
      end else if (record_beat & record_pair & (head_buffer == 1'(e / 4)) & (index == 3'd1)) begin
        if (cross_overlap) begin
          entry_broken[e] <= 1'b1;
        end
      end
      if (later_valid & (later_buffer == 1'(e / 4)) & (later_pair == index[1])) begin
        entry_vertex_last[e] <= later_start[e%2] + later_vertex_less[e%2];
        entry_index_first[e] <= later_start[e%2] + later_vertex_beats[e%2];
        entry_index_bit[e] <= later_vertex_bit[e%2];
        entry_index_last[e] <= later_start[e%2] + later_data_beats[e%2][5:0];
        // The cluster's output beats cover its input beats and its index beats again,
        // so index reads that each cost the input a beat leave the input ahead of the port
        entry_repays[e] <= {1'b0, later_output_beats[e%2]} + {2'd0, later_vertex_beats[e%2]} >= {later_data_beats[e%2], 1'b0} + 8'd2;
      end
      if (pick & (pick_entry == 3'(e))) begin
        entry_slot[e] <= chosen_slot;
      end
    end
  end

  // Second record of the first beat: its data end, and whether it waits for the next beat
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (header_beat & (head_buffer == 1'(b))) begin
        entry_waiting[b] <= 1'b0;
      end else if (record_beat & (head_buffer == 1'(b))) begin
        entry_waiting[b] <= ~record_pair & (record_count > 3'd2) & (record_segment_beats > 7'd2);
      end
      if (record_beat & ~record_pair & (head_buffer == 1'(b))) begin
        entry_data_beats[b] <= record_data_less[1][14:8];
      end
    end
  end

  // Resolution for the engines
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= pick;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pick) begin
      resolve_entry <= pick_entry;
      resolve_good <= ~dropped & ~malformed;
      resolve_slot <= chosen_slot;
      resolve_last_beat <= entry_start[pick_entry] + entry_vertex_beats[pick_entry];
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
      reserve_buffer <= pick_buffer;
      reserve_slot <= chosen_slot;
      reserve_tag <= segment_tag[pick_buffer];
      reserve_sequence <= pick_sequence[1:0];
      reserve_fourth <= fourth;
      reserve_error <= malformed;
      reserve_vertices <= entry_vertices[pick_entry];
      reserve_triangles <= entry_triangles[pick_entry];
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
      alloc_tag <= segment_tag[pick_buffer];
      alloc_sequence <= pick_sequence[1:0];
      alloc_page_end <= fourth | (pick_last & segment_page_end[pick_buffer]);
      alloc_error <= malformed;
      alloc_vertices <= entry_vertices[pick_entry];
      alloc_triangles <= entry_triangles[pick_entry];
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
      event_malformed <= pick & malformed;
      event_no_slot <= pick & ~segment_drop[pick_buffer] & ~overflow & no_slot;
      event_duplicate_tag <= header_beat & head_page_first & duplicate;
      event_page_overflow <= pick & ~segment_drop[pick_buffer] & overflow;
    end
  end

  // Table read ports
  // An entry already judged malformed shows as bad at once, so that no engine waits
  // for it or catches a beat for it. The vertex engine sees an entry only once its
  // verdict is complete, which for a record whose successor is in the next beat is
  // when that beat is in.
  for (genvar e = 0; e < 8; e++) begin : g_visible
    logic pending;

    assign pending = (entry_state[e] == ENTRY_PENDING);
    assign vertex_entry_states[2*e +: 2] = (pending & entry_bad[e]) ? ENTRY_BAD : (pending & ~entry_ready[e]) ? ENTRY_EMPTY : entry_state[e];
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

  assign index_entry_state = ((entry_state[index_entry] == ENTRY_PENDING) & entry_bad[index_entry]) ? ENTRY_BAD : entry_state[index_entry];
  assign index_entry_slot = entry_slot[index_entry];
  assign index_entry_vertices = entry_vertices[index_entry];
  assign index_entry_count = {1'b0, entry_triangles[index_entry]} + {entry_triangles[index_entry], 1'b0};
  assign index_entry_width = entry_index_width[index_entry];
  assign index_entry_first_beat = entry_index_first[index_entry];
  assign index_entry_first_bit = entry_index_bit[index_entry];
  assign index_entry_last_beat = entry_index_last[index_entry];
  assign index_entry_repays = entry_repays[index_entry];

  // Unit clock gate
  logic unit_enable;

  assign unit_enable = ~rst_n | head_write | later_valid | pick | reserve_valid | hold_valid | (|release_segment)
                     | alloc_valid | resolve_valid | event_malformed | event_no_slot | event_duplicate_tag | event_page_overflow;

  gpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

endmodule
