include = "signoff/psr_hash.limits.toml"
design = "designs/psr_hash.json"

[files]
synth = "build/psr_hash/results/asap7/psr_hash/base/1_synth.v"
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
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and functional runs hold the test inputs low"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare inputs reserved for late functional changes"
