# Sign-off configuration of release 1.2: the counter snapshot with clear, a new layout of
# release 1.2's RTL in release 1.1's outline and pins. The limits are the block's, unchanged.
include = ["signoff/honeyeater_gpd.limits.toml", "signoff/honeyeater_gpd.power.toml",
           "signoff/honeyeater_gpd.retimed.toml"]
name = "honeyeater_gpd-snapshot_clear"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/flow/synth/honeyeater_gpd.v"
def = "build/eco/flow/final/honeyeater_gpd.def"
gds = "build/eco/flow/final/honeyeater_gpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/honeyeater_gpd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/honeyeater_gpd.shift.sdc"]

# The kit's macros, simulated by the project's models, which log each access for the latency checks
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/gpd_memory_log_pkg.sv", "build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/gpd_memory_log_pkg.sv", "build/eco/src/tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
         "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
         "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
         "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable register field is six bits (IRQ_ENABLE), and NONSEQ and SEQ transfers are served alike, so HTRANS[0] is not needed"

# Release 1.2 drops into release 1.1's place: ports, pins, their order and the outline
# are kept from its routed layout. Everything inside is built again from the RTL.
[frozen]
start = "build/flow/final/honeyeater_gpd.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset port, asynchronous, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ahb_n"]
to = ["u_ahb_reset_sync.stage1", "u_ahb_reset_sync.stage2"]
reason = "the AHB reset port, asynchronous, released through its two-stage synchronizer"

# Reset assertion
# Each register that a reset's assertion reaches is named, so that a register without a
# reset behind an assertion fails the check until it has an entry of its own. The list is
# the registers of the crossing report that reset (signoff/reset_crossings.py), checked
# against the RTL.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
to = ["u_dequant.held_slot_valid", "u_dequant.sum_valid", "u_dequant.vertex_done",
      "u_dequant.vertex_valid", "u_extract.g_engine[0].ahead_valid",
      "u_extract.g_engine[0].current_bank", "u_extract.g_engine[0].current_valid",
      "u_extract.g_engine[0].g_bank[0].held", "u_extract.g_engine[0].g_bank[1].held",
      "u_extract.g_engine[0].in_flight", "u_extract.g_engine[0].other_done",
      "u_extract.g_engine[0].queue_count", "u_extract.g_engine[0].queue_read",
      "u_extract.g_engine[0].queue_write", "u_extract.g_engine[0].stale",
      "u_extract.g_engine[0].walk_buffer", "u_extract.g_engine[0].walk_finished",
      "u_extract.g_engine[0].walk_index", "u_extract.g_engine[1].ahead_valid",
      "u_extract.g_engine[1].current_bank", "u_extract.g_engine[1].current_valid",
      "u_extract.g_engine[1].g_bank[0].held", "u_extract.g_engine[1].g_bank[1].held",
      "u_extract.g_engine[1].in_flight", "u_extract.g_engine[1].other_done",
      "u_extract.g_engine[1].queue_count", "u_extract.g_engine[1].queue_read",
      "u_extract.g_engine[1].queue_write", "u_extract.g_engine[1].stale",
      "u_extract.g_engine[1].walk_buffer", "u_extract.g_engine[1].walk_finished",
      "u_extract.g_engine[1].walk_index", "u_extract.index_lanes_valid",
      "u_extract.index_shift_valid", "u_extract.vertex_coarse_valid", "u_extract.vertex_lanes_valid",
      "u_extract.vertex_offset_valid", "u_header.alloc_valid", "u_header.entry_state",
      "u_header.event_duplicate_tag", "u_header.event_malformed", "u_header.event_no_slot",
      "u_header.event_page_overflow", "u_header.hold_valid", "u_header.later_valid",
      "u_header.newest", "u_header.reserve_valid", "u_header.resolve_valid",
      "u_header.segment_valid", "u_header.segment_written", "u_index_delta.cluster_error",
      "u_index_delta.event_index_range", "u_index_delta.index_valid", "u_index_delta.partial_valid",
      "u_index_delta.prefix_valid", "u_page_in.arrival_left", "u_page_in.arrival_open",
      "u_page_in.arrival_page_open", "u_page_in.configured_held", "u_page_in.enable_held",
      "u_page_in.event_framing", "u_page_in.head_full", "u_page_in.input_beat",
      "u_page_in.input_stall", "u_page_in.landed", "u_page_in.next_buffer", "u_page_in.page_open",
      "u_page_in.page_ready", "u_page_in.segment_open", "u_page_in.spare_full", "u_page_in.staged",
      "u_regs.u_ahb.ahb_hreadyout", "u_regs.u_ahb.counter", "u_regs.u_ahb.ctrl_dirty",
      "u_regs.u_ahb.ctrl_enable", "u_regs.u_ahb.ctrl_request", "u_regs.u_ahb.event_waiting",
      "u_regs.u_ahb.irq", "u_regs.u_ahb.irq_enable", "u_regs.u_ahb.irq_status", "u_regs.u_ahb.quiet",
      "u_regs.u_ahb.served", "u_regs.u_ahb.snapshot_request", "u_regs.u_ahb.snapshot_wanted",
      "u_regs.u_core.counter", "u_regs.u_core.ctrl_ack", "u_regs.u_core.ctrl_configured",
      "u_regs.u_core.ctrl_enable", "u_regs.u_core.event_pending", "u_regs.u_core.event_toggles",
      "u_regs.u_core.input_beat_late", "u_regs.u_core.input_stall_late",
      "u_regs.u_core.snapshot_ack", "u_rob.current_beat", "u_rob.current_valid",
      "u_rob.expected_sequence", "u_rob.expected_tag", "u_rob.r0_valid", "u_rob.r1_valid",
      "u_rob.r2_valid", "u_rob.r3_valid", "u_rob.reading_triangles", "u_rob.slot_free",
      "u_rob.tag_busy", "u_rob.u_output.cluster_valid", "u_rob.u_output.count",
      "u_rob.u_output.output_beat", "u_rob.u_output.output_cluster", "u_rob.u_output.output_error",
      "u_rob.u_output.output_page", "u_rob.u_output.output_stall", "u_rob.u_output.port[256]",
      "u_rob.u_output.port[257]", "u_rob.u_output.port[258]", "u_rob.u_output.port[259]",
      "u_rob.u_output.port[260]", "u_rob.u_output.port[261]", "u_rob.u_output.port[262]",
      "u_rob.u_output.port[263]", "u_rob.u_output.port[264]", "u_rob.u_output.port[265]",
      "u_rob.u_output.port[266]", "u_rob.u_output.read_pointer", "u_rob.u_output.shown_valid",
      "u_rob.u_output.skid_valid", "u_rob.u_output.write_pointer", "u_rob.u_packer.held_count",
      "u_rob.u_packer.word_count", "u_rob.u_packer.write_enable", "u_rob.vertex_section_done",
      "u_rob.vertex_write"]
