include = ["signoff/psr_hash.limits.toml", "signoff/psr_hash.power.toml"]
design = "designs/psr_hash.json"

# The ECO revision, run from its own folder (make eco-sources), where the
# design files are the patched RTL and bench
[files]
synth = "build/eco/psr_hash/results/asap7/psr_hash/base/1_2_yosys.v"
odb = "build/eco/psr_hash/results/asap7/psr_hash/base/6_final.odb"
gds = "build/eco/psr_hash/results/asap7/psr_hash/base/6_final.gds"

# The ECO starts from the routed base and keeps its macros, grid, clock tree
# and pins. The cells that it removes, spare_in[0]'s tie cell among them,
# are listed under except.
[frozen]
start = "build/psr_hash/results/asap7/psr_hash/base/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]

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
