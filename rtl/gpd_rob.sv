// Reorder buffer: holds up to eight clusters in the vertex and triangle banks and publishes them
// in request order. A slot is complete once its bank has captured the last vertex write and its
// last indices have reached the triangle packer, and the sequencer takes the complete slot with
// the expected tag and sequence number in the cycle that the previous cluster issues its last
// read, so clusters follow each other without a gap. Reads are issued only while the output
// buffer can take every beat in flight.
module gpd_rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         alloc_valid,
  input  logic [2:0]   alloc_slot,
  input  logic [3:0]   alloc_tag,
  input  logic [1:0]   alloc_sequence,
  input  logic         alloc_page_end,
  input  logic         alloc_error,
  input  logic [8:0]   alloc_vertices,
  input  logic [7:0]   alloc_triangles,
  output logic [7:0]   slot_free,
  output logic [15:0]  tag_busy,

  input  logic [7:0]   vertex_valid,
  input  logic [7:0]   vertex_high,
  input  logic [55:0]  vertex_address,
  input  logic [511:0] vertex_data,
  input  logic         vertex_done,
  input  logic [2:0]   vertex_done_slot,

  input  logic         index_valid,
  input  logic [4:0]   index_count,
  input  logic [127:0] index_data,
  input  logic [2:0]   index_slot,
  input  logic         index_first,
  input  logic         index_done,
  input  logic         index_error,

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
  output logic         output_error,
  output logic         publish_ending
);

  // Read pipeline depth from the read to the output buffer (R0 to R4)
  localparam int READ_STAGES = 5;

  logic gated_clk;
  logic active;

  // Slot table
  logic [7:0]      slot_malformed;
  logic [7:0]      slot_index_error;
  logic [7:0]      slot_vertices_written;
  logic [7:0]      slot_triangles_written;
  logic [7:0][3:0] slot_tag;
  logic [7:0][1:0] slot_sequence;
  logic [7:0]      slot_page_end;
  logic [7:0][7:0] slot_vertex_last;
  logic [7:0][6:0] slot_triangle_last;
  logic [7:0]      slot_has_triangles;
  logic [7:0]      allocate;
  logic [7:0]      release_slot;
  logic [7:0]      free_next;
  logic [7:0]      complete;
  logic [7:0]      match;
  logic [7:0]      pick;

  // Vertex bank writes
  logic [15:0]      vertex_write;
  logic [7:0][6:0]  vertex_write_address;
  logic [7:0][63:0] vertex_write_data;
  logic             vertex_section_done;
  logic [2:0]       vertex_section_slot;

  // Triangle bank writes
  logic [3:0]       triangle_write;
  logic [27:0]      triangle_write_address;
  logic [191:0]     triangle_write_indices;
  logic [7:0]       triangles_ending;
  logic             packer_active;

  // Publish sequencer
  logic [3:0]  expected_tag;
  logic [1:0]  expected_sequence;
  logic        current_valid;
  logic [2:0]  current_slot;
  logic [3:0]  current_tag;
  logic        current_error;
  logic        current_page_end;
  logic [7:0]  current_vertex_last;
  logic [6:0]  current_triangle_last;
  logic        current_has_triangles;
  logic        reading_triangles;
  logic [5:0]  current_beat;

  logic [3:0]  picked_tag;
  logic [1:0]  picked_sequence;
  logic        picked_error;
  logic        picked_page_end;
  logic [7:0]  picked_vertex_last;
  logic [6:0]  picked_triangle_last;
  logic        picked_has_triangles;
  logic [2:0]  picked_slot;

  logic        vertex_phase_end;
  logic        triangle_phase_end;
  logic [2:0]  beat_count;
  logic        beat_last;
  logic [10:0] beat_info;
  logic [3:0]  in_flight;
  logic [2:0]  buffer_held;
  logic        issue;
  logic        finish;
  logic        take_next;

  // Bank reads
  logic [3:0]        vertex_read;
  logic              triangle_read;
  logic [6:0]        read_address;
  logic [15:0][63:0] vertex_read_data;
  logic [3:0][63:0]  triangle_read_data;

  // Read pipeline, R0 to R3
  logic         r0_valid;
  logic [1:0]   r0_group;
  logic [10:0]  r0_info;
  logic         r0_kind;
  logic [2:0]   r0_count;
  logic         r0_error;
  logic [255:0] r1_data_next;
  logic         r1_valid;
  logic [255:0] r1_data;
  logic [10:0]  r1_info;
  logic         r2_valid;
  logic [255:0] r2_data;
  logic [10:0]  r2_info;
  logic         r3_valid;
  logic [255:0] r3_data;
  logic [10:0]  r3_info;
  logic         output_active;

  // Unit clock gate
  gpd_clock_gate u_gate (
    .clk        (clk),
    .enable     (!rst_n || active),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  assign active = alloc_valid || |vertex_valid || vertex_done || index_valid || !(&slot_free)
               || |vertex_write || vertex_section_done || packer_active || current_valid
               || r0_valid || r1_valid || r2_valid || r3_valid || output_active;

  // Slot state
  // A slot is freed at the edge that captures its last read, and the header parser only
  // allocates a slot that was free before the edge, so both never meet on one slot.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      allocate[s] = alloc_valid && alloc_slot == 3'(s);
      release_slot[s] = finish && current_slot == 3'(s);
      free_next[s] = (slot_free[s] || release_slot[s]) && !allocate[s];
      triangles_ending[s] = index_valid && index_done && index_slot == 3'(s);
      complete[s] = !slot_free[s] && (slot_malformed[s] || (slot_vertices_written[s] && (slot_triangles_written[s] || triangles_ending[s])));
      match[s] = complete[s] && slot_tag[s] == expected_tag && slot_sequence[s] == expected_sequence;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      slot_free <= 8'hff;
    else
      slot_free <= free_next;
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (allocate[s]) begin
        slot_tag[s] <= alloc_tag;
        slot_sequence[s] <= alloc_sequence;
        slot_page_end[s] <= alloc_page_end;
        slot_malformed[s] <= alloc_error;
        slot_vertex_last[s] <= 8'(alloc_vertices - 9'd1);
        slot_triangle_last[s] <= alloc_triangles[6:0] - 7'd1;
        slot_has_triangles[s] <= alloc_triangles != 8'd0;
      end
    end
  end

  // The vertex section is written when the bank captures the last vertex (E9). The triangle
  // section counts as written from the cycle in which its last indices reach the packer, so
  // the slot can be picked at the edge that registers the last word. That is safe because a
  // cluster's first read is a vertex beat, and the bank has captured the word by the time
  // the first triangle beat is read. A done that arrives with the allocation belongs to the
  // new cluster, since the old one was published before its slot was freed.
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (allocate[s]) begin
        slot_vertices_written[s] <= 1'b0;
        slot_triangles_written[s] <= triangles_ending[s];
        slot_index_error[s] <= triangles_ending[s] && index_error;
      end else begin
        if (vertex_section_done && vertex_section_slot == 3'(s))
          slot_vertices_written[s] <= 1'b1;
        if (triangles_ending[s]) begin
          slot_triangles_written[s] <= 1'b1;
          slot_index_error[s] <= index_error;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tag_busy <= 16'd0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        tag_busy[t] <= 1'b0;
        for (int s = 0; s < 8; s++) begin
          if (allocate[s] && alloc_tag == 4'(t))
            tag_busy[t] <= 1'b1;
          if (!free_next[s] && !allocate[s] && slot_tag[s] == 4'(t))
            tag_busy[t] <= 1'b1;
        end
      end
    end
  end

  // Vertex bank-side register (E8)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      vertex_write <= 16'd0;
      vertex_section_done <= 1'b0;
    end else begin
      vertex_write <= {vertex_valid & vertex_high, vertex_valid & ~vertex_high};
      vertex_section_done <= vertex_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (vertex_valid[s]) begin
        vertex_write_address[s] <= vertex_address[7*s +: 7];
        vertex_write_data[s] <= vertex_data[64*s +: 64];
      end
    end
    if (vertex_done)
      vertex_section_slot <= vertex_done_slot;
  end

  // Triangle packer
  gpd_rob_packer u_packer (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .index_valid   (index_valid),
    .index_count   (index_count),
    .index_data    (index_data),
    .index_slot    (index_slot),
    .index_first   (index_first),
    .index_done    (index_done),
    .write_enable  (triangle_write),
    .write_address (triangle_write_address),
    .write_indices (triangle_write_indices),
    .active        (packer_active)
  );

  // Banks
  for (genvar b = 0; b < 16; b++) begin : g_vertex_bank
    gpd_sram_2p_128x64 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .read_enable  (vertex_read[b/4]),
      .read_address (read_address),
      .read_data    (vertex_read_data[b]),
      .write_enable (vertex_write[b]),
      .write_address(vertex_write_address[b%8]),
      .write_data   (vertex_write_data[b%8])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_triangle_bank
    gpd_sram_2p_128x64 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .read_enable  (triangle_read),
      .read_address (read_address),
      .read_data    (triangle_read_data[b]),
      .write_enable (triangle_write[b]),
      .write_address(triangle_write_address[7*b +: 7]),
      .write_data   ({8'h00, triangle_write_indices[48*b+24 +: 24], 8'h00, triangle_write_indices[48*b +: 24]})
    );
  end

  // Next cluster
  // Any complete slot holding the expected tag and sequence is the next cluster; if a protocol
  // error left two of them, the lower slot goes first.
  assign pick = match & (~match + 8'd1);

  always_comb begin
    picked_slot = 3'd0;
    picked_tag = 4'd0;
    picked_sequence = 2'd0;
    picked_error = 1'b0;
    picked_page_end = 1'b0;
    picked_vertex_last = 8'd0;
    picked_triangle_last = 7'd0;
    picked_has_triangles = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (pick[s]) begin
        picked_slot = picked_slot | 3'(s);
        picked_tag = picked_tag | slot_tag[s];
        picked_sequence = picked_sequence | slot_sequence[s];
        picked_error = picked_error | slot_malformed[s] | slot_index_error[s] | (triangles_ending[s] & index_error);
        picked_page_end = picked_page_end | slot_page_end[s];
        picked_vertex_last = picked_vertex_last | slot_vertex_last[s];
        picked_triangle_last = picked_triangle_last | slot_triangle_last[s];
        picked_has_triangles = picked_has_triangles | slot_has_triangles[s];
      end
    end
  end

  // Current beat
  assign vertex_phase_end = current_beat == current_vertex_last[7:2];
  assign triangle_phase_end = current_beat == {2'b00, current_triangle_last[6:3]};

  always_comb begin
    if (current_error) begin
      beat_count = 3'd0;
      beat_last = 1'b1;
    end else if (reading_triangles) begin
      beat_count = triangle_phase_end ? current_triangle_last[2:0] : 3'd7;
      beat_last = triangle_phase_end;
    end else begin
      beat_count = vertex_phase_end ? {1'b0, current_vertex_last[1:0]} : 3'd3;
      beat_last = vertex_phase_end && !current_has_triangles;
    end
  end

  assign beat_info = {current_tag, reading_triangles && !current_error, beat_count, beat_last,
                      beat_last && current_page_end, current_error};

  // Read issue
  // Everything already read must fit in the output buffer if the port stalls from now on.
  assign in_flight = {3'd0, r0_valid} + {3'd0, r1_valid} + {3'd0, r2_valid} + {3'd0, r3_valid};
  assign issue = current_valid && {1'b0, buffer_held} + in_flight < 4'(READ_STAGES);
  assign finish = issue && beat_last;
  assign take_next = (!current_valid || finish) && |match;

  // Notice for the page input
  // No complete cluster waits, so the port runs dry once the one being read, if any, is
  // out. On the free-running clock, so that the notice is never stale behind the gate.
  always_ff @(posedge clk) begin
    publish_ending <= ~|match;
  end

  always_comb begin
    for (int g = 0; g < 4; g++)
      vertex_read[g] = issue && !current_error && !reading_triangles && current_beat[1:0] == 2'(g);
  end

  assign triangle_read = issue && !current_error && reading_triangles;
  assign read_address = reading_triangles ? {current_slot, current_beat[3:0]} : {current_slot, current_beat[5:2]};

  // Sequencer state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      expected_tag <= 4'd0;
      expected_sequence <= 2'd0;
      current_valid <= 1'b0;
      reading_triangles <= 1'b0;
      current_beat <= 6'd0;
    end else if (take_next) begin
      expected_tag <= picked_page_end ? picked_tag + 4'd1 : picked_tag;
      expected_sequence <= picked_page_end ? 2'd0 : picked_sequence + 2'd1;
      current_valid <= 1'b1;
      reading_triangles <= 1'b0;
      current_beat <= 6'd0;
    end else if (finish) begin
      current_valid <= 1'b0;
    end else if (issue) begin
      if (!reading_triangles && vertex_phase_end) begin
        reading_triangles <= 1'b1;
        current_beat <= 6'd0;
      end else begin
        current_beat <= current_beat + 6'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_next) begin
      current_slot <= picked_slot;
      current_tag <= picked_tag;
      current_error <= picked_error;
      current_page_end <= picked_page_end;
      current_vertex_last <= picked_vertex_last;
      current_triangle_last <= picked_triangle_last;
      current_has_triangles <= picked_has_triangles;
    end
  end

  // R0: the banks capture the read, the beat's info waits beside them
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r0_valid <= issue;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      r0_group <= current_beat[1:0];
      r0_info <= beat_info;
    end
  end

  // R1: capture each item from its bank, zero past the count
  // Info layout, high to low: tag, kind, count, last, end, error. An error beat selects nothing.
  assign r0_kind = r0_info[6];
  assign r0_count = r0_info[5:3];
  assign r0_error = r0_info[0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 2; h++) begin
        r1_data_next[64*k+32*h +: 32] = 32'd0;
        for (int g = 0; g < 4; g++) begin
          if (!r0_kind && !r0_error && r0_group == 2'(g) && 3'(k) <= r0_count)
            r1_data_next[64*k+32*h +: 32] = r1_data_next[64*k+32*h +: 32] | vertex_read_data[4*g+k][32*h +: 32];
        end
        if (r0_kind && 3'(2*k+h) <= r0_count)
          r1_data_next[64*k+32*h +: 32] = r1_data_next[64*k+32*h +: 32] | triangle_read_data[k][32*h +: 32];
      end
    end
  end

  // R1 to R3: bank-side capture, a further register and the spine station
  always_ff @(posedge gated_clk) begin
    if (r0_valid) begin
      r1_data <= r1_data_next;
      r1_info <= r0_info;
    end
    if (r1_valid) begin
      r2_data <= r1_data;
      r2_info <= r1_info;
    end
    if (r2_valid) begin
      r3_data <= r2_data;
      r3_info <= r2_info;
    end
  end

  // R4 output buffer, R5 port
  gpd_rob_output u_output (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .push          (r3_valid),
    .push_data     (r3_data),
    .push_info     (r3_info),
    .held          (buffer_held),
    .active        (output_active),
    .cluster_valid (cluster_valid),
    .cluster_ready (cluster_ready),
    .cluster_data  (cluster_data),
    .cluster_tag   (cluster_tag),
    .cluster_kind  (cluster_kind),
    .cluster_count (cluster_count),
    .cluster_last  (cluster_last),
    .cluster_end   (cluster_end),
    .cluster_error (cluster_error),
    .output_beat   (output_beat),
    .output_stall  (output_stall),
    .output_cluster(output_cluster),
    .output_page   (output_page),
    .output_error  (output_error)
  );

endmodule
