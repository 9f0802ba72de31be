# Release 1.1 targets of the top, in the workload at 943 ps

# Chip power, with every partition copy
[[goal]]
figure = "power_mw"
max = 70.0

# Own cells of the top, which release 1.0 had at 8.41 mW (run rel-1.0)
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
max = 8.41

[[goal]]
figure = "placed_cells"
max = 14000
