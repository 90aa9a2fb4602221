// Core side of the registers: the seven counters, the control values and the clk_core ends of the
// crossings. A control value is taken when its request is seen and acknowledged until the request
// falls; a snapshot request copies all counters at one edge into a register held until the next
// request. Interrupt events leave as toggles, one flip for each round trip of the toggle.
module gpd_regs_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_ahb_n,
  input  logic         test_enable,

  input  logic         input_beat,
  input  logic         input_stall,
  input  logic         output_beat,
  input  logic         output_stall,
  input  logic         output_cluster,
  input  logic         output_page,
  input  logic         output_error,
  input  logic         event_malformed,
  input  logic         event_index_range,
  input  logic         event_no_slot,
  input  logic         event_duplicate_tag,
  input  logic         event_page_overflow,
  input  logic         event_framing,

  output logic         ctrl_enable,
  output logic         ctrl_configured,

  input  logic         ctrl_request,
  input  logic         ctrl_value,
  output logic         ctrl_ack,
  input  logic         snapshot_request,
  output logic         snapshot_ack,
  output logic [223:0] snapshot_counters,
  output logic [5:0]   event_toggles,
  input  logic [5:0]   event_returns
);

  logic             gated_clk;
  logic             active;
  logic             ahb_running;
  logic             ahb_reset_seen;
  logic             ctrl_request_seen;
  logic             snapshot_request_seen;
  logic             snapshot_taken;
  logic             snapshot_copy;
  logic [6:0]       count_event;
  logic [5:0]       irq_event;
  logic [6:0][31:0] counter;
  logic [5:0]       event_returned;
  logic [5:0]       event_pending;
  logic [5:0]       event_flip;

  // Crossings into clk_core, on the free-running clock
  gpd_sync u_ahb_reset_sync (
    .clk     (clk),
    .async_in(rst_ahb_n),
    .sync_out(ahb_running)
  );

  gpd_sync u_ctrl_request_sync (
    .clk     (clk),
    .async_in(ctrl_request),
    .sync_out(ctrl_request_seen)
  );

  for (genvar e = 0; e < 6; e++) begin : g_event_return_sync
    gpd_sync u_sync (
      .clk     (clk),
      .async_in(event_returns[e]),
      .sync_out(event_returned[e])
    );
  end

  gpd_sync u_snapshot_request_sync (
    .clk     (clk),
    .async_in(snapshot_request),
    .sync_out(snapshot_request_seen)
  );

  assign ahb_reset_seen = !ahb_running;

  // The input strobes are registered one edge after the port edge they count, the output
  // strobes two (gpd_rob_output). The input strobes wait one more edge here, so that every
  // counter holds the events of the same port edges and a snapshot is one edge's state.
  logic input_beat_late;
  logic input_stall_late;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      input_beat_late <= 1'b0;
      input_stall_late <= 1'b0;
    end else begin
      input_beat_late <= input_beat;
      input_stall_late <= input_stall;
    end
  end

  // Same order as the counter registers, PAGES first
  assign count_event = {input_stall_late, input_beat_late, output_stall, output_beat, output_error, output_cluster,
                        output_page};
  assign irq_event = {event_framing, event_page_overflow, event_duplicate_tag, event_no_slot, event_index_range,
                      event_malformed};

  // Unit clock gate
  // Open for any event and while a handshake still has a step to take.
  assign active = |count_event || input_beat || input_stall || |irq_event || |event_pending || ctrl_request_seen != ctrl_ack || snapshot_request_seen != snapshot_ack
               || (snapshot_taken && !snapshot_request_seen) || (ahb_reset_seen && (ctrl_ack || snapshot_ack || !ctrl_configured));

  gpd_clock_gate u_gate (
    .clk        (clk),
    .enable     (!rst_n || active),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Counters
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < 7; c++) begin
        if (count_event[c])
          counter[c] <= counter[c] + 32'd1;
      end
    end
  end

  // Interrupt events
  // A toggle flips again only once the AHB side's copy of it has come back, so that no two
  // flips fall between two of its samples and cancel. Events in the meantime are merged,
  // since IRQ_STATUS only records that a cause occurred.
  assign event_flip = event_pending & ~(event_toggles ^ event_returned);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      event_toggles <= 6'd0;
      event_pending <= 6'd0;
    end else begin
      event_toggles <= event_toggles ^ event_flip;
      event_pending <= (event_pending & ~event_flip) | irq_event;
    end
  end

  // Control values
  // With the AHB side in reset the handshake is dropped, and a core that has no value yet
  // takes the defaults (ENABLE set).
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_configured <= 1'b0;
      ctrl_ack <= 1'b0;
    end else if (ahb_reset_seen) begin
      ctrl_ack <= 1'b0;
      if (!ctrl_configured) begin
        ctrl_enable <= 1'b1;
        ctrl_configured <= 1'b1;
      end
    end else if (ctrl_request_seen && !ctrl_ack) begin
      ctrl_enable <= ctrl_value;
      ctrl_configured <= 1'b1;
      ctrl_ack <= 1'b1;
    end else if (!ctrl_request_seen) begin
      ctrl_ack <= 1'b0;
    end
  end

  // Snapshot
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (ahb_reset_seen) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_request_seen && !snapshot_ack) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_seen) begin
      snapshot_ack <= 1'b0;
    end
  end

  // One copy for each request
  // The AHB side takes snapshot_counters as the data of the acknowledge, so they must hold
  // from the copy edge until the request falls, also when a core reset clears the acknowledge
  // in between. snapshot_taken marks the copy and has no reset. No reset term enters the copy
  // enable either: a core reset asserted next to the copy edge would copy some bits and not others.
  assign snapshot_copy = !ahb_reset_seen && snapshot_request_seen && !snapshot_ack && !snapshot_taken;

  always_ff @(posedge gated_clk) begin
    if (!snapshot_request_seen)
      snapshot_taken <= 1'b0;
    else if (snapshot_copy)
      snapshot_taken <= 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (snapshot_copy)
      snapshot_counters <= counter;
  end

endmodule
