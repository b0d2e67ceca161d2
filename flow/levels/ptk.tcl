# level ptk, the released grade at 117.6 MHz: the settings of flow/settings.tcl as they stand, so that its layout
# and its revision rebuild as released
