// Page input: skid buffer, staging buffer writes and reads, and forwarding into the engines
module gpd_page_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         page_valid,
  input  logic [255:0] page_data,
  input  logic [3:0]   page_tag,
  input  logic         page_last,
  output logic         page_ready,
  input  logic         ctrl_enable,
  input  logic         ctrl_configured,

  output logic         input_beat,
  output logic         input_stall,
  output logic         event_framing,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [11:0]  head_record_widths,
  output logic [13:0]  head_record_steps,
  output logic [5:0]   head_address,
  output logic         head_buffer,
  output logic         head_page_first,
  output logic [3:0]   head_tag,
  output logic         head_segment_end,
  output logic         head_page_end,
  output logic         head_write,
  input  logic [1:0]   segment_valid,
  output logic [13:0]  buffer_beats,

  input  logic         vertex_read_valid,
  input  logic         vertex_read_buffer,
  input  logic [5:0]   vertex_read_address,
  input  logic         vertex_forward,
  output logic         vertex_read_grant,
  output logic [255:0] vertex_read_data,

  input  logic         index_read_valid,
  input  logic         index_read_buffer,
  input  logic [5:0]   index_read_address,
  input  logic         index_read_not_last,
  input  logic         index_read_repays,
  output logic         index_read_grant,
  output logic [255:0] index_read_data,

  input  logic         publish_ending
);

  logic gated_clk;

  // Skid buffer: the head is the input register, the spare takes a beat while the head waits
  logic         accept;
  logic         head_full;
  logic         spare_full;
  logic [255:0] spare_data;
  logic [3:0]   spare_tag;
  logic         spare_last;
  logic [3:0]   head_beat_tag;
  logic         head_last;
  logic         pop;
  logic         head_load;
  logic         head_from_spare;
  logic         head_take;
  logic         spare_take;
  logic [1:0]   occupancy_next;

  assign accept = page_valid & page_ready;
  assign pop = head_write;
  assign head_from_spare = spare_full & (~head_full | pop);
  assign head_take = accept & (~head_full | pop) & ~spare_full;
  assign spare_take = accept & ~head_take;
  assign head_load = head_from_spare | head_take;
  assign occupancy_next = {1'b0, head_full} + {1'b0, spare_full} + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      head_full <= head_load | (head_full & ~pop);
      spare_full <= (spare_full & ~head_from_spare) | spare_take;
    end
  end

  logic [255:0] head_next;

  assign head_next = head_from_spare ? spare_data : page_data;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_next;
      head_beat_tag <= head_from_spare ? spare_tag : page_tag;
      head_last <= head_from_spare ? spare_last : page_last;
    end
    if (spare_take) begin
      spare_data <= page_data;
      spare_tag <= page_tag;
      spare_last <= page_last;
    end
  end

  // Width sums of the two record slots of every beat, for the header parser. They
  // are formed from the port and kept beside the spare, so that only the choice
  // between the two lies behind the skid buffer's control, as for the data.
  logic [11:0] page_widths;
  logic [13:0] page_steps;
  logic [11:0] spare_widths;
  logic [13:0] spare_steps;

  for (genvar h = 0; h < 2; h++) begin : g_record_sums
    assign page_widths[6*h +: 6] = {1'b0, page_data[128*h+17 +: 5]} + {1'b0, page_data[128*h+22 +: 5]} + {1'b0, page_data[128*h+27 +: 5]};
    assign page_steps[7*h +: 7] = {1'b0, page_data[128*h+32 +: 5], 1'b0} + {2'd0, page_data[128*h+32 +: 5]};
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_record_widths <= head_from_spare ? spare_widths : page_widths;
      head_record_steps <= head_from_spare ? spare_steps : page_steps;
    end
    if (spare_take) begin
      spare_widths <= page_widths;
      spare_steps <= page_steps;
    end
  end

  // Segment and page position of the head beat
  logic       segment_open;
  logic [5:0] segment_address;
  logic [5:0] segment_last;
  logic       segment_buffer;
  logic       next_buffer;
  logic       page_open;
  logic [3:0] page_tag_held;
  logic       head_writable;
  logic [5:0] head_segment_last;

  assign head_address = segment_open ? segment_address : 6'd0;
  assign head_buffer = segment_open ? segment_buffer : next_buffer;
  assign head_page_first = ~segment_open & ~page_open;
  assign head_tag = head_page_first ? head_beat_tag : page_tag_held;
  assign head_segment_last = segment_open ? segment_last : head_data[5:0];
  assign head_segment_end = (head_address == head_segment_last);
  assign head_page_end = head_segment_end & head_last;

  // A new segment waits for its staging buffer. CTRL.ENABLE is applied at the port
  // (page_ready below): a beat once taken belongs to a page that has started, and
  // is written whatever CTRL.ENABLE has become since.
  assign head_writable = segment_open | ~segment_valid[next_buffer];
  assign head_valid = head_full & head_writable;

  // Staging arbitration, per buffer: vertex read, the write that the vertex
  // engine waits for, index read, then any other write. An index read only
  // holds a write back while no new beat can land behind it, because that beat
  // would wait in the spare and could be the one the vertex engine needs next.
  // Where waiting would leave the port idle, an index read that loses to a write
  // drops page_ready for a cycle, so that it gets the buffer within two cycles. That
  // is while no complete cluster waits in the reorder buffer, for a cluster whose
  // output repays the input beats that such reads take (see the header's table), and
  // for a section that is not the last of its segment, since the input then goes on
  // to write the next cluster into the same buffer. Otherwise the read waits for the
  // segment's end and costs the input nothing. Dense clusters, whose output is barely
  // longer than their input, never take the buffer, so the input keeps ahead of the
  // port. The loss is judged without the vertex engine's terms, which keeps its fetch
  // logic out of page_ready's input.
  logic [1:0] vertex_read_here;
  logic [1:0] index_read_here;
  logic [1:0] write_here;
  logic [1:0] index_read_served;
  logic       index_read_waits;
  logic       publish_ending_held;

  // The notice crosses the block, so it is registered again here
  always_ff @(posedge clk) begin
    publish_ending_held <= publish_ending;
  end

  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    assign vertex_read_here[b] = vertex_read_valid & (vertex_read_buffer == 1'(b));
    assign index_read_here[b] = index_read_valid & (index_read_buffer == 1'(b));
    assign write_here[b] = head_valid & (head_buffer == 1'(b)) & ~vertex_read_here[b] & (vertex_forward | ~index_read_here[b] | page_ready | spare_full);
    assign index_read_served[b] = index_read_here[b] & ~vertex_read_here[b] & ~write_here[b];
  end

  assign head_write = |write_here;
  assign index_read_waits = publish_ending_held & index_read_repays & index_read_not_last & index_read_valid & head_valid & (index_read_buffer == head_buffer) & (page_ready | spare_full);
  assign vertex_read_grant = vertex_read_valid;
  assign index_read_grant = |index_read_served;

  // Staging buffers
  logic [255:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_staging_buffer
    logic [5:0] address;

    assign address = vertex_read_here[b] ? vertex_read_address : (write_here[b] ? head_address : index_read_address);

    gpd_sram_1p_64x256 u_buffer (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (vertex_read_here[b] | write_here[b] | index_read_served[b]),
      .write_enable(write_here[b]),
      .address     (address),
      .write_data  (head_data),
      .read_data   (read_data[b])
    );
  end

  // Read data returns one edge after the access
  logic vertex_read_from;
  logic index_read_from;

  always_ff @(posedge gated_clk) begin
    if (vertex_read_valid) begin
      vertex_read_from <= vertex_read_buffer;
    end
    if (index_read_grant) begin
      index_read_from <= index_read_buffer;
    end
  end

  assign vertex_read_data = read_data[vertex_read_from];
  assign index_read_data = read_data[index_read_from];

  // Head position and beats staged per buffer
  logic [6:0] staged [2];

  assign buffer_beats = {staged[1], staged[0]};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      next_buffer <= 1'b0;
      page_open <= 1'b0;
      staged[0] <= 7'd0;
      staged[1] <= 7'd0;
    end else if (head_write) begin
      segment_open <= ~head_segment_end;
      if (~segment_open) begin
        next_buffer <= ~next_buffer;
      end
      page_open <= ~head_page_end;
      staged[head_buffer] <= segment_open ? staged[head_buffer] + 7'd1 : 7'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_write) begin
      segment_address <= head_address + 6'd1;
      if (~segment_open) begin
        segment_last <= head_data[5:0];
        segment_buffer <= next_buffer;
      end
      if (head_page_first) begin
        page_tag_held <= head_beat_tag;
      end
    end
  end

  // Ready: while CTRL.ENABLE is 0, a beat is only taken once the one before it
  // has landed, so that the page boundary is seen before the next page starts
  logic       landed;
  logic [5:0] landed_length;
  logic       landed_last;
  logic       arrival_open;
  logic [5:0] arrival_left;
  logic       arrival_page_open;
  logic       arrival_segment_end;
  logic       arrival_page_next;
  logic       enable_held;
  logic       configured_held;

  assign arrival_segment_end = arrival_open ? (arrival_left == 6'd1) : (landed_length == 6'd0);
  assign arrival_page_next = landed ? ~(arrival_segment_end & landed_last) : arrival_page_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
      arrival_open <= 1'b0;
      arrival_page_open <= 1'b0;
      page_ready <= 1'b0;
      enable_held <= 1'b0;
      configured_held <= 1'b0;
      input_beat <= 1'b0;
      input_stall <= 1'b0;
    end else begin
      landed <= accept;
      if (landed) begin
        arrival_open <= ~arrival_segment_end;
        arrival_page_open <= arrival_page_next;
        if (~arrival_open) begin
          arrival_left <= landed_length;
        end else begin
          arrival_left <= arrival_left - 6'd1;
        end
      end
      enable_held <= ctrl_enable;
      configured_held <= ctrl_configured;
      page_ready <= configured_held & ~index_read_waits & (occupancy_next <= 2'd1) & (enable_held | (~accept & arrival_page_next));
      input_beat <= accept;
      input_stall <= page_valid & ~page_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      landed_length <= page_data[5:0];
      landed_last <= page_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      event_framing <= 1'b0;
    end else begin
      event_framing <= head_write & head_last & ~head_segment_end;
    end
  end

  // Unit clock gate
  logic unit_enable;

  assign unit_enable = ~rst_n | head_full | vertex_read_valid | index_read_valid | event_framing;

  gpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

endmodule
