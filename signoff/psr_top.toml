include = ["signoff/psr_top.limits.toml", "signoff/psr_top.power.toml", "signoff/psr_top.goals.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/psr_top/results/asap7/psr_top/base/1_2_yosys.v"
odb = "build/psr_top/results/asap7/psr_top/base/6_final.odb"
gds = "build/psr_top/results/asap7/psr_top/base/6_final.gds"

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
lef = "build/psr_lane/views/psr_lane.lef"
gds = "build/psr_lane/results/asap7/psr_lane/base/6_final.gds"
lib = { SS = "build/psr_lane/views/psr_lane_slow.lib", TT = "build/psr_lane/views/psr_lane_typical.lib", FF = "build/psr_lane/views/psr_lane_fast.lib" }

[[macro]]
name = "psr_hash"
lef = "build/psr_hash/views/psr_hash.lef"
gds = "build/psr_hash/results/asap7/psr_hash/base/6_final.gds"
lib = { SS = "build/psr_hash/views/psr_hash_slow.lib", TT = "build/psr_hash/views/psr_hash_typical.lib", FF = "build/psr_hash/views/psr_hash_fast.lib" }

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
built = "build/psr_top/results/asap7/psr_top/base/power_sources.toml"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.copy_request", "u_ring_node.depth", "u_ring_node.display_on", "u_status.copy_acknowledge"]
reason = "two-stage synchronizers (psr_sync) of the status copy handshake and of CTRL.display_on and DSI_DEPTH, which changes only while display_on is 0"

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
