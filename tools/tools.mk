# synthesis, layout, equivalence and simulation commands; the rest of the build names only these variables
SYNTHESIS   = gatesyn tools/synth.tcl
LAYOUT      = laypnr -exit
EQUIVALENCE = tools/equivalence.sh
SIMULATOR   = poppy
PICTURE     = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
