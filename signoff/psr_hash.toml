include = ["signoff/psr_hash.limits.toml", "signoff/psr_hash.power.toml", "signoff/psr_hash.goals.toml"]
design = "designs/psr_hash.json"

[files]
synth = "build/psr_hash/results/asap7/psr_hash/base/1_2_yosys.v"
odb = "build/psr_hash/results/asap7/psr_hash/base/6_final.odb"
gds = "build/psr_hash/results/asap7/psr_hash/base/6_final.gds"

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
names = ["spare_in"]
reason = "spare inputs reserved for late functional changes"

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
built = "build/psr_hash/results/asap7/psr_hash/base/power_sources.toml"
