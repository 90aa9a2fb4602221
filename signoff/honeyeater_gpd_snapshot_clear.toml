# Sign-off configuration of release 1.2: the counter snapshot with clear, a new layout of
# release 1.2's RTL in release 1.1's outline and pins. The limits are the block's, unchanged.
include = ["signoff/honeyeater_gpd.limits.toml", "signoff/honeyeater_gpd.power.toml"]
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

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
reason = "asserted asynchronously through the synchronizers' clear to flops that reset synchronously; a capture that the assertion disturbs is reset again at the next edge, since the reset lasts at least ten core and four AHB edges, and the release comes from the synchronizer's second stage alone"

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
