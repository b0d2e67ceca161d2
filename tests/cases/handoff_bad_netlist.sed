s/^ input s_axis_tvalid;/ wire s_axis_tvalid;/
0,/^ sg13g2_fill_/{/^ sg13g2_fill_/d}
