include = ["signoff/psr_lane.limits.toml", "signoff/psr_lane.power.toml", "signoff/psr_lane.goals.toml"]
design = "designs/psr_lane.json"

# The ECO revision, run from its own folder (make eco-sources), where the
# design files are the patched RTL and bench
[files]
synth = "build/eco/psr_lane/results/asap7/psr_lane/base/1_2_yosys.v"
odb = "build/eco/psr_lane/results/asap7/psr_lane/base/6_final.odb"
gds = "build/eco/psr_lane/results/asap7/psr_lane/base/6_final.gds"

# The ECO starts from the routed base and keeps its macros, power grid,
# clock tree and pins. The lane's spare_in[0] has no tie cell of its own,
# because the top ties the spare inputs, so no tie is removed here.
[frozen]
start = "build/psr_lane/results/asap7/psr_lane/base/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["M6", "V5"]
reason = "ECO a replaces the arbiters' lost-grant count with credits_low, a new register that joins an existing clock leaf, and removes the count's registers and the logic that only they read"
except = [
    # credits_low is a new sink of clknet_leaf_9_clk_regs, in the place of
    # a removed lost-grant register
    "credits_low$_SDFF_PP0_",
    # The lost-grant registers of the four bank arbiters, removed with
    # their clock pins
    "u_banks.g_bank[*].u_arbiter.lost[*]$_SDFFE_PP0P_",
    # Their decode of lost == 2 (half adders) and the inverters of lost[1]
    "_17990_", "_17991_", "_17992_", "_17993_", "_32174_", "_32175_", "_32178_", "_32179_",
    # Their next-state logic, which only the removed registers read
    "_28706_", "_28707_", "_28708_", "_28709_", "_28710_", "_28711_", "_28712_",
    "_28713_", "_28714_", "_28715_", "_28716_", "_28717_", "_28718_", "_28719_",
    "_31023_", "_31024_", "_31025_", "_31026_", "_31027_", "_31028_",
    "_31029_", "_31030_", "_31031_", "_31032_", "_31033_", "_31034_",
    # A delay cell on a scan hop between two removed registers
    "hold4087",
    # Nets that the change never touched, whose M6 wires and V5 vias the
    # detailed router reworked while it routed the change's nets beside
    # them (15 of them are clock nets below the tree's buffers, whose
    # cells, places and sinks stay as they were). The grid's M6 straps and
    # their vias keep their shapes.
    "_00650_", "_01056_", "_01367_", "_01397_", "_02669_", "_02710_", "_08452_", "_12137_",
    "_12148_", "net2793", "net2849", "u_banks.g_bank[3].address[7]",
    "clknet_0_commit_clk_clone2", "clknet_0_decoder_clk_clone1", "clknet_0_decoder_clk_clone4",
    "clknet_0_index_clk_clone13", "clknet_0_index_clk_clone21", "clknet_0_index_clk_clone8",
    "clknet_0_u_codes.g_entry[0].g_block[3].code_clk_clone1",
    "clknet_0_u_codes.g_entry[1].g_block[0].code_clk_clone1",
    "clknet_0_u_codes.g_entry[1].g_block[1].code_clk", "clknet_0_u_codes.g_entry[1].g_block[3].code_clk",
    "clknet_0_u_codes.g_entry[2].g_block[2].code_clk", "clknet_0_u_store.g_row[1].row_clk",
    "clknet_0_u_store.g_row[6].row_clk", "clknet_2_0__leaf_u_store.g_row[2].row_clk",
    "u_codes.g_entry[1].g_block[3].code_clk",
]

[[mode]]
name = "func"
sdc = ["constraints/psr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_lane_shift.sdc"]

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
committed = "signoff/psr_lane.power.toml"
built = "build/eco/psr_lane/results/asap7/psr_lane/base/power_sources.toml"
