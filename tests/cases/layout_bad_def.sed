# die wider than the outline, its width led by a 1 (10,000 um more on every level's outline)
s/^DIEAREA ( 0 0 ) ( \([0-9]\)/DIEAREA ( 0 0 ) ( 1\1/
# bank 0 turned to face the south edge
s/^\( *- u_background\.g_bank\\\[0\\\]\.u_bank\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/
# one pixel pin moved to the north edge
/^ *- s_axis_tdata\[0\] + NET/,/PLACED/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 400000 1530540 )/
# one signal wire lifted to TopMetal1
/^ *- s_axis_tdata\[0\] ( PIN/,/;$/s/ROUTED Metal[1-5]/ROUTED TopMetal1/
