include = "signoff/psr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/psr_top/1_synth.v"
odb = "build/psr_top/6_final.odb"
gds = "build/psr_top/6_final.gds"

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
gds = "build/psr_lane/6_final.gds"
lib = { slow = "build/psr_lane/views/psr_lane_slow.lib", fast = "build/psr_lane/views/psr_lane_fast.lib" }

[[macro]]
name = "psr_hash"
lef = "build/psr_hash/views/psr_hash.lef"
gds = "build/psr_hash/6_final.gds"
lib = { slow = "build/psr_hash/views/psr_hash_slow.lib", fast = "build/psr_hash/views/psr_hash_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and functional runs hold the test inputs low"

[[fault]]
patch = "tests/faults/decision_bound.patch"
fails = "bench"
