level,parameters,cells,buffers_and_inverters,logic_cells,flops,clock_gates,srams,cell_area_um2,command
psr_lane,default,19194,4507,14686,4609,32,4,2588,make synth-psr_lane
psr_lane,CANDIDATES=1,19194,4507,14686,4609,32,4,2588,make candidates-psr_lane
psr_lane,CANDIDATES=2,27090,6770,20319,6139,32,4,3678,make candidates-psr_lane
psr_lane,CANDIDATES=3,33372,8830,24541,7270,32,4,4528,make candidates-psr_lane
psr_hash,default,15269,2159,13109,2256,4,2,2076,make synth-psr_hash
