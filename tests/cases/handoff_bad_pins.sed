/^    pin("scan_out\[8\]") {$/,/^    }$/d
/^    pin("m_axis_tready") {$/,/^    }$/s/direction : input;/direction : output;/
