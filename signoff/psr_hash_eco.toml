include = ["signoff/psr_hash.limits.toml", "signoff/psr_hash.power.toml", "signoff/psr_hash.goals.toml"]
design = "designs/psr_hash.json"

# The ECO revision, run from its own folder (make eco-sources), where the
# design files are the patched RTL and bench
# The reference of the equivalence check is the base synthesis with the
# refresh and force request registers' cones from the synthesis of the
# patched RTL. Against the plain synthesis of the patched RTL, whose CRC
# engines ABC maps to other XOR trees, 128 CRC registers stay undecided.
[files]
synth = "build/eco/psr_hash/results/asap7/psr_hash/base/eco_reference.v"
odb = "build/eco/psr_hash/results/asap7/psr_hash/base/6_final.odb"
gds = "build/eco/psr_hash/results/asap7/psr_hash/base/6_final.gds"

# The ECO starts from the routed base and keeps its macros, power grid,
# clock tree and pins. The partition's spare_in[0] has no tie cell of its
# own, because the top ties the spare inputs, so no tie is removed here.
[frozen]
start = "build/psr_hash/results/asap7/psr_hash/base/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["M6", "V5"]
reason = "ECO b adds the refresh register, which joins an existing clock leaf, and sets the frame's force request from it through spare gates"
except = [
    # refresh is a new sink of an existing clock leaf
    "refresh$_SDFF_PP0_",
    # Nets that the change never touched, whose M6 wires and V5 vias
    # between (22, 135) and (45, 160) um the detailed router reworked while
    # it routed the change's nets: branches of the streams' input and slot
    # clocks behind their clock gates, below the tree's buffers, whose
    # cells, places and sinks stay as they were. The grid's M6 straps and
    # their vias keep their shapes.
    "clknet_0_gen_stream[0].u_stream.u_input.main_clk_clone1",
    "clknet_0_gen_stream[2].u_stream.u_input.main_clk",
    "clknet_0_gen_stream[2].u_stream.u_input.main_clk_clone1",
    "clknet_0_gen_stream[2].u_stream.u_input.main_clk_clone2",
    "clknet_0_gen_stream[3].u_stream.u_input.skid_clk_clone2",
    "clknet_0_u_store.gen_stream[3].pending_clk",
    "u_store.gen_stream[3].slot_clk",
]

[[mode]]
name = "func"
sdc = ["constraints/psr_hash_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_hash_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and functional runs hold the test inputs low"

[[allow]]
what = "unread_input"
names = ["spare_in[1]", "spare_in[2]", "spare_in[3]"]
reason = "spare inputs reserved for late functional changes; the ECO revision reads spare_in[0]"

# Partition port budgets: every port is registered next to its pin on both
# sides, so 500 ps covers the top register's clock-to-output and up to about
# 400 um of buffered top wire, and the partition keeps the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[rebuilt]]
committed = "signoff/psr_hash.power.toml"
built = "build/eco/psr_hash/results/asap7/psr_hash/base/power_sources.toml"
