include = ["signoff/psr_top.limits.toml", "signoff/psr_top.power.toml", "signoff/psr_top.goals.toml"]
design = "design.json"
patience = 4

# Folders of the ECO partitions, whose views and GDS the top reads, and of
# their sign-off runs, which the levels check reads
[vars]
lane = "build/eco/psr_lane"
hash = "build/eco/psr_hash"
lane_signoff = "build/eco/signoff/psr_lane"
hash_signoff = "build/eco/signoff/psr_hash"

# The ECO revision, run from its own folder (make eco-sources), where the
# design files are the patched RTL and bench
[files]
synth = "build/eco/psr_top/results/asap7/psr_top/base/1_2_yosys.v"
odb = "build/eco/psr_top/results/asap7/psr_top/base/6_final.odb"
gds = "build/eco/psr_top/results/asap7/psr_top/base/6_final.gds"

# The ECO starts from the routed base and keeps its macros, grid, clock tree
# and pins. The cells that it removes, the spare inputs' tie cells among
# them, are listed under except. Its repair rounds keep every other base
# cell in place (flow/psr_top/eco_repair.tcl).
[frozen]
start = "build/psr_top/results/asap7/psr_top/base/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
reason = "ECO a adds credits_low to the composer and drives the lanes' spare_in[0] from it; ECO b adds the forced refresh handshake and answers force_changed in CTRL bit 15, and drives the hash partition's spare_in[0] from refresh_pulse"
except = [
    # New registers of ECO a and ECO b, each a new sink of an existing
    # clock leaf of its own clock
    "u_composer.credits_low$_SDFF_PN0_",
    "u_ring_node.force_changed$_SDFF_PN0_",
    "u_ring_node.refresh_request$_SDFFE_PP0P_",
    "u_ring_node.u_refresh_acknowledge_sync.stage1$_DFF_P_",
    "u_ring_node.u_refresh_acknowledge_sync.q$_DFF_P_",
    "u_refresh_request_sync.stage1$_DFF_P_",
    "u_refresh_request_sync.q$_DFF_P_",
    "refresh_acknowledge$_SDFF_PN0_",
    "refresh_pulse$_SDFF_PN0_",
    # Tie cells of the spare inputs that now carry credits_low (lanes) and
    # refresh_pulse (hash partition)
    "u_lane0_7", "u_lane1_11", "u_lane2_15", "u_lane3_19", "u_hash_3",
    # The old read cone of ring_tx_data[15], replaced by one that answers
    # force_changed for CTRL: the cells that ECO b removes from the routed
    # base (FLW-0949), whose names follow the base's synthesis and
    # placement
    "_16215_", "_16216_", "_16217_", "place3851", "wire6678",
]

[[mode]]
name = "func"
sdc = ["constraints/psr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "psr_lane"
lef = "$lane/views/psr_lane.lef"
gds = "$lane/results/asap7/psr_lane/base/6_final.gds"
lib = { SS = "$lane/views/psr_lane_slow.lib", TT = "$lane/views/psr_lane_typical.lib", FF = "$lane/views/psr_lane_fast.lib" }
report = "$lane_signoff/report.json"

[[macro]]
name = "psr_hash"
lef = "$hash/views/psr_hash.lef"
gds = "$hash/results/asap7/psr_hash/base/6_final.gds"
lib = { SS = "$hash/views/psr_hash_slow.lib", TT = "$hash/views/psr_hash_typical.lib", FF = "$hash/views/psr_hash_fast.lib" }
report = "$hash_signoff/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out[20]", "scan_out[21]"]
stage = "layout"
reason = "the top's own chains are stitched after placement, and functional runs hold the test inputs low"

# Scan pins in functional mode carry no data, so they get a token budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# The tester's shift budget, a third of the 10 ns period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Every port is driven by a compositor or transmitter repeater of this size
# and loads about 4 fF of pin and stub.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[fault]]
patch = "tests/faults/decision_bound.patch"
fails = "bench"

[[rebuilt]]
committed = "signoff/psr_top.power.toml"
built = "build/eco/psr_top/results/asap7/psr_top/base/power_sources.toml"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.copy_request", "u_ring_node.depth", "u_ring_node.display_on", "u_status.copy_acknowledge", "u_ring_node.refresh_request", "refresh_acknowledge"]
reason = "two-stage synchronizers (psr_sync) of the status copy handshake, of the forced refresh handshake and of CTRL.display_on and DSI_DEPTH, which changes only while display_on is 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ready_reset.stage1", "u_ready_reset.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2"]
modes = ["func"]
reason = "the ring domain's synchronized reset reaches the core only through the two-stage synchronizer u_ring_ready_sync, which holds display_on off"

[[crossing]]
scheme = "qualified"
from = ["u_status.hold_frames", "u_status.hold_forced", "u_status.hold_x_min", "u_status.hold_x_max", "u_status.hold_y_min", "u_status.hold_y_max", "u_status.hold_changed", "u_status.hold_errors"]
reason = "status snapshot held still while the copy request is high; the ring node loads it only on the synchronized acknowledge"
