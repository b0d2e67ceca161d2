# one spare of the tracker region removed
/^ *- spare_t00_nand2_0 sg13g2_nand2_1 /d
# one spare moved to x = 1000 um
/^ *- spare_g00_inv_0 sg13g2_inv_1 /s/FIXED ( [0-9]* /FIXED ( 1000000 /
# one spare left free
/^ *- spare_t01_xnor2_0 sg13g2_xnor2_1 /s/+ FIXED /+ PLACED /
# a filler renamed as a spare that the listing lacks
0,/^ *- FILLER_[0-9_]* /s/^\( *- \)FILLER_[0-9_]* /\1spare_g99_inv_0 /
