// Offset network: the vertex and index extraction engines.
//
// Each engine walks the header's cluster table in stream order, fetches the
// beats of its sections from the staging buffers (or catches the beat being
// written) into a short beat queue, and steps a bit pointer through the lower
// two beats of that queue, taking as many whole items a cycle as fit and
// remain. The vertex lanes cut their items out of a registered copy of the
// window in a coarse and a fine shift and split the components; the index
// lanes shift the window by the pointer and pick sixteen deltas.
module gpd_extract #(
  parameter int VERTEX_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic [1:0]                 segment_valid,
  input  logic [5:0]                 segment_clusters,
  output logic [1:0]                 vertex_segment_done,
  output logic [1:0]                 index_segment_done,

  input  logic [15:0]                vertex_entry_states,
  output logic [2:0]                 vertex_entry,
  input  logic [1:0]                 vertex_entry_state,
  input  logic [2:0]                 vertex_entry_slot,
  input  logic [8:0]                 vertex_entry_vertices,
  input  logic [5:0]                 vertex_entry_width,
  input  logic [14:0]                vertex_entry_component_widths,
  input  logic [4:0]                 vertex_entry_exponent,
  input  logic [62:0]                vertex_entry_origin,
  input  logic [5:0]                 vertex_entry_first_beat,
  input  logic [5:0]                 vertex_entry_last_beat,

  input  logic                       resolve_valid,
  input  logic [2:0]                 resolve_entry,
  input  logic                       resolve_good,
  input  logic [2:0]                 resolve_slot,
  input  logic [5:0]                 resolve_last_beat,

  input  logic                       hold_valid,
  input  logic [2:0]                 hold_slot,

  output logic [2:0]                 index_entry,
  input  logic [1:0]                 index_entry_state,
  input  logic [2:0]                 index_entry_slot,
  input  logic [8:0]                 index_entry_vertices,
  input  logic [8:0]                 index_entry_count,
  input  logic [4:0]                 index_entry_width,
  input  logic [5:0]                 index_entry_first_beat,
  input  logic [7:0]                 index_entry_first_bit,
  input  logic [5:0]                 index_entry_last_beat,
  input  logic                       index_entry_repays,

  input  logic [13:0]                buffer_beats,
  input  logic                       head_valid,
  input  logic                       head_buffer,
  input  logic [5:0]                 head_address,
  input  logic [255:0]               head_data,
  input  logic                       head_write,

  output logic                       vertex_read_valid,
  output logic                       vertex_read_buffer,
  output logic [5:0]                 vertex_read_address,
  output logic                       vertex_forward,
  input  logic                       vertex_read_grant,
  input  logic [255:0]               vertex_read_data,

  output logic                       index_read_valid,
  output logic                       index_read_buffer,
  output logic [5:0]                 index_read_address,
  output logic                       index_read_not_last,
  output logic                       index_read_repays,
  input  logic                       index_read_grant,
  input  logic [255:0]               index_read_data,

  output logic                       vertex_lanes_valid,
  output logic [3:0]                 vertex_lanes_count,
  output logic [7:0]                 vertex_lanes_first,
  output logic [2:0]                 vertex_lanes_slot,
  output logic                       vertex_lanes_done,
  output logic [62:0]                vertex_lanes_origin,
  output logic [VERTEX_LANES*63-1:0] vertex_lanes_data,

  output logic                       index_lanes_valid,
  output logic [4:0]                 index_lanes_count,
  output logic                       index_lanes_first,
  output logic                       index_lanes_done,
  output logic [2:0]                 index_lanes_slot,
  output logic [8:0]                 index_lanes_vertices,
  output logic [255:0]               index_lanes_data
);

  localparam logic [1:0] ENTRY_PENDING = 2'd1;
  localparam logic [1:0] ENTRY_GOOD = 2'd2;
  localparam logic [1:0] ENTRY_BAD = 2'd3;

  logic gated_clk;

  // Table read ports by engine (0 vertex, 1 index)
  logic [1:0]   entry_state [2];
  logic [2:0]   entry_slot [2];
  logic [8:0]   entry_count [2];
  logic [5:0]   entry_width [2];
  logic [5:0]   entry_first_beat [2];
  logic [7:0]   entry_first_bit [2];
  logic [5:0]   entry_last_beat [2];
  logic [82:0]  entry_payload [2];
  logic [2:0]   walk_entry [2];
  logic         read_grant [2];
  logic [255:0] read_data [2];
  logic         read_valid [2];
  logic         read_buffer [2];
  logic [5:0]   read_address [2];
  logic         read_not_last [2];
  logic         read_repays [2];
  logic         entry_repays [2];
  logic         forward [2];
  logic [1:0]   segment_done [2];
  logic         engine_busy [2];

  assign entry_state[0] = vertex_entry_state;
  assign entry_slot[0] = vertex_entry_slot;
  assign entry_count[0] = vertex_entry_vertices;
  assign entry_width[0] = vertex_entry_width;
  assign entry_first_beat[0] = vertex_entry_first_beat;
  assign entry_first_bit[0] = 8'd0;
  assign entry_last_beat[0] = vertex_entry_last_beat;
  assign entry_repays[0] = 1'b0;
  assign entry_payload[0] = {vertex_entry_origin, vertex_entry_exponent, vertex_entry_component_widths};

  assign entry_state[1] = index_entry_state;
  assign entry_slot[1] = index_entry_slot;
  assign entry_count[1] = index_entry_count;
  assign entry_width[1] = {1'b0, index_entry_width};
  assign entry_first_beat[1] = index_entry_first_beat;
  assign entry_first_bit[1] = index_entry_first_bit;
  assign entry_last_beat[1] = index_entry_last_beat;
  assign entry_repays[1] = index_entry_repays;
  assign entry_payload[1] = {74'd0, index_entry_vertices};

  assign read_grant[0] = vertex_read_grant;
  assign read_grant[1] = index_read_grant;
  assign read_data[0] = vertex_read_data;
  assign read_data[1] = index_read_data;

  assign vertex_entry = walk_entry[0];
  assign index_entry = walk_entry[1];
  assign vertex_read_valid = read_valid[0];
  assign vertex_read_buffer = read_buffer[0];
  assign vertex_read_address = read_address[0];
  assign vertex_forward = forward[0];
  assign index_read_valid = read_valid[1];
  assign index_read_buffer = read_buffer[1];
  assign index_read_address = read_address[1];
  assign index_read_not_last = read_not_last[1];
  assign index_read_repays = read_repays[1];
  assign vertex_segment_done = segment_done[0];
  assign index_segment_done = segment_done[1];

  // Step results by engine
  logic         step_valid [2];
  logic         step_active [2];
  logic [4:0]   step_taken [2];
  logic         step_done [2];
  logic         step_first [2];
  logic [7:0]   step_item [2];
  logic [2:0]   step_slot [2];
  logic [82:0]  step_payload [2];
  logic [5:0]   step_width [2];
  logic [7:0]   step_pointer [2];
  logic [511:0] step_window [2];
  logic [9:0]   step_sum [2][16];

  // Engines
  for (genvar e = 0; e < 2; e++) begin : g_engine
    localparam int LANES = (e == 0) ? VERTEX_LANES : 16;
    localparam int DEPTH = (e == 0) ? 4 : 3;
    localparam int PAYLOAD_BITS = (e == 0) ? 83 : 9;
    localparam bit SPECULATE = (e == 0);

    // Walker over the cluster table
    logic       walk_buffer;
    logic [2:0] walk_index;
    logic       walk_finished;
    logic       other_done;
    logic [2:0] walk_clusters;
    logic       walk_open;
    logic       walk_at_end;
    logic       walk_usable;
    logic       walk_skip;
    logic       walk_move;
    logic       walk_taken;

    logic [2:0] walk_pick;

    assign walk_clusters = walk_buffer ? segment_clusters[5:3] : segment_clusters[2:0];

    // The vertex walker looks past entries that are already bad, in the same cycle
    if (SPECULATE) begin : g_look_ahead
      always_comb begin
        walk_pick = walk_clusters;
        for (int i = 3; i >= 0; i--) begin
          if ((3'(i) >= walk_index) & (3'(i) < walk_clusters) & (vertex_entry_states[2*{walk_buffer, 2'(i)} +: 2] != ENTRY_BAD)) begin
            walk_pick = 3'(i);
          end
        end
      end
    end else begin : g_in_order
      assign walk_pick = walk_index;
    end

    assign walk_open = segment_valid[walk_buffer] & ~walk_finished;
    assign walk_at_end = walk_open & (walk_pick == walk_clusters);
    assign walk_usable = walk_open & ~walk_at_end & ((entry_state[e] == ENTRY_GOOD) | (SPECULATE & (entry_state[e] == ENTRY_PENDING)));
    assign walk_skip = walk_open & ~walk_at_end & (entry_state[e] == ENTRY_BAD);
    assign walk_move = walk_finished & segment_valid[~walk_buffer] & ~other_done;
    assign walk_entry[e] = {walk_buffer, walk_pick[1:0]};

    // Section banks; the current section sits in bank current_bank and the
    // next one in the other, so a turn flips one bit and moves no multiples
    logic                    current_bank;
    logic                    current_valid;
    logic                    ahead_valid;
    logic [7:0]              pointer;

    logic                    bank_good [2];
    logic [2:0]              bank_entry [2];
    logic [2:0]              bank_slot [2];
    logic                    bank_repays [2];
    logic [8:0]              bank_count [2];
    logic [7:0]              bank_item [2];
    logic                    bank_first [2];
    logic [7:0]              bank_first_bit [2];
    logic [5:0]              bank_first_beat [2];
    logic [5:0]              bank_last_beat [2];
    logic [6:0]              bank_fetch [2];
    logic [5:0]              bank_width [2];
    logic [PAYLOAD_BITS-1:0] bank_payload [2];
    logic [8:0]              bank_multiple [2][1:LANES];
    logic [9:0]              bank_limit [2][1:LANES];

    logic                    ahead_bank;
    logic                    current_good;
    logic [2:0]              current_entry;
    logic [2:0]              current_slot;
    logic [8:0]              current_count;
    logic [7:0]              current_item;
    logic                    current_first;
    logic [5:0]              current_first_beat;
    logic [5:0]              current_last_beat;
    logic [6:0]              current_fetch;
    logic                    ahead_good;
    logic [2:0]              ahead_entry;
    logic [8:0]              ahead_count;
    logic [7:0]              ahead_first_bit;
    logic [5:0]              ahead_first_beat;
    logic [5:0]              ahead_last_beat;
    logic [6:0]              ahead_fetch;

    assign ahead_bank = ~current_bank;
    assign current_good = bank_good[current_bank];
    assign current_entry = bank_entry[current_bank];
    assign current_slot = bank_slot[current_bank];
    assign current_count = bank_count[current_bank];
    assign current_item = bank_item[current_bank];
    assign current_first = bank_first[current_bank];
    assign current_first_beat = bank_first_beat[current_bank];
    assign current_last_beat = bank_last_beat[current_bank];
    assign current_fetch = bank_fetch[current_bank];
    assign ahead_good = bank_good[ahead_bank];
    assign ahead_entry = bank_entry[ahead_bank];
    assign ahead_count = bank_count[ahead_bank];
    assign ahead_first_bit = bank_first_bit[ahead_bank];
    assign ahead_first_beat = bank_first_beat[ahead_bank];
    assign ahead_last_beat = bank_last_beat[ahead_bank];
    assign ahead_fetch = bank_fetch[ahead_bank];

    // Beat buffer, read as a ring; the window is the oldest two beats
    logic [255:0] queue [DEPTH];
    logic [2:0]   queue_count;
    logic [1:0]   queue_read;
    logic [1:0]   queue_write;
    logic         in_flight;

    // Resolution of a pending section
    logic       resolve_current;
    logic       resolve_ahead;
    logic       current_good_now;
    logic       flush;
    logic       ahead_bad;
    logic [2:0] slot_now;
    logic [5:0] last_beat_now;

    assign resolve_current = SPECULATE & resolve_valid & current_valid & ~current_good & (resolve_entry == current_entry);
    assign resolve_ahead = SPECULATE & resolve_valid & ahead_valid & ~ahead_good & (resolve_entry == ahead_entry);
    assign current_good_now = current_good | (resolve_current & resolve_good);
    assign flush = resolve_current & ~resolve_good;
    assign ahead_bad = resolve_ahead & ~resolve_good;
    assign slot_now = resolve_current ? resolve_slot : current_slot;
    assign last_beat_now = resolve_current ? resolve_last_beat : current_last_beat;

    // Section hand-over
    logic current_end;
    logic promote;
    logic direct;
    logic ahead_fill;

    assign direct = ~current_valid & ~ahead_valid & walk_usable;
    assign ahead_fill = walk_usable & current_valid & ~ahead_valid;
    assign walk_taken = direct | ahead_fill;

    // Multiples for a section taken from the table
    logic [8:0] multiple_next [1:LANES];
    logic [9:0] limit_next [1:LANES];

    if (e == 0) begin : g_vertex_multiples
      for (genvar k = 1; k <= LANES; k++) begin : g_multiple
        assign multiple_next[k] = 9'(k) * {3'd0, entry_width[e]};
        assign limit_next[k] = 10'd256 - {1'b0, multiple_next[k]};
      end
    end else begin : g_index_multiples
      // Index widths are 1 to 16, so each multiple and limit is looked up from the
      // decoded width as a constant, with no adder between the walker and the bank
      logic [16:1] width_is;

      for (genvar w = 1; w <= 16; w++) begin : g_width
        assign width_is[w] = (entry_width[e] == 6'(w));
      end

      for (genvar k = 1; k <= LANES; k++) begin : g_multiple
        always_comb begin
          multiple_next[k] = 9'd0;
          limit_next[k] = 10'd0;
          for (int w = 1; w <= 16; w++) begin
            multiple_next[k] = multiple_next[k] | (width_is[w] ? 9'(k * w) : 9'd0);
            limit_next[k] = limit_next[k] | (width_is[w] ? 10'(256 - k * w) : 10'd0);
          end
        end
      end
    end

    // Bit-pointer loop
    logic             window_low;
    logic             window_high;
    logic [1:0]       window_next;
    logic [8:0]       current_multiple [1:LANES];
    logic [9:0]       current_limit [1:LANES];
    logic [LANES+1:0] fits;
    logic [LANES:0]   select;
    logic [LANES:0]   ends;
    logic [LANES:0]   cross_low;
    logic [LANES:0]   cross_past;
    logic [LANES:0]   cross_high;
    logic [9:0]       sum [0:LANES];
    logic             held;
    logic             active;
    logic             turn;
    logic             step;
    logic [4:0]       taken;
    logic [9:0]       sum_selected;
    logic [1:0]       shift;

    assign window_low = (queue_count != 3'd0);
    assign window_high = (queue_count >= 3'd2);
    assign window_next = (queue_read == 2'(DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
    assign sum[0] = {2'b00, pointer};
    assign fits[0] = 1'b1;
    assign fits[LANES+1] = 1'b0;
    assign cross_low[0] = 1'b0;
    assign cross_past[0] = 1'b0;
    assign cross_high[0] = 1'b0;
    assign ends[0] = (current_count == 9'd0);

    for (genvar k = 1; k <= LANES; k++) begin : g_compare
      logic below;

      assign current_multiple[k] = bank_multiple[current_bank][k];
      assign current_limit[k] = bank_limit[current_bank][k];
      logic upper_fit;
      logic upper_cross;

      // Limits are 256 - k*W as signed numbers, so a negative limit never fits the lower beat
      assign below = $signed({2'b00, pointer}) <= $signed(current_limit[k]);

      if (e == 0) begin : g_upper
        // Items reach into the upper beat only past 256 - k*W, and past 512 - k*W they spill out
        logic [9:0] upper_limit;
        assign upper_limit = current_limit[k] + 10'd256;
        assign upper_fit = $signed({2'b00, pointer}) <= $signed(upper_limit);
        assign upper_cross = $signed({2'b00, pointer}) >= $signed(upper_limit);
      end else begin : g_no_upper
        assign upper_fit = 1'b1;
        assign upper_cross = 1'b0;
      end

      assign fits[k] = window_low & (window_high ? upper_fit : below) & (current_count >= 9'(k)) & ~(held & ends[k]);
      assign cross_low[k] = ($signed({2'b00, pointer}) >= $signed(current_limit[k]));
      assign cross_past[k] = ~below;
      assign cross_high[k] = upper_cross;
      assign ends[k] = (current_count == 9'(k));
      assign sum[k] = {2'b00, pointer} + {1'b0, current_multiple[k]};
    end

    for (genvar k = 0; k <= LANES; k++) begin : g_select
      assign select[k] = fits[k] & ~fits[k+1];
    end

    always_comb begin
      taken = 5'd0;
      sum_selected = 10'd0;
      for (int k = 0; k <= LANES; k++) begin
        if (select[k]) begin
          taken = 5'(k);
        end
        sum_selected = sum_selected | (select[k] ? sum[k] : 10'd0);
      end
    end

    // The index engine keeps the last deltas of a cluster whose slot is not yet allocated
    assign held = ~SPECULATE & hold_valid & (hold_slot == current_slot);
    assign active = current_valid & current_good_now;
    assign turn = active & |(select & ends) & ~held;
    assign step = active & (~select[0] | turn);

    always_comb begin
      if (!step) begin
        shift = 2'd0;
      end else if (turn) begin
        if (select[0]) begin
          shift = 2'd0;
        end else if (|(select & cross_past)) begin
          shift = 2'd2;
        end else begin
          shift = 2'd1;
        end
      end else if (|(select & cross_high)) begin
        shift = 2'd2;
      end else if (|(select & cross_low)) begin
        shift = 2'd1;
      end else begin
        shift = 2'd0;
      end
    end

    assign current_end = turn | flush;
    assign promote = (~current_valid | current_end) & ahead_valid & ~ahead_bad;

    // A beat caught for a pending section that turns out bad is kept until the
    // next section starts; if that section starts on the same beat it is reused,
    // else it is dropped then. Two clusters may start on one beat when the first
    // is malformed, and a second fetch would cost the read latency.
    logic       stale;
    logic [5:0] stale_beat;
    logic       stale_buffer;
    logic       stale_now;
    logic [5:0] stale_beat_now;
    logic       stale_buffer_now;
    logic       start;
    logic [5:0] start_beat;
    logic       start_buffer;
    logic       reuse;
    logic       drop;

    assign stale_now = stale | (flush & ((queue_count != 3'd0) | in_flight));
    assign stale_beat_now = stale ? stale_beat : current_first_beat;
    assign stale_buffer_now = stale ? stale_buffer : current_entry[2];
    assign start = promote | direct;
    assign start_beat = promote ? ahead_first_beat : entry_first_beat[e];
    assign start_buffer = promote ? ahead_entry[2] : walk_buffer;
    assign reuse = start & stale_now & (start_beat == stale_beat_now) & (start_buffer == stale_buffer_now);
    assign drop = start & stale_now & ~reuse;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        stale <= 1'b0;
      end else begin
        stale <= stale_now & ~start;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (flush) begin
        stale_beat <= current_first_beat;
        stale_buffer <= current_entry[2];
      end
    end

    // Fill: one fetch a cycle, for the current section, the next one, or the
    // section that the walker is handing straight to an idle engine
    logic       current_more;
    logic       ahead_good_now;
    logic [5:0] ahead_last_now;
    logic       ahead_turn;
    logic       ahead_more;
    logic       direct_more;
    logic       fetch_current;
    logic       fetch_ahead;
    logic       fetch_direct;
    logic [6:0] fetch_beat;
    logic       fetch_buffer;
    logic       fetch_any;
    logic       credit;
    logic [6:0] staged;
    logic       fetch_staged;
    logic       fetch_head;
    logic       fetched;
    logic       insert_read;
    logic       insert_forward;
    logic       insert;
    logic [255:0] insert_data;

    assign current_more = current_valid & ~flush & (current_count != 9'd0) & (current_good_now ? (current_fetch <= {1'b0, last_beat_now}) : (SPECULATE & (current_fetch == {1'b0, current_first_beat})));
    assign ahead_good_now = ahead_good | (resolve_ahead & resolve_good);
    assign ahead_last_now = resolve_ahead ? resolve_last_beat : ahead_last_beat;
    assign ahead_turn = ~current_valid | (current_good_now & ~current_more);
    assign ahead_more = ahead_valid & ~ahead_bad & ahead_turn & ~reuse & (ahead_count != 9'd0) & (ahead_good_now ? (ahead_fetch <= {1'b0, ahead_last_now}) : (SPECULATE & ~current_valid & (ahead_fetch == {1'b0, ahead_first_beat})));
    assign direct_more = direct & ~reuse & (entry_count[e] != 9'd0);
    assign fetch_current = current_more;
    assign fetch_ahead = ahead_more;
    assign fetch_direct = direct_more;
    assign fetch_any = fetch_current | fetch_ahead | fetch_direct;

    always_comb begin
      if (fetch_current) begin
        fetch_beat = current_fetch;
        fetch_buffer = current_entry[2];
      end else if (fetch_ahead) begin
        fetch_beat = ahead_fetch;
        fetch_buffer = ahead_entry[2];
      end else begin
        fetch_beat = {1'b0, entry_first_beat[e]};
        fetch_buffer = walk_buffer;
      end
    end

    assign staged = fetch_buffer ? buffer_beats[13:7] : buffer_beats[6:0];
    assign credit = ({1'b0, queue_count} + {3'd0, in_flight}) < 4'(DEPTH);
    assign fetch_staged = fetch_beat < staged;
    assign fetch_head = head_valid & (head_buffer == fetch_buffer) & ({1'b0, head_address} == fetch_beat);

    assign read_valid[e] = fetch_any & credit & fetch_staged;
    // The section of the read is not the last of its segment, so the input goes on to
    // write the segment's next cluster into the same buffer
    logic [2:0] read_entry;
    assign read_entry = fetch_current ? current_entry : (fetch_ahead ? ahead_entry : walk_entry[e]);
    assign read_not_last[e] = ({1'b0, read_entry[1:0]} + 3'd1) < (read_entry[2] ? segment_clusters[5:3] : segment_clusters[2:0]);
    // The read's cluster can afford to take the staging buffer from the input
    assign read_repays[e] = fetch_current ? bank_repays[current_bank] : (fetch_ahead ? bank_repays[ahead_bank] : entry_repays[e]);
    assign read_buffer[e] = fetch_buffer;
    assign read_address[e] = fetch_beat[5:0];
    // A beat that lands from a read already takes the queue input this cycle
    assign forward[e] = fetch_any & credit & ~fetch_staged & fetch_head & ~in_flight;

    assign insert_read = in_flight & ~drop;
    assign insert_forward = forward[e] & head_write;
    assign insert = insert_read | insert_forward;
    assign insert_data = insert_forward ? head_data : read_data[e];
    assign fetched = (read_valid[e] & read_grant[e]) | insert_forward;

    // Beat buffer
    logic [2:0] read_step;
    logic [1:0] read_next;
    logic [1:0] write_next;

    assign read_step = {1'b0, queue_read} + {1'b0, shift};
    assign read_next = (read_step >= 3'(DEPTH)) ? 2'(read_step - 3'(DEPTH)) : read_step[1:0];
    assign write_next = (queue_write == 2'(DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        queue_count <= 3'd0;
        queue_read <= 2'd0;
        queue_write <= 2'd0;
        in_flight <= 1'b0;
      end else begin
        if (drop) begin
          queue_count <= {2'd0, insert_forward};
          queue_read <= queue_write;
          if (insert_forward) begin
            queue_write <= write_next;
          end
        end else begin
          queue_count <= queue_count - {1'b0, shift} + {2'd0, insert};
          queue_read <= read_next;
          if (insert) begin
            queue_write <= write_next;
          end
        end
        in_flight <= read_valid[e] & read_grant[e];
      end
    end

    for (genvar j = 0; j < DEPTH; j++) begin : g_queue
      always_ff @(posedge gated_clk) begin
        if (insert & (queue_write == 2'(j))) begin
          queue[j] <= insert_data;
        end
      end
    end

    // Section control
    logic       fill [2];
    logic       fetch_bank;

    assign fill[0] = (direct & ~current_bank) | (ahead_fill & current_bank);
    assign fill[1] = (direct & current_bank) | (ahead_fill & ~current_bank);
    assign fetch_bank = fetch_current ? current_bank : ahead_bank;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        current_bank <= 1'b0;
        current_valid <= 1'b0;
        ahead_valid <= 1'b0;
      end else begin
        if (promote) begin
          current_bank <= ahead_bank;
          current_valid <= 1'b1;
        end else if (direct) begin
          current_valid <= 1'b1;
        end else if (current_end) begin
          current_valid <= 1'b0;
        end

        if (ahead_fill) begin
          ahead_valid <= 1'b1;
        end else if (promote | ahead_bad) begin
          ahead_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (promote) begin
        pointer <= ahead_first_bit;
      end else if (direct) begin
        pointer <= entry_first_bit[e];
      end else if (step) begin
        pointer <= sum_selected[7:0];
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic resolved;
      logic stepped;

      assign resolved = (1'(b) == current_bank) ? resolve_current : resolve_ahead;
      assign stepped = step & (current_bank == 1'(b));

      always_ff @(posedge gated_clk) begin
        if (fill[b]) begin
          bank_good[b] <= (entry_state[e] == ENTRY_GOOD);
          bank_entry[b] <= walk_entry[e];
          bank_slot[b] <= entry_slot[e];
          bank_repays[b] <= entry_repays[e];
          bank_count[b] <= entry_count[e];
          bank_item[b] <= 8'd0;
          bank_first[b] <= 1'b1;
          bank_first_bit[b] <= entry_first_bit[e];
          bank_first_beat[b] <= entry_first_beat[e];
          bank_last_beat[b] <= entry_last_beat[e];
          bank_fetch[b] <= {1'b0, entry_first_beat[e]} + {6'd0, reuse | (fetched & fetch_direct)};
          bank_width[b] <= entry_width[e];
          bank_payload[b] <= entry_payload[e][PAYLOAD_BITS-1:0];
        end else begin
          if (resolved) begin
            bank_good[b] <= resolve_good;
            bank_slot[b] <= resolve_slot;
            bank_last_beat[b] <= resolve_last_beat;
          end
          if (stepped) begin
            bank_count[b] <= bank_count[b] - {4'd0, taken};
            bank_item[b] <= bank_item[b] + {3'd0, taken};
            bank_first[b] <= 1'b0;
          end
          if ((fetched & (fetch_current | fetch_ahead) & (fetch_bank == 1'(b))) | (reuse & promote & (ahead_bank == 1'(b)))) begin
            bank_fetch[b] <= bank_fetch[b] + 7'd1;
          end
        end
      end

      // The multiples load in every cycle that the bank holds no section, with a fill
      // as the last such cycle, so their enable is a register of its own and not a
      // walker decision or the loop's bank select
      logic held;

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          held <= 1'b0;
        end else if (fill[b]) begin
          held <= 1'b1;
        end else if ((current_end & (current_bank == 1'(b))) | (ahead_bad & (ahead_bank == 1'(b)))) begin
          held <= 1'b0;
        end
      end

      for (genvar k = 1; k <= LANES; k++) begin : g_multiple
        always_ff @(posedge gated_clk) begin
          if (!held) begin
            bank_multiple[b][k] <= multiple_next[k];
            bank_limit[b][k] <= limit_next[k];
          end
        end
      end
    end

    // Walker
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        walk_buffer <= 1'b0;
        walk_index <= 3'd0;
        walk_finished <= 1'b0;
        other_done <= 1'b0;
      end else if (walk_move) begin
        walk_buffer <= ~walk_buffer;
        walk_index <= 3'd0;
        walk_finished <= 1'b0;
        other_done <= segment_valid[walk_buffer];
      end else begin
        if (walk_at_end) begin
          walk_finished <= 1'b1;
        end
        if (walk_taken | walk_skip) begin
          walk_index <= walk_pick + 3'd1;
        end
        other_done <= other_done & segment_valid[~walk_buffer];
      end
    end

    // A segment is left once the walker has passed its end and no section of it is held
    for (genvar b = 0; b < 2; b++) begin : g_segment_done
      logic passed;
      assign passed = (walk_buffer == 1'(b)) ? walk_finished : other_done;
      assign segment_done[e][b] = passed & ~(current_valid & (current_entry[2] == 1'(b))) & ~(ahead_valid & (ahead_entry[2] == 1'(b)));
    end

    assign engine_busy[e] = stale | walk_usable | walk_skip | walk_at_end | walk_move | (other_done & ~segment_valid[~walk_buffer]) | current_valid | ahead_valid | (queue_count != 3'd0) | in_flight;

    // Step results
    assign step_valid[e] = step;
    assign step_active[e] = active;
    assign step_taken[e] = taken;
    assign step_done[e] = turn;
    assign step_first[e] = current_first;
    assign step_item[e] = current_item;
    assign step_slot[e] = slot_now;
    assign step_payload[e] = 83'(bank_payload[current_bank]);
    assign step_width[e] = bank_width[current_bank];
    assign step_pointer[e] = pointer;
    assign step_window[e] = {queue[window_next], queue[queue_read]};

    for (genvar k = 0; k < 16; k++) begin : g_sum
      if (k <= LANES) begin : g_lane
        assign step_sum[e][k] = sum[k];
      end else begin : g_none
        assign step_sum[e][k] = 10'd0;
      end
    end
  end

  // Vertex lanes, offset registers (E2)
  logic                       vertex_offset_valid;
  logic [3:0]                 vertex_offset_count;
  logic [7:0]                 vertex_offset_first;
  logic [2:0]                 vertex_offset_slot;
  logic                       vertex_offset_done;
  logic [82:0]                vertex_offset_payload;
  logic [511:0]               vertex_offset_window;
  logic [8:0]                 vertex_offset [VERTEX_LANES];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      vertex_offset_valid <= 1'b0;
    end else begin
      vertex_offset_valid <= step_valid[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_active[0]) begin
      vertex_offset_count <= step_taken[0][3:0];
      vertex_offset_first <= step_item[0];
      vertex_offset_slot <= step_slot[0];
      vertex_offset_done <= step_done[0];
      vertex_offset_payload <= step_payload[0];
      vertex_offset_window <= step_window[0];
    end
  end

  for (genvar k = 0; k < VERTEX_LANES; k++) begin : g_vertex_offset
    always_ff @(posedge gated_clk) begin
      if (step_active[0]) begin
        vertex_offset[k] <= step_sum[0][k][8:0];
      end
    end
  end

  // Vertex lanes, coarse shift (E3)
  logic [4:0]   offset_width_x;
  logic [4:0]   offset_width_y;
  logic [4:0]   offset_width_z;
  logic [4:0]   offset_exponent;
  logic [574:0] window_extended;

  assign offset_width_x = vertex_offset_payload[4:0];
  assign offset_width_y = vertex_offset_payload[9:5];
  assign offset_width_z = vertex_offset_payload[14:10];
  assign offset_exponent = vertex_offset_payload[19:15];
  assign window_extended = {63'd0, vertex_offset_window};

  logic                       vertex_coarse_valid;
  logic [3:0]                 vertex_coarse_count;
  logic [7:0]                 vertex_coarse_first;
  logic [2:0]                 vertex_coarse_slot;
  logic                       vertex_coarse_done;
  logic [62:0]                vertex_coarse_origin;
  logic [20:0]                vertex_coarse_mask [3];
  logic [126:0]               vertex_coarse_chunk [VERTEX_LANES];
  logic [6:0]                 vertex_coarse_amount [VERTEX_LANES][3];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      vertex_coarse_valid <= 1'b0;
    end else begin
      vertex_coarse_valid <= vertex_offset_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (vertex_offset_valid) begin
      vertex_coarse_count <= vertex_offset_count;
      vertex_coarse_first <= vertex_offset_first;
      vertex_coarse_slot <= vertex_offset_slot;
      vertex_coarse_done <= vertex_offset_done;
      vertex_coarse_origin <= vertex_offset_payload[82:20];
    end
  end

  // Component masks already placed at the exponent, so the fine shift also does the scaling
  for (genvar i = 0; i < 21; i++) begin : g_mask
    logic [5:0] end_x;
    logic [5:0] end_y;
    logic [5:0] end_z;
    logic       above;

    assign above = (5'(i) >= offset_exponent);
    assign end_x = {1'b0, offset_exponent} + {1'b0, offset_width_x};
    assign end_y = {1'b0, offset_exponent} + {1'b0, offset_width_y};
    assign end_z = {1'b0, offset_exponent} + {1'b0, offset_width_z};

    always_ff @(posedge gated_clk) begin
      if (vertex_offset_valid) begin
        vertex_coarse_mask[0][i] <= above & (6'(i) < end_x);
        vertex_coarse_mask[1][i] <= above & (6'(i) < end_y);
        vertex_coarse_mask[2][i] <= above & (6'(i) < end_z);
      end
    end
  end

  for (genvar k = 0; k < VERTEX_LANES; k++) begin : g_coarse
    logic [6:0] amount_x;
    logic [6:0] amount_y;
    logic [6:0] amount_z;

    assign amount_x = {1'b0, vertex_offset[k][5:0]} + 7'd20 - {2'd0, offset_exponent};
    assign amount_y = amount_x + {2'd0, offset_width_x};
    assign amount_z = amount_y + {2'd0, offset_width_y};

    always_ff @(posedge gated_clk) begin
      if (vertex_offset_valid) begin
        vertex_coarse_chunk[k] <= window_extended[{1'b0, vertex_offset[k][8:6], 6'd0} +: 127];
        vertex_coarse_amount[k][0] <= amount_x;
        vertex_coarse_amount[k][1] <= amount_y;
        vertex_coarse_amount[k][2] <= amount_z;
      end
    end
  end

  // Vertex lanes, fine shift and component split (E4)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      vertex_lanes_valid <= 1'b0;
    end else begin
      vertex_lanes_valid <= vertex_coarse_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (vertex_coarse_valid) begin
      vertex_lanes_count <= vertex_coarse_count;
      vertex_lanes_first <= vertex_coarse_first;
      vertex_lanes_slot <= vertex_coarse_slot;
      vertex_lanes_done <= vertex_coarse_done;
      vertex_lanes_origin <= vertex_coarse_origin;
    end
  end

  for (genvar k = 0; k < VERTEX_LANES; k++) begin : g_fine
    logic [146:0] padded;

    assign padded = {vertex_coarse_chunk[k], 20'd0};

    for (genvar c = 0; c < 3; c++) begin : g_component
      logic [20:0] shifted;

      assign shifted = 21'(padded >> vertex_coarse_amount[k][c]);

      always_ff @(posedge gated_clk) begin
        if (vertex_coarse_valid) begin
          vertex_lanes_data[63*k+21*c +: 21] <= shifted & vertex_coarse_mask[c];
        end
      end
    end
  end

  // Index lanes, window shifted by the pointer (E2)
  logic         index_shift_valid;
  logic [4:0]   index_shift_count;
  logic         index_shift_first;
  logic         index_shift_done;
  logic [2:0]   index_shift_slot;
  logic [4:0]   index_shift_width;
  logic [8:0]   index_shift_vertices;
  logic [255:0] index_shift_data;
  logic [255:0] index_window_shifted;

  assign index_window_shifted = 256'(step_window[1] >> step_pointer[1]);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      index_shift_valid <= 1'b0;
    end else begin
      index_shift_valid <= step_valid[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_active[1]) begin
      index_shift_count <= step_taken[1];
      index_shift_first <= step_first[1];
      index_shift_done <= step_done[1];
      index_shift_slot <= step_slot[1];
      index_shift_width <= step_width[1][4:0];
      index_shift_vertices <= step_payload[1][8:0];
      index_shift_data <= index_window_shifted;
    end
  end

  // Index lanes, delta pick (E3)
  logic [15:0] index_width_select;

  for (genvar m = 1; m <= 16; m++) begin : g_width_select
    assign index_width_select[m-1] = (index_shift_width == 5'(m));
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      index_lanes_valid <= 1'b0;
    end else begin
      index_lanes_valid <= index_shift_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (index_shift_valid) begin
      index_lanes_count <= index_shift_count;
      index_lanes_first <= index_shift_first;
      index_lanes_done <= index_shift_done;
      index_lanes_slot <= index_shift_slot;
      index_lanes_vertices <= index_shift_vertices;
    end
  end

  // Bit i of delta j is bit j*m + i of the shifted window, for a width m above i.
  // The bits from m up repeat the sign, bit j*m + m - 1, and lanes past the count
  // are zero, so the decoder adds the deltas as they come.
  for (genvar j = 0; j < 16; j++) begin : g_index_lane
    logic active;

    assign active = (5'(j) < index_shift_count);

    for (genvar i = 0; i < 16; i++) begin : g_bit
      logic [15:0] terms;

      for (genvar m = 1; m <= 16; m++) begin : g_width
        if (m > i) begin : g_used
          assign terms[m-1] = index_width_select[m-1] & index_shift_data[j*m+i];
        end else begin : g_sign
          assign terms[m-1] = index_width_select[m-1] & index_shift_data[j*m+m-1];
        end
      end

      always_ff @(posedge gated_clk) begin
        if (index_shift_valid) begin
          index_lanes_data[16*j+i] <= active & (|terms);
        end
      end
    end
  end

  // Unit clock gate
  logic unit_enable;

  assign unit_enable = ~rst_n | engine_busy[0] | engine_busy[1] | vertex_offset_valid | vertex_coarse_valid | vertex_lanes_valid | index_shift_valid | index_lanes_valid;

  gpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

endmodule
