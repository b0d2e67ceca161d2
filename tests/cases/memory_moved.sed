# bank 0 moved east, its x coordinate led by a 1
s/^\( *- u_background\.g_bank\\\[0\\\]\.u_bank\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \)\([0-9]\)/\11\2/
