s/^\( *SIZE \)\([0-9.]*\)/\11\2/
/^  PIN s_axis_tvalid$/,/^  END s_axis_tvalid$/d
s/^    LAYER Metal2 ;$/    LAYER GatPoly ;/
