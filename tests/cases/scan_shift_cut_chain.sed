# Cut one scan chain: tie the scan input of the first scan flop in the netlist low
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
