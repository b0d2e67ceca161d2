run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
placement-no-repair,global placement,-1.32,-628.0,-0.54,,,2062458,full RTL; ideal clocks; no setup repair
placement-repair-pins-kept,global placement,-0.52,-0.65,-0.54,,,2058601,repair_timing -skip_pin_swap
placement-repair,global placement,0.94,0.00,-0.54,,,2056054,repair_timing; equivalence proved