reason = "asserted asynchronously through the synchronizers' clear to registers that reset synchronously; a capture that the assertion disturbs is reset again at the next edge, since the reset lasts at least ten core and four AHB edges, and the release comes from the synchronizer's second stage alone"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
to = ["u_regs.u_ahb.u_core_reset_sync.stage1", "u_regs.u_core.u_ahb_reset_sync.stage1"]
reason = "the first stage of the synchronizer that brings each domain's reset into the other takes the assertion asynchronously by design, and its second stage resolves it"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_dequant.u_clock_gate.u_icg*", "u_extract.u_clock_gate.u_icg*",
      "u_header.u_clock_gate.u_icg*", "u_index_delta.u_clock_gate.u_icg*",
      "u_page_in.u_clock_gate.u_icg*", "u_regs.u_core.u_gate.u_icg*", "u_rob.u_gate.u_icg*"]
reason = "the units' clock gates open while the reset is asserted; the enable is latched while the clock is low, and a disturbed enable passes or holds one edge, at which each register behind the gate either resets or keeps its value, since no enable of a register without reset carries a reset term"

[[crossing]]
scheme = "other"
from = ["rst_ahb_n"]
to = ["u_regs.u_ahb.ahb_hrdata"]
reason = "the read data register has no reset and loads only in the data phase of a read; the fabric drives IDLE while rst_ahb_n is low, so a load that the assertion disturbs is never returned, and the next read loads it again"

[[crossing]]
scheme = "other"
from = ["rst_ahb_n"]
to = ["u_regs.u_ahb.snapshot_clear"]
reason = "the clear flag has no reset and loads only where a snapshot starts with no request out; while a request is out SNAPSHOT_BUSY holds its enable low, and the assertion changes SNAPSHOT_BUSY only at the next edge, while the core reads the flag only at the copy edge of a request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_ahb_reset_sync.stage2"]
reason = "each domain's internal reset seen by the other domain through a gpd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.ctrl_request", "u_regs.u_ahb.snapshot_request", "u_regs.u_core.ctrl_ack",
        "u_regs.u_core.snapshot_ack", "u_regs.u_core.event_toggles", "u_regs.u_ahb.event_last"]
reason = "the control and snapshot handshakes' request and acknowledge levels, the interrupt event toggles and their returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.ctrl_value"]
to = ["u_regs.u_core.ctrl_enable"]
reason = "held stable while the control request is out; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.snapshot_clear"]
to = ["u_regs.u_core.counter"]
reason = "loaded where a snapshot starts and held until the next start, which only follows the acknowledge; the core reads it at the copy edge alone, which the synchronized request selects"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot_counters"]
to = ["u_regs.u_ahb.counter"]
reason = "held from the core's copy until the next request; the AHB side takes it on the synchronized acknowledge"

# Coverage
[[coverage.exclude]]
module = "gpd_reset_sync"
text = ["scan_mode ? rst_in_n : stage2"]
reason = "scan_mode is 1 only in the shift mode, where the tester drives the reset ports; functional simulation holds it at 0, as the interface requires"

[[coverage.exclude]]
module = "gpd_regs_ahb"
text = ["end else if (!pending) begin"]
reason = "the else arm needs HREADY low at the edge after an access, but a served transfer has ahb_hreadyout high, and in its data phase HREADY is this slave's own HREADYOUT"

# Snapshots with clear. The design file's bench may hold twelve runs, so it gives the slot
# of random at seed 2 to one clearing run, which the bench and the gate-level runs take.
# The other clearing runs and random at seed 2 come as an extra bench, which coverage and
# mutants take; make eco-bench runs all of them on the patched RTL.
[[extra_bench]]
top = "honeyeater_gpd_tb"
files = ["build/eco/src/model/gpd_model_pkg.sv", "build/eco/src/tb/honeyeater_gpd_tb.sv"]
plusargs = ["+test=random +seed=2", "+test=clear_intervals +seed=2", "+test=clear_edges", "+test=clear_ignored",
            "+test=clear_reset_core", "+test=clear_reset_ahb"]
