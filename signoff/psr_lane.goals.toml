# Release 1.1 targets of the lane partition, in the workload at 943 ps
[[goal]]
figure = "power_mw"
max = 12.0
