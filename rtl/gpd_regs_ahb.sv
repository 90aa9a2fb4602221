// AHB side of the registers: the AHB-Lite slave, the register file and the clk_ahb ends of the
// crossings. Every transfer takes one wait state, in which a write is carried out or the read data
// is registered. CTRL is sent to the core by a level request and acknowledge, again after either
// reset, and counters come back by the same kind of handshake. Interrupt events arrive as toggles,
// and the toggles seen go back so that the core never flips one twice between two samples.
module gpd_regs_ahb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_n,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // SEQ counts as NONSEQ, and no register is wider than six bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  output logic         ctrl_request,
  output logic         ctrl_value,
  input  logic         ctrl_ack,
  output logic         snapshot_request,
  input  logic         snapshot_ack,
  input  logic [223:0] snapshot_counters,
  input  logic [5:0]   event_toggles,
  output logic [5:0]   event_returns
);

  localparam logic [31:0] IDENTIFIER = 32'h47504401;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_SNAPSHOT = 10'h005;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h008;

  logic        capture;
  logic        pending;
  logic [9:0]  pending_address;
  logic        pending_write;
  logic        pending_bad;
  logic        served;
  logic        access;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_snapshot;
  logic [31:0] read_data;

  logic        ctrl_enable;
  logic        ctrl_dirty;
  logic [5:0]  irq_status;
  logic [5:0]  irq_status_next;
  logic [5:0]  irq_enable;
  logic        snapshot_wanted;
  logic        snapshot_busy;
  logic [6:0][31:0] counter;

  logic        core_reset_seen;
  logic        core_running;
  logic        ctrl_ack_seen;
  logic        snapshot_ack_seen;
  logic [5:0]  event_seen;
  logic [5:0]  event_last;
  logic [5:0]  event_new;
  logic [5:0]  event_waiting;
  logic [5:0]  event_raised;
  logic [1:0]  quiet;

  // Crossings into clk_ahb
  gpd_sync u_core_reset_sync (
    .clk     (clk),
    .async_in(rst_core_n),
    .sync_out(core_running)
  );

  gpd_sync u_ctrl_ack_sync (
    .clk     (clk),
    .async_in(ctrl_ack),
    .sync_out(ctrl_ack_seen)
  );

  gpd_sync u_snapshot_ack_sync (
    .clk     (clk),
    .async_in(snapshot_ack),
    .sync_out(snapshot_ack_seen)
  );

  for (genvar e = 0; e < 6; e++) begin : g_event_sync
    gpd_sync u_sync (
      .clk     (clk),
      .async_in(event_toggles[e]),
      .sync_out(event_seen[e])
    );
  end

  assign core_reset_seen = !core_running;

  // Address phase
  // The fabric drives IDLE during reset, so this capture needs no reset and also takes a
  // transfer that starts while the internal reset is still active.
  assign capture = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      pending <= capture;
      pending_address <= ahb_haddr[11:2];
      pending_write <= ahb_hwrite;
      pending_bad <= ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00;
    end
  end

  // Data phase
  // The first cycle is the wait state, whose edge carries out the access once out of reset.
  // hresp is set at the address phase so that it covers both cycles of an ERROR response.
  assign access = rst_n && pending && !served && !ahb_hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
      ahb_hreadyout <= 1'b0;
    end else if (ahb_hready) begin
      served <= 1'b0;
      ahb_hreadyout <= !capture;
    end else if (access) begin
      served <= 1'b1;
      ahb_hreadyout <= 1'b1;
    end else if (!pending) begin
      ahb_hreadyout <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready)
      ahb_hresp <= capture && (ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00);
  end

  assign write_ctrl = access && pending_write && !pending_bad && pending_address == ADDRESS_CTRL;
  assign write_irq_status = access && pending_write && !pending_bad && pending_address == ADDRESS_IRQ_STATUS;
  assign write_irq_enable = access && pending_write && !pending_bad && pending_address == ADDRESS_IRQ_ENABLE;
  assign write_snapshot = access && pending_write && !pending_bad && pending_address == ADDRESS_SNAPSHOT;

  // Read data
  // CTRL_PENDING is raised by the reset indication itself, since ctrl_dirty follows it one edge late.
  always_comb begin
    read_data = 32'd0;
    case (pending_address)
      ADDRESS_ID:         read_data = IDENTIFIER;
      ADDRESS_CTRL:       read_data = {31'd0, ctrl_enable};
      ADDRESS_STATUS:     read_data = {29'd0, snapshot_busy, ctrl_dirty || ctrl_request || core_reset_seen, core_reset_seen};
      ADDRESS_IRQ_STATUS: read_data = {26'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_data = {26'd0, irq_enable};
      default: begin
        for (int c = 0; c < 7; c++) begin
          if (pending_address == ADDRESS_COUNTERS + 10'(c))
            read_data = counter[c];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !pending_write && !pending_bad)
      ahb_hrdata <= read_data;
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      irq_enable <= 6'd0;
    end else begin
      if (write_ctrl)
        ctrl_enable <= ahb_hwdata[0];
      if (write_irq_enable)
        irq_enable <= ahb_hwdata[5:0];
    end
  end

  // Control to the core
  // A value goes out only after the acknowledge of the last one has fallen, and is held until
  // its own acknowledge arrives. A core in reset ends the handshake and asks for a resend.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_dirty <= 1'b1;
      ctrl_request <= 1'b0;
    end else begin
      if (core_reset_seen) begin
        ctrl_request <= 1'b0;
        ctrl_dirty <= 1'b1;
      end else if (ctrl_dirty && !ctrl_request && !ctrl_ack_seen) begin
        ctrl_request <= 1'b1;
        ctrl_dirty <= 1'b0;
      end else if (ctrl_request && ctrl_ack_seen) begin
        ctrl_request <= 1'b0;
      end
      if (write_ctrl)
        ctrl_dirty <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_dirty && !ctrl_request && !ctrl_ack_seen && !core_reset_seen)
      ctrl_value <= ctrl_enable;
  end

  // Counter snapshot
  // The counters are copied in the cycle that the acknowledge is seen, when the core's copy has
  // been stable for the synchronizer's two edges. A core in reset completes it with zeros.
  assign snapshot_busy = snapshot_wanted || snapshot_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_wanted <= 1'b0;
      snapshot_request <= 1'b0;
      counter <= '0;
    end else if (core_reset_seen && snapshot_busy) begin
      snapshot_wanted <= 1'b0;
      snapshot_request <= 1'b0;
      counter <= '0;
    end else begin
      if (snapshot_wanted && !snapshot_request && !snapshot_ack_seen) begin
        snapshot_wanted <= 1'b0;
        snapshot_request <= 1'b1;
      end else if (snapshot_request && snapshot_ack_seen) begin
        snapshot_request <= 1'b0;
        counter <= snapshot_counters;
      end
      if (write_snapshot && ahb_hwdata[0] && !snapshot_busy)
        snapshot_wanted <= 1'b1;
    end
  end

  // Interrupt events
  // Differences seen during either reset, and for two cycles after, are taken as the new
  // last-seen value and not as events, so a reset never raises a cause. A new event waits one
  // edge before it is raised: the toggles that a core reset clears can leave their synchronizers
  // one edge ahead of the reset indication, whose first stage may resolve late, and the wait lets
  // the indication cancel them.
  always_ff @(posedge clk) begin
    event_last <= event_seen;
    if (!rst_n || core_reset_seen)
      quiet <= 2'd2;
    else if (quiet != 2'd0)
      quiet <= quiet - 2'd1;
  end

  assign event_new = (!rst_n || core_reset_seen || quiet != 2'd0) ? 6'd0 : event_seen ^ event_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_waiting <= 6'd0;
    else
      event_waiting <= event_new;
  end

  assign event_raised = core_reset_seen ? 6'd0 : event_waiting;

  // The last-seen toggles go back to the core, which flips a toggle again only once they match
  assign event_returns = event_last;
  assign irq_status_next = (irq_status & ~(write_irq_status ? ahb_hwdata[5:0] : 6'd0)) | event_raised;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 6'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable);
    end
  end

endmodule
