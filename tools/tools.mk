# synthesis, layout, equivalence and simulation commands; the rest of the build names only these variables
SYNTHESIS   = gatesyn tools/synth.tcl
LAYOUT      = laypnr -exit
EQUIVALENCE = tools/equivalence.sh
SIMULATOR   = poppy
PICTURE     = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
BENCH_BUILD = poppy verilate --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps --build-jobs 8
CHECK_SIM   = poppy sim --threads 4 -DFUNCTIONAL --timescale 1ns/1ps --top
# layout hook of the route stage: the routed clock tree evened out by the layout tool's own command, where a level asks for it
export ROUTED_CLOCK_HOOK = tools/routed_clock.tcl
