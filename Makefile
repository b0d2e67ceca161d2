include tools/tools.mk

PDK_ROOT   ?= /opt/pdk
comma      := ,
PYTHON_EXE ?= python3

# the level: ptk, the released grade at 117.6 MHz, ptk_133, the 133.3 MHz grade, or ptk_compact, the released grade's
# compact derivative (make LEVEL=ptk_133 ...); each has its configuration signoff/LEVEL.toml, its core period in
# constraints/period_LEVEL.sdc, its flow settings in flow/levels/LEVEL.tcl, and its wall-margin revision LEVEL_eco
LEVELS     := ptk ptk_133 ptk_compact
# the levels whose revision is made by metal and via masks alone on the base's spares
METAL_LEVELS := ptk ptk_compact
LEVEL      ?= ptk
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif
export LEVEL
BUILD      ?= build/$(LEVEL)
ECO        ?= $(if $(filter ptk,$(LEVEL)),build/eco,build/eco_$(LEVEL:ptk_%=%))
CONFIG     := signoff/$(LEVEL).toml
ECO_CONFIG := signoff/$(LEVEL)_eco.toml
LEVEL_SDC  := constraints/$(LEVEL)_func.sdc
RTL_FILES  := $(sort $(wildcard rtl/*.sv))
# the shared constraints and the level's own; another level's files are no input of this one
OTHER_LEVELS_FILES := $(foreach level,$(filter-out $(LEVEL),$(LEVELS)),constraints/period_$(level).sdc flow/levels/$(level).tcl \
                      $(foreach mode,func shift flow,constraints/$(level)_$(mode).sdc))
SDC_FILES  := $(filter-out $(OTHER_LEVELS_FILES),$(wildcard constraints/*.sdc))
FLOW_FILES := flow/settings.tcl flow/load.tcl flow/rc.tcl flow/levels/$(LEVEL).tcl

export BUILD_DIR = $(BUILD)
# own checks of the released grade in build/checks, of another grade in its build folder
CHECKS ?= $(if $(filter ptk,$(LEVEL)),build/checks,$(BUILD)/checks)

.PHONY: all synth floorplan place cts groute route gds handoff handoff-check handoff-check-failures signoff signoff-timing cells flow-ci check-flow check-floorplan check-layout check-layout-failures scan-shift-routed equivalence early eco-early picture clean-flow FORCE
all: gds

# stamps change only when the content of a stage's inputs changes
$(BUILD)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
$(BUILD)/floorplan.stamp: FORCE
	@scripts/stamp.sh $@ $(FLOW_FILES) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_released.tcl flow/pins_derived.tcl flow/parts.tcl flow/scan_swap.tcl flow/pdn.tcl scripts/outline.py scripts/netlist_area.py
# the spare stage of a level with a metal-only revision also reads the loop nets found on the netlists
LOOP_NETS  := $(if $(filter $(METAL_LEVELS),$(LEVEL)),$(BUILD)/loop_nets.tcl)
# a level that shares the middle band out among parts reads each unit's cell area (make cells)
LEVEL_PARTS := $(if $(shell grep -l '^set floorplan_parts {[a-z]' flow/levels/$(LEVEL).tcl),$(BUILD)/cells_by_unit.txt)
$(BUILD)/place.stamp: FORCE $(LOOP_NETS)
	@scripts/stamp.sh $@ $(FLOW_FILES) $(SDC_FILES) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/buffer_tree.tcl flow/loop.tcl $(LOOP_NETS)
$(BUILD)/cts.stamp: FORCE
	@scripts/stamp.sh $@ $(FLOW_FILES) $(SDC_FILES) flow/cts.tcl flow/loop.tcl
$(BUILD)/groute.stamp: FORCE
	@scripts/stamp.sh $@ $(FLOW_FILES) $(SDC_FILES) flow/groute.tcl flow/loop.tcl
$(BUILD)/route.stamp: FORCE
	@scripts/stamp.sh $@ $(FLOW_FILES) $(SDC_FILES) flow/route.tcl flow/leaf_delay.tcl flow/loop.tcl $(ROUTED_CLOCK_HOOK)

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTHESIS) $(BUILD) $(LEVEL_SDC) $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)

cells: $(BUILD)/cells_by_unit.txt
$(BUILD)/cells_by_unit.txt: $(BUILD)/synth.stamp scripts/cells_by_unit.py
	mkdir -p $(BUILD)/by_unit
	SYNTH_BY_UNIT=1 $(SYNTHESIS) $(BUILD)/by_unit $(LEVEL_SDC) $(RTL_FILES) > $(BUILD)/by_unit/synth.log 2>&1
	python3 scripts/cells_by_unit.py $(BUILD)/by_unit/synth_by_unit.v --output $@

# floorplan, power grid and scan flops
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/outline.tcl: $(BUILD)/synth.v scripts/outline.py scripts/netlist_area.py flow/settings.tcl flow/levels/$(LEVEL).tcl
	python3 scripts/outline.py $< $@ --settings flow/settings.tcl --settings flow/levels/$(LEVEL).tcl
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/outline.tcl $(BUILD)/floorplan.stamp $(LEVEL_PARTS)
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)

# global placement, scan chains, timing-driven placement
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/floorplan.odb $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)

# clock trees, then timing repair on the propagated clocks
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/cts.stamp
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)

# global route and antenna diodes
groute: $(BUILD)/groute.odb
$(BUILD)/groute.odb: $(BUILD)/cts.odb $(BUILD)/groute.stamp
	$(LAYOUT) flow/groute.tcl > $(BUILD)/groute.log 2>&1 || (tail -20 $(BUILD)/groute.log; exit 1)

# detailed route, fill, final netlist
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/groute.odb $(BUILD)/route.stamp
	$(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)

# layout with the kit's cell and memory views
gds: $(BUILD)/ptk.gds
$(BUILD)/ptk.gds: $(BUILD)/route.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(BUILD)/route.def $@

include handoff.mk

# timing of the routed layout as sign-off judges it
signoff-timing: $(BUILD)/ptk.gds
	signoff run $(CONFIG) --only slack,electrical,clocks -j 8 --out build/signoff-timing/$(LEVEL)

# worst slack of each path class, setup at the slow corner and hold at the fast one, on a sign-off run's layout and
# parasitics (CLASSES_RUN, the whole run of the level by default) timed with the level's functional constraints
CLASSES_RUN ?= build/signoff/$(LEVEL)
CLASSES_OUT ?= $(CLASSES_RUN)/path_classes
.PHONY: path-classes
path-classes:
	@test -f $(CLASSES_RUN)/layout/final.odb || (echo "FAIL path-classes: no sign-off layout in $(CLASSES_RUN)"; exit 1)
	mkdir -p $(CLASSES_OUT)
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CLASSES_RUN=$(CLASSES_RUN) CLASSES_SDC=$(LEVEL_SDC) CLASSES_CORNER=$$corner CLASSES_OUT=$(CLASSES_OUT)/$$corner.txt \
	    $(EXTRACTION) flow/path_classes.tcl > $(CLASSES_OUT)/$$corner.log 2>&1 || { tail -5 $(CLASSES_OUT)/$$corner.log; exit 1; }; \
	done
	awk '$$2 == "max"' $(CLASSES_OUT)/slow_1p08V_125C.txt
	awk '$$2 == "min"' $(CLASSES_OUT)/fast_1p32V_m40C.txt

# the whole sign-off from a clean checkout: the checks of the RTL, which every level shares, beside each level's chain, each in a
# make of its own with its log in build/signoff/rtl.log and build/signoff/LEVEL.log: the layout, the project's own checks on it,
# then the sign-off command on it beside the wall-margin revision with its checks and sign-off, and last the hand-off views of
# both with their checks; after both chains the base's abstract is compared with release 1.2's, and the grade's with the base's
# make signoff records its figures in runs/signoff.csv; make release judges them against it and stops at the first failure;
# the compact derivative has an abstract of its own, which make handoff reads back and which is compared with no other
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS  ?= 8
.PHONY: level-signoff rtl-checks layout-checks level-design signoff-rtl-checks
signoff:
	$(MAKE) prerequisites
	$(MAKE) -j $(words rtl $(LEVELS)) signoff-rtl-checks $(LEVELS:%=signoff-chain-%)
	$(MAKE) LEVEL=ptk handoff-grade
	$(MAKE) LEVEL=ptk_133 handoff-grade

# the checks of the RTL beside the chains, which build and check the layouts in folders of their own
signoff-rtl-checks:
	@mkdir -p build/signoff
	@echo "RTL checks: make rtl-checks, log in build/signoff/rtl.log"
	$(MAKE) --no-print-directory rtl-checks > build/signoff/rtl.log 2>&1 || \
	  (tail -40 build/signoff/rtl.log; echo "FAIL RTL checks: see build/signoff/rtl.log"; exit 1)
	@echo "RTL checks passed"

signoff-chain-%:
	@mkdir -p build/signoff
	@echo "level $*: make LEVEL=$* level-signoff, log in build/signoff/$*.log"
	$(MAKE) -j1 --no-print-directory LEVEL=$* level-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > build/signoff/$*.log 2>&1 || \
	  (tail -40 build/signoff/$*.log; echo "FAIL level $*: see build/signoff/$*.log"; exit 1)
	@grep "^SIGNOFF" build/signoff/$*.log

level-signoff: level-design
	$(MAKE) gds
	$(MAKE) layout-checks
	$(MAKE) -j 2 --no-print-directory signoff-base signoff-revision
	$(MAKE) handoff

# the base's sign-off runs beside the revision's layout, own checks and sign-off, which read the base's routed layout and
# none of its sign-off; the design rule decks, one thread each, set the length of a sign-off run, so the two side by side
# take about as long as one; each run's lines are printed when it ends
# a sign-off run takes about 13 GB: at most SIGNOFF_SLOTS of them stand at once over all chains, each waiting for a free
# slot (scripts/signoff_slot.py), and each run's peak memory is written beside its log in build/signoff/NAME.memory.txt
SIGNOFF_SLOTS ?= 3
SIGNOFF_SLOT   = python3 scripts/signoff_slot.py --slots $(SIGNOFF_SLOTS) --lock-dir build/signoff/slots
.PHONY: signoff-base signoff-revision
signoff-base:
	@mkdir -p build/signoff
	$(SIGNOFF_SLOT) --label $(LEVEL) --memory build/signoff/$(LEVEL).memory.txt --log build/signoff/$(LEVEL).run.log -- \
	  signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL) $(SIGNOFF_FLAGS); \
	  status=$$?; cat build/signoff/$(LEVEL).run.log build/signoff/$(LEVEL).memory.txt; exit $$status
signoff-revision:
	@mkdir -p build/signoff
	$(MAKE) eco-gds
	$(MAKE) eco-own-checks
	$(SIGNOFF_SLOT) --label $(LEVEL)_eco --memory build/signoff/$(LEVEL)_eco.memory.txt --log build/signoff/$(LEVEL)_eco.run.log -- \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL)_eco $(SIGNOFF_FLAGS); \
	  status=$$?; cat build/signoff/$(LEVEL)_eco.run.log build/signoff/$(LEVEL)_eco.memory.txt; exit $$status

# the level's design description: the released grade's is design.json, and another grade's is written from it with the
# level's core period (constraints/period_LEVEL.sdc), which the bench and the power run apply
LEVEL_DESIGN := $(if $(filter ptk,$(LEVEL)),design.json,$(BUILD)/design.json)
level-design: $(LEVEL_DESIGN)
$(BUILD)/design.json: design.json constraints/period_$(LEVEL).sdc scripts/level_design.py
	mkdir -p $(BUILD)
	python3 scripts/level_design.py design.json constraints/period_$(LEVEL).sdc $@

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# programs, Python packages, kit and history, checked before the first stage; the check must fail with nothing on PATH
.PHONY: prerequisites
prerequisites:
	@mkdir -p $(BUILD)
	@sh tools/required.sh --history
	@! PATH=/nonexistent /bin/sh tools/required.sh --history > $(BUILD)/prerequisites_empty_path.log 2>&1 || \
	  (echo "FAIL prerequisites: the check passed with an empty PATH"; exit 1)

# the project's own checks: those of the RTL, which every level shares (model, trace and its history, the proofs for the
# surviving mutants of the bridge and the background unit), and those of the level's layout (placed flow and equivalence,
# floorplan and routed layout, scan shift, four states)
own-checks: rtl-checks layout-checks

rtl-checks:
	$(MAKE) model-test
	$(MAKE) trace-check
	$(MAKE) trace-history
	$(MAKE) survivor-proof

layout-checks:
	$(MAKE) check-flow
	$(MAKE) check-floorplan
	$(MAKE) equivalence
	$(MAKE) check-layout
	$(if $(METAL_ONLY),$(MAKE) spare-trial)
	$(MAKE) scan-shift
	$(MAKE) scan-shift-routed
	$(MAKE) xcheck

# the same on the wall-margin revision: trace at margin 0, routed layout against the base, scan shift with its new flops, four states
eco-own-checks:
	$(MAKE) eco-trace-check
	$(MAKE) eco-check-layout
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO)/route.v STITCH_LOG=$(ECO)/patch/report.txt CHECKS=$(ECO)/checks
	$(MAKE) --no-print-directory xcheck CHECK_RTL="$(sort $(wildcard $(ECO)/src/rtl/*.sv))" CHECKS=$(ECO)/checks

# checks of the placed design
# failing items pass only where tb/pending lists their key
check-flow: $(BUILD)/place.odb
	$(LAYOUT) flow/checks.tcl > $(BUILD)/checks.log 2>&1 || (tail -30 $(BUILD)/checks.log; exit 1)
	python3 scripts/check_items.py $(BUILD)/checks.log --expect 10
	python3 scripts/check_log.py $(BUILD)/floorplan.log $(BUILD)/place.log $(BUILD)/checks.log

# the floorplan check reads the flow settings with the level's own last, holds the level to its own figures and its die
# to the level's locked goal
FLOORPLAN_LEVEL    = --settings flow/levels/$(LEVEL).tcl --level $(LEVEL) --limits signoff/$(LEVEL).limits.toml
FLOORPLAN_SETTINGS = --settings flow/settings.tcl $(FLOORPLAN_LEVEL)

# the check must also be seen to fail on settings that break the plan, and on a die over the level's goal
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def $(FLOORPLAN_SETTINGS) --outline $(BUILD)/outline.tcl
	! python3 scripts/check_floorplan.py --def $(BUILD)/place.def --settings tests/cases/floorplan_bad_settings.tcl $(FLOORPLAN_LEVEL) --outline $(BUILD)/outline.tcl > $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL setting_macro_halo" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL setting_core_chains" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL setting_max_chain_length" $(BUILD)/check_floorplan_bad.log
	python3 tests/cases/scan_chains_def.py --lengths 1351,1350,1350,1350,1350,1350,1350,1350,88 > $(BUILD)/scan_long.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/scan_long.def $(FLOORPLAN_SETTINGS) --outline $(BUILD)/outline.tcl --pending /dev/null > $(BUILD)/scan_long.log
	grep -q "^FAIL scan_chain_length: 1,351 flops" $(BUILD)/scan_long.log
	grep -q "^PASS scan_chain_balance" $(BUILD)/scan_long.log
	python3 tests/cases/scan_chains_def.py --lengths 1300,1302,1301,1301,1301,1301,1301,1301,88 > $(BUILD)/scan_uneven.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/scan_uneven.def $(FLOORPLAN_SETTINGS) --outline $(BUILD)/outline.tcl --pending /dev/null > $(BUILD)/scan_uneven.log
	grep -q "^FAIL scan_chain_balance: core chains of 1300 to 1302 flops" $(BUILD)/scan_uneven.log
	grep -q "^PASS scan_chain_length" $(BUILD)/scan_uneven.log
	rm $(BUILD)/scan_long.def $(BUILD)/scan_uneven.def
	python3 tests/cases/die_over_goal.py $(BUILD)/place.def $(BUILD)/place_over_goal.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/place_over_goal.def $(FLOORPLAN_SETTINGS) --outline $(BUILD)/outline.tcl --pending /dev/null > $(BUILD)/check_floorplan_goal.log
	grep "^FAIL outline_goal" $(BUILD)/check_floorplan_goal.log
	rm $(BUILD)/place_over_goal.def
	@echo "floorplan check seen to fail on tests/cases/floorplan_bad_settings.tcl, a core chain of 1,351 flops, core chains two flops apart and a die over the goal"

# checks of the routed layout as it stands in the build folder: floorplan and pins, clock tree, cell count
LAYOUT_CHECKS ?= $(BUILD)/layout_checks
# a level whose memories are clocked ahead on purpose has one more clock item, their lead over the registers
MEMORY_LEAD   := $(if $(filter ptk ptk_compact,$(LEVEL)),,yes)
CLOCK_ITEMS   := $(if $(MEMORY_LEAD),5,4)
check-layout: check-layout-failures
	status=0; \
	python3 scripts/check_floorplan.py --def $(BUILD)/route.def $(FLOORPLAN_SETTINGS) --outline $(BUILD)/outline.tcl || status=1; \
	$(LAYOUT) flow/layout_checks.tcl > $(LAYOUT_CHECKS)/clocks.log 2>&1 || { tail -20 $(LAYOUT_CHECKS)/clocks.log; status=1; }; \
	grep "^clock:" $(LAYOUT_CHECKS)/clocks.log; \
	python3 scripts/check_items.py $(LAYOUT_CHECKS)/clocks.log --expect $(CLOCK_ITEMS) || status=1; \
	python3 scripts/cell_count.py $(BUILD)/synth.v --settings flow/settings.tcl || status=1; \
	exit $$status

# each part must be seen to fail: a DEF with a wider die, a turned memory, a moved pin and a wire on TopMetal1,
# a layout with delay cells in front of one leaf of each clock, and a netlist of three cells
check-layout-failures:
	@test -f $(BUILD)/route.def -a -f $(BUILD)/route.odb -a -f $(BUILD)/synth.v -a -f $(BUILD)/outline.tcl || \
	  (echo "FAIL check-layout: no routed layout in $(BUILD)"; exit 1)
	mkdir -p $(LAYOUT_CHECKS)
	sed -f tests/cases/layout_bad_def.sed $(BUILD)/route.def > $(LAYOUT_CHECKS)/route_bad.def
	! python3 scripts/check_floorplan.py --def $(LAYOUT_CHECKS)/route_bad.def $(FLOORPLAN_SETTINGS) --outline $(BUILD)/outline.tcl > $(LAYOUT_CHECKS)/floorplan_bad.log
	for key in outline_die outline_frozen memory_rows pin_sides routing_layers; do grep -q "^FAIL $$key" $(LAYOUT_CHECKS)/floorplan_bad.log || exit 1; done
	rm $(LAYOUT_CHECKS)/route_bad.def
	LAYOUT_EDIT=tests/cases/layout_late_leaf.tcl $(LAYOUT) flow/layout_checks.tcl > $(LAYOUT_CHECKS)/clocks_late.log 2>&1 || (tail -20 $(LAYOUT_CHECKS)/clocks_late.log; exit 1)
	! python3 scripts/check_items.py $(LAYOUT_CHECKS)/clocks_late.log --expect $(CLOCK_ITEMS) > $(LAYOUT_CHECKS)/clocks_late_items.log
	for key in clock_skew_clk_core clock_insertion_clk_core clock_skew_clk_fabric clock_insertion_clk_fabric; do grep -q "^FAIL $$key" $(LAYOUT_CHECKS)/clocks_late_items.log || exit 1; done
	$(if $(MEMORY_LEAD),LAYOUT_EDIT=tests/cases/layout_late_memory.tcl $(LAYOUT) flow/layout_checks.tcl > $(LAYOUT_CHECKS)/clocks_late_memory.log 2>&1 || (tail -20 $(LAYOUT_CHECKS)/clocks_late_memory.log; exit 1))
	$(if $(MEMORY_LEAD),! python3 scripts/check_items.py $(LAYOUT_CHECKS)/clocks_late_memory.log --expect $(CLOCK_ITEMS) > $(LAYOUT_CHECKS)/clocks_late_memory_items.log)
	$(if $(MEMORY_LEAD),grep -q "^FAIL memory_clock_lead_clk_core" $(LAYOUT_CHECKS)/clocks_late_memory_items.log)
	! python3 scripts/cell_count.py tests/cases/cell_count_small.v --settings flow/settings.tcl --pending /dev/null > $(LAYOUT_CHECKS)/cell_count_small.log
	grep -q "^FAIL cell_count: 3 cells" $(LAYOUT_CHECKS)/cell_count_small.log
	@echo "layout checks seen to fail on tests/cases/layout_bad_def.sed, layout_late_leaf.tcl$(if $(MEMORY_LEAD),$(comma) layout_late_memory.tcl) and cell_count_small.v"

# the revision's routed layout: floorplan, pins and chains as the base's, memories where the base has them, clock tree, cell count
# the memory comparison must be seen to fail on a moved memory
ECO_CHECKS ?= $(ECO)/layout_checks
.PHONY: own-checks eco-own-checks eco-check-layout release
eco-check-layout:
	@test -f $(ECO)/route.def -a -f $(ECO)/route.odb -a -f $(ECO)/synth.v -a -f $(BUILD)/route.def -a -f $(BUILD)/outline.tcl || \
	  (echo "FAIL eco-check-layout: no routed revision in $(ECO) or base in $(BUILD)"; exit 1)
	mkdir -p $(ECO_CHECKS)
	sed -f tests/cases/memory_moved.sed $(ECO)/route.def > $(ECO_CHECKS)/route_moved.def
	! python3 scripts/check_floorplan.py --def $(ECO_CHECKS)/route_moved.def $(FLOORPLAN_SETTINGS) --outline $(BUILD)/outline.tcl \
	  --base $(BUILD)/route.def > $(ECO_CHECKS)/memory_moved.log
	grep -q "^FAIL memory_frozen: u_background.g_bank\[0\].u_bank.u_macro at" $(ECO_CHECKS)/memory_moved.log
	rm $(ECO_CHECKS)/route_moved.def
	@echo "memory comparison seen to fail on tests/cases/memory_moved.sed"
	status=0; \
	python3 scripts/check_floorplan.py --def $(ECO)/route.def $(FLOORPLAN_SETTINGS) --outline $(BUILD)/outline.tcl --base $(BUILD)/route.def || status=1; \
	BUILD_DIR=$(ECO) $(LAYOUT) flow/layout_checks.tcl > $(ECO_CHECKS)/clocks.log 2>&1 || { tail -20 $(ECO_CHECKS)/clocks.log; status=1; }; \
	grep "^clock:" $(ECO_CHECKS)/clocks.log; \
	python3 scripts/check_items.py $(ECO_CHECKS)/clocks.log --expect $(CLOCK_ITEMS) || status=1; \
	python3 scripts/cell_count.py $(ECO)/synth.v --settings flow/settings.tcl || status=1; \
	exit $$status

# spares of a level whose flow settings list them (spare_masters): the count of the routed layout against the listing
# and the ceiling with the layout's checks, and the revision's size and reserve with the revision's checks
LEVEL_SPARES     := $(shell grep -l '^set spare_masters' flow/levels/$(LEVEL).tcl)
SPARE_CHECKS     ?= $(BUILD)/spare_checks
ECO_SPARE_CHECKS ?= $(ECO)/spare_checks
SPARE_SETTINGS   := flow/levels/$(LEVEL).tcl
.PHONY: spare-count eco-spare-check picture-spares
ifneq ($(LEVEL_SPARES),)
layout-checks: spare-count
eco-own-checks: eco-spare-check
endif

# the count must be seen to fail on a DEF with a spare removed, one moved, one free and an unlisted one, under a ceiling of 1000
spare-count:
	@test -f $(BUILD)/route.def -a -f $(BUILD)/spares.tsv -a -f $(BUILD)/synth.v || \
	  (echo "FAIL spare-count: no routed layout with its spare listing in $(BUILD)"; exit 1)
	mkdir -p $(SPARE_CHECKS)
	sed -f tests/cases/spares_bad_def.sed $(BUILD)/route.def > $(SPARE_CHECKS)/route_bad.def
	sed 's/^set spare_max_cells .*/set spare_max_cells 1000/' $(SPARE_SETTINGS) > $(SPARE_CHECKS)/low_ceiling.tcl
	! python3 scripts/spare_count.py --def $(SPARE_CHECKS)/route_bad.def --spares $(BUILD)/spares.tsv --netlist $(BUILD)/synth.v \
	  --settings $(SPARE_CHECKS)/low_ceiling.tcl --pending /dev/null > $(SPARE_CHECKS)/count_bad.log
	for key in spare_missing spare_moved spare_fixed spare_unlisted spare_total; do \
	  grep -q "^FAIL $$key" $(SPARE_CHECKS)/count_bad.log || { echo "FAIL spare-count: $$key not seen to fail"; exit 1; }; done
	rm $(SPARE_CHECKS)/route_bad.def
	@echo "spare count seen to fail on tests/cases/spares_bad_def.sed under a ceiling of 1000"
	python3 scripts/spare_count.py --def $(BUILD)/route.def --spares $(BUILD)/spares.tsv --netlist $(BUILD)/synth.v --settings $(SPARE_SETTINGS)

# the revision against the base; seen to fail on a revision that takes 60 % of the tracker region's NAND2 spares and on
# one of 30 spares and 280 rewired cells
ECO_SPARE_ARGS = --base $(BUILD)/route.def --spares $(BUILD)/spares.tsv
eco-spare-check:
	@test -f $(ECO)/route.def -a -f $(BUILD)/route.def -a -f $(BUILD)/spares.tsv || \
	  (echo "FAIL eco-spare-check: no routed revision in $(ECO) or base with its spare listing in $(BUILD)"; exit 1)
	mkdir -p $(ECO_SPARE_CHECKS)
	python3 tests/cases/spare_revision_def.py $(ECO_SPARE_ARGS) --use nand2:tracker:60% --rewire 10 --output $(ECO_SPARE_CHECKS)/tracker_nand2.def
	! python3 scripts/eco_spares_check.py $(ECO_SPARE_ARGS) --revision $(ECO_SPARE_CHECKS)/tracker_nand2.def --settings $(SPARE_SETTINGS) \
	  --pending /dev/null > $(ECO_SPARE_CHECKS)/tracker_nand2.log
	grep -q "^FAIL eco_reserve_tracker_nand2:" $(ECO_SPARE_CHECKS)/tracker_nand2.log
	grep -q "^PASS eco_reserve_nand2:" $(ECO_SPARE_CHECKS)/tracker_nand2.log
	python3 tests/cases/spare_revision_def.py $(ECO_SPARE_ARGS) --use inv:other:20 --use nand2:other:10 --rewire 280 --output $(ECO_SPARE_CHECKS)/large.def
	! python3 scripts/eco_spares_check.py $(ECO_SPARE_ARGS) --revision $(ECO_SPARE_CHECKS)/large.def --settings $(SPARE_SETTINGS) \
	  --pending /dev/null > $(ECO_SPARE_CHECKS)/large.log
	grep -q "^FAIL eco_change_size: 30 spares used and 280 other cells rewired" $(ECO_SPARE_CHECKS)/large.log
	rm $(ECO_SPARE_CHECKS)/tracker_nand2.def $(ECO_SPARE_CHECKS)/large.def
	@echo "revision spare check seen to fail on 60 % of the tracker region's NAND2 spares used and on 310 cells changed"
	python3 scripts/eco_spares_check.py $(ECO_SPARE_ARGS) --revision $(ECO)/route.def --settings $(SPARE_SETTINGS)

# the base with its spare groups marked, from the placed DEF
picture-spares: $(BUILD)/place.odb scripts/picture_spares.py
	python3 scripts/picture_spares.py --def $(BUILD)/place.def --spares $(BUILD)/spares.tsv --output runs/spares.png

# scan shift through every chain of the routed netlist, against the chains that placement stitched
scan-shift-routed:
	@test -f $(BUILD)/route.v || (echo "FAIL scan-shift-routed: no routed netlist in $(BUILD)"; exit 1)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(BUILD)/route.v STITCH_LOG=$(BUILD)/place.log

equivalence: $(BUILD)/place.odb
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/place.v $(BUILD)/stages $(RTL_FILES)

# early sign-off of the level on its placed layout, and of its revision, which CI does not place, on the synthesized netlist;
# SIGNOFF PARTIAL is the best verdict of an early run, and any other fails the target
EARLY_OUT := build/signoff-early
define early-run
	@mkdir -p $(EARLY_OUT)
	signoff run $(1) --early $(2) -j $(SIGNOFF_JOBS) --out $(EARLY_OUT)/$(3) > $(EARLY_OUT)/$(3).log 2>&1 || (cat $(EARLY_OUT)/$(3).log; exit 1)
	@cat $(EARLY_OUT)/$(3).log
	@grep -q "^SIGNOFF PARTIAL $(3) " $(EARLY_OUT)/$(3).log || (echo "FAIL early $(3): the verdict is not SIGNOFF PARTIAL"; exit 1)
endef

early: $(BUILD)/place.odb $(LEVEL_DESIGN)
	$(call early-run,$(CONFIG),$(BUILD)/place.def,$(LEVEL))

eco-early: eco-synth
	$(call early-run,$(ECO_CONFIG),$(ECO)/synth.v,$(LEVEL)_eco)

flow-ci: check-flow check-floorplan equivalence

# pictures of the level: runs/placed.png and runs/routed.png for the released grade, runs/LEVEL_placed.png and so on for another
PICTURE_PREFIX := $(if $(filter ptk,$(LEVEL)),runs/,runs/$(LEVEL)_)
picture: $(PICTURE_PREFIX)placed.png $(PICTURE_PREFIX)routed.png
$(PICTURE_PREFIX)placed.png: $(BUILD)/place.odb flow/picture.tcl
	PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl
$(PICTURE_PREFIX)routed.png: $(BUILD)/route.odb flow/picture.tcl
	PICTURE_STAGE=route PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl

clean-flow:
	rm -rf $(BUILD)

include tests/simulation_checks.mk
include scripts/loop.mk

# testbench on the RTL, with the kit's memory models and the project's clock-gate model
SIM          ?= build/sim
SRAM_MODELS  := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_FILES  := tb/models/sg13g2_slgcp_1.sv $(RTL_FILES) tb/ptk_tb.sv
TRACE        := tests/cases/workload/trace.txt

.PHONY: bench model-test trace-check trace-update trace-history test signoff-function signoff-eco-function
$(SIM)/obj/Vptk_tb: $(BENCH_FILES)
	mkdir -p $(SIM)
	$(BENCH_BUILD) --top-module ptk_tb -Mdir $(SIM)/obj -o Vptk_tb $(SRAM_MODELS) $(BENCH_FILES) > $(SIM)/build.log 2>&1 || (tail -20 $(SIM)/build.log; exit 1)

# the history run must be seen to fail when its sweep offsets stop short of the pair of reads,
# and each of its ordering checks when every pair is judged against swapped records
HISTORY_CHECKS = "first read missed a sweep" "new word from a first read answered" "new high word with the old low word" \
                 "low-word read missed the sweep" "new low word from a read answered"
bench: $(SIM)/obj/Vptk_tb
	python3 scripts/bench_runs.py $< $(SIM)/runs --jobs 4
	! $< +test=history +history_last_offset=20 +period_ns=8.5 > $(SIM)/history_short.log 2>&1
	grep -q "^BENCH FAIL history: low word first: [0-9]* sweep offsets from -2 to [0-9]* not reached" $(SIM)/history_short.log
	@echo "history offsets seen to fail when cut at 20: $$(grep -m1 '^BENCH FAIL' $(SIM)/history_short.log)"
	$< +test=history +history_swap +verilator+error+limit+1000 +period_ns=8.5 > $(SIM)/history_swap.log 2>&1 || true
	for text in $(HISTORY_CHECKS); do grep -q "^BENCH FAIL history: history slot .*$$text" $(SIM)/history_swap.log || \
	  { echo "FAIL history check not seen to fail: $$text"; exit 1; }; done
	@echo "history checks seen to fail with old and new records swapped: $$(grep -c '^BENCH FAIL history: history slot' $(SIM)/history_swap.log) failures"

model-test:
	python3 -m pytest -q tests/test_model.py

# the workload's m_axis transfers must equal the reference trace cycle for cycle
$(SIM)/trace.log: $(SIM)/obj/Vptk_tb tests/cases/workload/stream.hex
	$< +test=workload +trace +period_ns=8.5 > $@ 2>&1 || true

trace-check: $(SIM)/trace.log
	python3 scripts/trace.py write $< $(SIM)/trace.txt --commit current
	python3 scripts/trace.py compare $(TRACE) $(SIM)/trace.txt
	sed '3s/^[0-9]*/&1/' $(TRACE) > $(SIM)/trace_altered.txt
	! python3 scripts/trace.py compare $(TRACE) $(SIM)/trace_altered.txt > $(SIM)/trace_altered.log
	@echo "trace check seen to fail on an altered trace: $$(cat $(SIM)/trace_altered.log)"

trace-update: $(SIM)/trace.log
	python3 scripts/trace.py write $< $(TRACE) --commit $$(git rev-parse --short HEAD)

# each restructuring since the RTL first handed to synthesis, workload trace before against after
TRACE_HISTORY      ?= build/rtl-history/make
TRACE_HISTORY_ARGS  = --bench fe29912 --slots 24 --work $(TRACE_HISTORY) \
                      --build "$(BENCH_BUILD) --top-module ptk_tb -o Vptk_tb -Mdir" --models "$(SRAM_MODELS)" \
                      --plusargs "+test=workload +trace +period_ns=8.5"

trace-history:
	mkdir -p $(TRACE_HISTORY)
	python3 scripts/trace_history.py tests/cases/trace_history.txt $(TRACE_HISTORY_ARGS) --reference $(TRACE) > $(TRACE_HISTORY)/history.log || (cat $(TRACE_HISTORY)/history.log; exit 1)
	cat $(TRACE_HISTORY)/history.log
	! python3 scripts/trace_history.py tests/cases/trace_history.txt $(TRACE_HISTORY_ARGS) --shift 765ef7a:1 > $(TRACE_HISTORY)/shifted.log
	grep -q "^FAIL  791fe40 -> 765ef7a (restructuring): TRACE MISMATCH at transfer 0" $(TRACE_HISTORY)/shifted.log
	@echo "trace history seen to fail with the trace of 765ef7a one cycle late: $$(grep -c '^FAIL' $(TRACE_HISTORY)/shifted.log) failures"

# sign-off of the function on the RTL, and the project's test command
signoff-function: level-design
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff-function/$(LEVEL)

# the wall-margin revision's function on its patched copy
signoff-eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-eco-function/$(LEVEL)

test:
	python3 scripts/test_all.py

# wall-margin revision: the frozen sources copied to $(ECO)/src with the patches of eco/ applied there
ECO_INPUTS       = $(filter-out $(OTHER_LEVELS_FILES),$(shell find rtl tb tests constraints -type f)) design.json eco/apply.sh $(wildcard eco/*.patch) scripts/level_design.py
ECO_BENCH_FILES := $(ECO)/src/tb/models/sg13g2_slgcp_1.sv $(addprefix $(ECO)/src/,$(RTL_FILES)) $(ECO)/src/tb/ptk_tb.sv

.PHONY: eco-src eco-bench eco-trace-check
$(ECO)/src.stamp: FORCE
	@scripts/stamp.sh $@ $(ECO_INPUTS)

eco-src: $(ECO)/design.json
$(ECO)/design.json: $(ECO)/src.stamp
	sh eco/apply.sh $(ECO)/src $@ constraints/period_$(LEVEL).sdc

$(ECO)/sim/obj/Vptk_tb: $(ECO)/design.json
	mkdir -p $(ECO)/sim
	$(BENCH_BUILD) --top-module ptk_tb -Mdir $(ECO)/sim/obj -o Vptk_tb $(SRAM_MODELS) $(ECO_BENCH_FILES) > $(ECO)/sim/build.log 2>&1 || (tail -20 $(ECO)/sim/build.log; exit 1)

# the run list is read from a folder whose design.json is the revision's; the cases stay those of the project's root
eco-bench: $(ECO)/sim/obj/Vptk_tb
	mkdir -p $(ECO)/sim/bench
	ln -sfn $(abspath $(ECO)/design.json) $(ECO)/sim/bench/design.json
	ln -sfn $(CURDIR)/tests $(ECO)/sim/bench/tests
	cd $(ECO)/sim/bench && python3 $(CURDIR)/scripts/bench_runs.py $(abspath $<) $(abspath $(ECO)/sim/runs) --jobs 4

# with the margin at its reset value the revision must give the base trace
$(ECO)/sim/trace.log: $(ECO)/sim/obj/Vptk_tb tests/cases/workload/stream.hex
	$< +test=workload +trace +period_ns=8.5 > $@ 2>&1 || true

eco-trace-check: $(ECO)/sim/trace.log
	python3 scripts/trace.py write $< $(ECO)/sim/trace.txt --commit eco
	python3 scripts/trace.py compare $(TRACE) $(ECO)/sim/trace.txt
	sed '3s/^[0-9]*/&1/' $(TRACE) > $(ECO)/sim/trace_altered.txt
	! python3 scripts/trace.py compare $(TRACE) $(ECO)/sim/trace_altered.txt > $(ECO)/sim/trace_altered.log
	@echo "trace check seen to fail on an altered trace: $$(cat $(ECO)/sim/trace_altered.log)"

# wall-margin revision: the patched sources synthesized alone, then patched into a copy of the routed base
ECO_NETLIST ?= $(ECO)/synth.v
ECO_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
               RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_2P_256x16_c2_bm_bist.lef RM_IHPSG13_1P_512x32_c2_bm_bist.lef)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_FLOW    := flow/eco/eco.tcl flow/eco/settings.tcl $(FLOW_FILES) flow/loop.tcl scripts/eco_patch.py

.PHONY: eco-synth eco-layout eco-gds eco-check
eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO)/synth.v
$(ECO)/synth.v: $(ECO)/design.json tools/synth.tcl $(SDC_FILES)
	$(SYNTHESIS) $(ECO) $(LEVEL_SDC) $(sort $(wildcard $(ECO)/src/rtl/*.sv)) > $(ECO)/synth.log 2>&1 || (tail -20 $(ECO)/synth.log; exit 1)

# the released grade's revision is metal-only: its patch is mapped onto the spare types and laid onto the base's spares
METAL_ONLY   := $(filter $(METAL_LEVELS),$(LEVEL))
SPARE_SEED   ?= 1
SPARE_TYPES   = $(shell sed -n 's/^set spare_types {\(.*\)}/\1/p' flow/levels/$(LEVEL).tcl)
# where the level bounds it, the isolating spare buffer stands within this many um of the base net's driver
SPARE_ISOLATE_REACH = $(shell sed -n 's/^set spare_isolate_reach \([0-9.]*\).*/\1/p' flow/levels/$(LEVEL).tcl)
SPARE_NETLIST := $(ECO)/synth_spares.v
SPARE_PATCH   = python3 scripts/eco_patch.py --def $(BUILD)/route.def --netlist $(SPARE_NETLIST) --lef $(ECO_LEF) \
                --liberty $(ECO_LIBERTY) --inserted-ports 'scan_out*' --rewire \
                --scan-flops sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 --spares $(BUILD)/spares.tsv \
                --flop-near 'u_tracker.blob_near_wall*=u_tracker.wall_*,u_tracker.blob_cmin*,u_tracker.blob_cmax*' 'u_regs.wall_margin*=u_tracker.wall_*,u_tracker.blob_cmin*,u_tracker.blob_cmax*' \
                --base-slack $(BUILD)/base_slack.tsv --anneal-seed $(SPARE_SEED) --isolate-slack 1.5 \
                $(if $(SPARE_ISOLATE_REACH),--isolate-buffer-reach $(SPARE_ISOLATE_REACH))
METAL_FLOW   := flow/eco/eco_metal.tcl flow/eco/spare_edits.tcl flow/eco/settings.tcl $(FLOW_FILES) flow/loop.tcl scripts/eco_patch.py scripts/eco_layers.py

# setup slack of every net of the routed base, which tells the spare assignment how late each input of the patch comes
$(BUILD)/base_slack.tsv: $(BUILD)/route.odb flow/eco/base_slack.tcl
	SLACK_FILE=$@ $(LAYOUT) flow/eco/base_slack.tcl > $(BUILD)/base_slack.log 2>&1 || (tail -20 $(BUILD)/base_slack.log; exit 1)

$(SPARE_NETLIST): $(ECO)/design.json tools/synth.tcl $(SDC_FILES) flow/levels/$(LEVEL).tcl
	@test -n "$(SPARE_TYPES)" || (echo "FAIL eco: no spare_types in flow/levels/$(LEVEL).tcl"; exit 1)
	mkdir -p $(ECO)/spares
	SYNTH_CELL_TYPES="$(SPARE_TYPES)" $(SYNTHESIS) $(ECO)/spares $(LEVEL_SDC) $(sort $(wildcard $(ECO)/src/rtl/*.sv)) > $(ECO)/spares/synth.log 2>&1 || (tail -20 $(ECO)/spares/synth.log; exit 1)
	cp $(ECO)/spares/synth.v $@

# the loop nets that the spare stage places the loop spares beside, for each role of spare_loop_registers the one net that
# the patch's rewiring gates to mend those registers' D inputs, found on the base's netlist against the revision's; the
# lookup must be seen to fail on a revision without the patch
LOOP_NETS_ARGS = --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --settings flow/levels/$(LEVEL).tcl
$(BUILD)/loop_nets.tcl: $(BUILD)/synth.v $(ECO)/synth.v flow/levels/$(LEVEL).tcl scripts/loop_nets.py scripts/eco_patch.py
	python3 scripts/loop_nets.py --base $(BUILD)/synth.v --revision $(ECO)/synth.v $(LOOP_NETS_ARGS) --output $@.new > $(BUILD)/loop_nets.log 2>&1 || \
	  (cat $(BUILD)/loop_nets.log; exit 1)
	grep "^loop nets:" $(BUILD)/loop_nets.log
	! python3 scripts/loop_nets.py --base $(BUILD)/synth.v --revision $(BUILD)/synth.v $(LOOP_NETS_ARGS) --output $(BUILD)/loop_nets_unpatched.tcl > $(BUILD)/loop_nets_unpatched.log 2>&1
	grep -q "^FAIL loop nets: 0 nets mended" $(BUILD)/loop_nets_unpatched.log
	@echo "loop net lookup seen to fail on the base's netlist as its own revision: $$(grep '^FAIL' $(BUILD)/loop_nets_unpatched.log)"
	mv $@.new $@

# trial assignment of the revision's patch onto the routed base's spares, as a check of the base: estimated setup slack
# of the loop against spare_trial_loop_floor and of the near-wall comparison, the distance of each loop spare group from
# the driver of the loop net that it takes, at most spare_loop_distance, and the spares left of each type; it must be
# seen to fail when a type has no spare left, on a loop floor of 10 ns and on loop spares listed 50 um east
SPARE_TRIAL := $(BUILD)/spare_trial
TRIAL_FIGURES := "^trial: loop slack -\?[0-9.]* ns, floor [0-9]" "^trial: comparison slack -\?[0-9]" "^trial: loop spares .* um from its driver"
.PHONY: spare-trial
spare-trial: eco-src
	@test -f $(BUILD)/route.odb -a -f $(BUILD)/spares.tsv || (echo "FAIL spare-trial: no routed base with spares in $(BUILD)"; exit 1)
	$(MAKE) --no-print-directory $(SPARE_NETLIST) $(BUILD)/base_slack.tsv
	mkdir -p $(SPARE_TRIAL)
	grep -v "	a21oi	" $(BUILD)/spares.tsv > $(SPARE_TRIAL)/spares_no_a21oi.tsv
	! $(subst --spares $(BUILD)/spares.tsv,--spares $(SPARE_TRIAL)/spares_no_a21oi.tsv,$(SPARE_PATCH)) --anneal-moves 0 \
	  --tcl $(SPARE_TRIAL)/no_a21oi.tcl --report $(SPARE_TRIAL)/no_a21oi.txt > $(SPARE_TRIAL)/no_a21oi.log 2>&1
	grep -q "^FAIL eco: no free spare a21oi" $(SPARE_TRIAL)/no_a21oi.log
	@echo "spare trial seen to fail on a base without a21oi spares"
	$(SPARE_PATCH) --tcl $(SPARE_TRIAL)/edits.tcl --report $(SPARE_TRIAL)/report.txt --used $(SPARE_TRIAL)/spares_used.tsv > $(SPARE_TRIAL)/patch.log 2>&1 || \
	  (cat $(SPARE_TRIAL)/patch.log; echo "FAIL spare-trial: the patch does not fit the spares"; exit 1)
	cp $(BUILD)/route.odb $(SPARE_TRIAL)/base.odb
	awk -F'\t' -v OFS='\t' '$$4 == "loop" {$$6 = sprintf("%.2f", $$6 + 50)} {print}' $(BUILD)/spares.tsv > $(SPARE_TRIAL)/spares_loop_shifted.tsv
	! BUILD_DIR=$(SPARE_TRIAL) SPARES_FILE=$(SPARE_TRIAL)/spares_loop_shifted.tsv TRIAL_LOOP_FLOOR=10 $(LAYOUT) flow/eco/spare_trial.tcl \
	  > $(SPARE_TRIAL)/trial_bad.log 2>&1
	grep -q "^FAIL trial: loop slack .* under the floor of 10.000 ns" $(SPARE_TRIAL)/trial_bad.log
	grep -q "^FAIL trial: loop spares .* over [0-9.]* um" $(SPARE_TRIAL)/trial_bad.log
	@echo "spare trial seen to fail on a loop floor of 10 ns and on loop spares listed 50 um east:"
	@grep "^FAIL" $(SPARE_TRIAL)/trial_bad.log
	BUILD_DIR=$(SPARE_TRIAL) SPARES_FILE=$(BUILD)/spares.tsv $(LAYOUT) flow/eco/spare_trial.tcl > $(SPARE_TRIAL)/trial.log 2>&1 || \
	  (grep "^trial:\|^FAIL" $(SPARE_TRIAL)/trial.log || tail -20 $(SPARE_TRIAL)/trial.log; echo "FAIL spare-trial: see $(SPARE_TRIAL)/trial.log"; exit 1)
	rm $(SPARE_TRIAL)/base.odb
	for figure in $(TRIAL_FIGURES); do grep -q "$$figure" $(SPARE_TRIAL)/trial.log || { echo "FAIL spare-trial: no figure $$figure"; exit 1; }; done
	for type in $$(awk -F'\t' 'NR > 2 {print $$2}' $(BUILD)/spares.tsv | sort -u); do \
	  for where in overall "in the tracker region"; do \
	    grep -q "^trial: spares left $$type [0-9]* of [0-9]* $$where" $(SPARE_TRIAL)/trial.log || { echo "FAIL spare-trial: no figure of $$type spares left $$where"; exit 1; }; \
	  done; \
	done
	grep "^trial:" $(SPARE_TRIAL)/trial.log

# the patch: changed cones of the revision's netlist copied into the routed base, then placed and routed again;
# for a metal-only revision every new gate is a spare, rewired in place
eco-layout: eco-synth
	$(MAKE) --no-print-directory $(ECO)/route.odb
ifneq ($(METAL_ONLY),)
$(ECO)/route.odb: $(ECO_NETLIST) $(SPARE_NETLIST) $(BUILD)/route.odb $(BUILD)/spares.tsv $(BUILD)/base_slack.tsv $(METAL_FLOW)
	mkdir -p $(ECO)/patch
	$(SPARE_PATCH) --tcl $(ECO)/patch/edits.tcl --report $(ECO)/patch/report.txt --used $(ECO)/patch/spares_used.tsv
	cp $(BUILD)/route.odb $(ECO)/base.odb
	BUILD_DIR=$(ECO) SPARES_FILE=$(BUILD)/spares.tsv $(LAYOUT) flow/eco/eco_metal.tcl > $(ECO)/eco.log 2>&1 || (tail -20 $(ECO)/eco.log; exit 1)
	python3 scripts/eco_layers.py $(BUILD)/route.def $(ECO)/route.def > $(ECO)/patch/layers.txt
	cat $(ECO)/patch/layers.txt
	grep "^eco:\|^loop:" $(ECO)/eco.log
else
$(ECO)/route.odb: $(ECO_NETLIST) $(BUILD)/route.odb $(ECO_FLOW)
	mkdir -p $(ECO)/patch
	python3 scripts/eco_patch.py --def $(BUILD)/route.def --netlist $(ECO_NETLIST) --lef $(ECO_LEF) \
	  --liberty $(ECO_LIBERTY) --inserted-ports 'scan_out*' --rewire \
	  --scan-flops sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
	  --tcl $(ECO)/patch/edits.tcl --report $(ECO)/patch/report.txt
	cp $(BUILD)/route.odb $(ECO)/base.odb
	BUILD_DIR=$(ECO) $(LAYOUT) flow/eco/eco.tcl > $(ECO)/eco.log 2>&1 || (tail -20 $(ECO)/eco.log; exit 1)
endif

eco-gds: eco-layout
	$(MAKE) --no-print-directory $(ECO)/ptk.gds
$(ECO)/ptk.gds: $(ECO)/route.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(ECO)/route.def $@

# the patched layout against its start and the revision's netlist, without the bench and the decks
eco-check: eco-gds
	signoff run $(ECO_CONFIG) --only frozen,equiv,slack,electrical,clocks,routing -j 8 --out build/signoff-eco-partial/$(LEVEL)

# every net whose wires the revision changed, with its cause, and the revision's worst clock path against the base, from
# the sign-off runs of both levels (COMPARE_RUNS, the whole run by default); seen to fail on a patch list naming a net
# that the revision lacks
COMPARE_RUNS   ?= build/signoff
COMPARE_CORNER ?= slow_1p08V_125C
COMPARE        ?= $(ECO)/compare
COMPARE_LAYOUT  = python3 scripts/eco_compare.py --base-def $(BUILD)/route.def --revision-def $(ECO)/route.def \
                  --congestion $(ECO)/groute_congestion.rpt
COMPARE_TIMING  = $(foreach side,base revision,--$(side)-spef $(COMPARE_RUNS)/$(if $(filter base,$(side)),$(LEVEL),$(LEVEL)_eco)/parasitics/$(COMPARE_CORNER).spef \
                  --$(side)-timing $(COMPARE_RUNS)/$(if $(filter base,$(side)),$(LEVEL),$(LEVEL)_eco)/timing/func/$(COMPARE_CORNER)/setup.rpt)
.PHONY: eco-compare
eco-compare:
	@test -f $(ECO)/route.def -a -f $(ECO)/patch/edits.tcl -a -f $(BUILD)/route.def || \
	  (echo "FAIL eco-compare: no routed revision with its patch in $(ECO) or base in $(BUILD)"; exit 1)
	mkdir -p $(COMPARE)
	sed -E '1,/^set eco_nets/s/^(set eco_nets \{\{)([^}]*)\}/\1\2_absent}/' $(ECO)/patch/edits.tcl > $(COMPARE)/edits_bad.tcl
	! $(COMPARE_LAYOUT) --edits $(COMPARE)/edits_bad.tcl > $(COMPARE)/bad.txt
	grep -q "^FAIL eco_compare: 1 nets of the patch's list are not in the revision" $(COMPARE)/bad.txt
	rm $(COMPARE)/edits_bad.tcl
	@echo "eco compare seen to fail on a patch list naming a net that the revision lacks"
	$(COMPARE_LAYOUT) --edits $(ECO)/patch/edits.tcl $(COMPARE_TIMING) > $(COMPARE)/compare.txt || (tail -5 $(COMPARE)/compare.txt; exit 1)
	grep -v "	patch	" $(COMPARE)/compare.txt

# power breakdown of a sign-off power run, with change counts from a probe bound into the workload bench
POWER_RUN   ?=
POWER_RTL   ?= rtl
POWER       ?= build/power
POWER_RTL_FILES = $(foreach file,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(POWER_RTL)/$(notdir $(file)))

.PHONY: power-breakdown power-breakdown-check
power-breakdown:
	@test -n "$(POWER_RUN)" || { echo "FAIL power-breakdown: give POWER_RUN=<sign-off run folder>"; exit 1; }
	mkdir -p $(POWER)
	python3 scripts/power_breakdown.py $(POWER_RUN) --groups tests/power/groups.tsv --probe $(POWER)/probe.sv
	$(BENCH_BUILD) --build-jobs 4 --top-module ptk_tb -Mdir $(POWER)/obj -o Vptk_power $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.sv \
	  $(POWER_RTL_FILES) tb/ptk_tb.sv $(POWER)/probe.sv > $(POWER)/build.log 2>&1 || (tail -20 $(POWER)/build.log; exit 1)
	$(POWER)/obj/Vptk_power +test=workload +period_ns=8.5 +power_counts=$(POWER)/counts.tsv > $(POWER)/run.log 2>&1 || (tail -20 $(POWER)/run.log; exit 1)
	grep -q "^BENCH PASS" $(POWER)/run.log
	python3 scripts/power_breakdown.py $(POWER_RUN) --groups tests/power/groups.tsv --counts $(POWER)/counts.tsv \
	  --rst $(POWER)/breakdown.rst --tsv $(POWER)/breakdown.tsv

power-breakdown-check:
	python3 -m pytest -q tests/power

# lockstep comparison of the working RTL with release 1.3 (tests/lockstep/reference), every output in every cycle;
# it must be seen to fail on a copy of the working RTL whose merged blob box keeps the larger left column
LOCKSTEP         ?= build/lockstep
LOCKSTEP_BENCH   := tb/models/sg13g2_slgcp_1.sv $(sort $(wildcard tests/lockstep/reference/*.sv)) tests/lockstep/ptk_lockstep_tb.sv
LOCKSTEP_CHANGED := $(LOCKSTEP)/changed
LOCKSTEP_CHANGE  := s/result\.col_min = (second\.col_min < first\.col_min)/result.col_min = (second.col_min > first.col_min)/

.PHONY: lockstep lockstep-fails
$(LOCKSTEP)/obj/Vptk_lockstep_tb: $(LOCKSTEP_BENCH) $(RTL_FILES)
	mkdir -p $(LOCKSTEP)
	$(BENCH_BUILD) --top-module ptk_lockstep_tb -Mdir $(LOCKSTEP)/obj -o Vptk_lockstep_tb $(SRAM_MODELS) $(LOCKSTEP_BENCH) $(RTL_FILES) > $(LOCKSTEP)/build.log 2>&1 || (tail -20 $(LOCKSTEP)/build.log; exit 1)

lockstep: $(LOCKSTEP)/obj/Vptk_lockstep_tb
	python3 scripts/lockstep_runs.py $< tests/lockstep/runs.txt $(LOCKSTEP)/runs --jobs 4
	$(MAKE) --no-print-directory lockstep-fails

lockstep-fails:
	rm -rf $(LOCKSTEP_CHANGED)
	mkdir -p $(LOCKSTEP_CHANGED)/rtl
	cp $(RTL_FILES) $(LOCKSTEP_CHANGED)/rtl/
	sed -i '$(LOCKSTEP_CHANGE)' $(LOCKSTEP_CHANGED)/rtl/ptk_labeler.sv
	! cmp -s rtl/ptk_labeler.sv $(LOCKSTEP_CHANGED)/rtl/ptk_labeler.sv || (echo "FAIL lockstep-fails: the change matches no line of rtl/ptk_labeler.sv"; exit 1)
	$(BENCH_BUILD) --top-module ptk_lockstep_tb -Mdir $(LOCKSTEP_CHANGED)/obj -o Vptk_lockstep_tb $(SRAM_MODELS) $(LOCKSTEP_BENCH) \
	  $(addprefix $(LOCKSTEP_CHANGED)/,$(RTL_FILES)) > $(LOCKSTEP_CHANGED)/build.log 2>&1 || (tail -20 $(LOCKSTEP_CHANGED)/build.log; exit 1)
	! $(LOCKSTEP_CHANGED)/obj/Vptk_lockstep_tb +run=workload > $(LOCKSTEP_CHANGED)/workload.log 2>&1
	grep -q "^BENCH FAIL workload: [0-9]* mismatches, first at .* port [a-z_]*: release 1.3 [0-9a-f]*, working [0-9a-f]*$$" $(LOCKSTEP_CHANGED)/workload.log
	@echo "lockstep seen to fail with the merged box's left column inverted: $$(grep -m1 '^BENCH FAIL' $(LOCKSTEP_CHANGED)/workload.log)"

# survivors of the sign-off's mutant draw on the gated RTL (tests/mutants/survivors.tsv), each put back by hand into a
# copy of the RTL: the lockstep bench must fail on those marked caught, and the synthesized copy of those marked equal
# must be proved equal to the RTL; mutant 900, no survivor, must be seen to fail that proof, and those marked missed are
# listed only
MUTANTS_OUT ?= build/mutants
MUTANTS     := tests/mutants/survivors.tsv
mutants_of   = $(shell awk -F'\t' '$$6 == "$(1)" {print $$1}' $(MUTANTS))
.PHONY: survivor-mutants
survivor-mutants:
	mkdir -p $(MUTANTS_OUT)
	for mutant in $(call mutants_of,caught); do \
	  python3 scripts/apply_mutant.py $(MUTANTS) $$mutant rtl $(MUTANTS_OUT)/$$mutant/rtl || exit 1; \
	  $(BENCH_BUILD) --top-module ptk_lockstep_tb -Mdir $(MUTANTS_OUT)/$$mutant/obj -o Vptk_lockstep_tb $(SRAM_MODELS) \
	    $(LOCKSTEP_BENCH) $(addprefix $(MUTANTS_OUT)/$$mutant/,$(RTL_FILES)) > $(MUTANTS_OUT)/$$mutant/build.log 2>&1 || exit 1; \
	  if python3 scripts/lockstep_runs.py $(MUTANTS_OUT)/$$mutant/obj/Vptk_lockstep_tb tests/lockstep/runs.txt \
	    $(MUTANTS_OUT)/$$mutant/runs --jobs 4 > $(MUTANTS_OUT)/$$mutant/runs.log 2>&1; then \
	    echo "FAIL survivor-mutants: mutant $$mutant passes every lockstep run"; exit 1; fi; \
	  echo "mutant $$mutant caught by the lockstep bench: $$(grep '^lockstep: .* failed' $(MUTANTS_OUT)/$$mutant/runs.log)"; \
	done
	for mutant in $(call mutants_of,equal) $(call mutants_of,differs); do \
	  python3 scripts/apply_mutant.py $(MUTANTS) $$mutant rtl $(MUTANTS_OUT)/$$mutant/rtl || exit 1; \
	  $(SYNTHESIS) $(MUTANTS_OUT)/$$mutant $(LEVEL_SDC) $(addprefix $(MUTANTS_OUT)/$$mutant/,$(RTL_FILES)) \
	    > $(MUTANTS_OUT)/$$mutant/synth.log 2>&1 || exit 1; \
	  if $(EQUIVALENCE) $(MUTANTS_OUT)/$$mutant/equivalence $(MUTANTS_OUT)/$$mutant/synth.v $(MUTANTS_OUT)/$$mutant/stages \
	    $(RTL_FILES) > $(MUTANTS_OUT)/$$mutant/equivalence.log 2>&1; then result=equal; else result=differs; fi; \
	  expected=$$(awk -F'\t' -v m=$$mutant '$$1 == m {print $$6}' $(MUTANTS)); \
	  test "$$result" = "$$expected" || { echo "FAIL survivor-mutants: mutant $$mutant $$result, expected $$expected"; exit 1; }; \
	  echo "mutant $$mutant: synthesized copy $$result to the RTL, as expected"; \
	done
	! python3 scripts/apply_mutant.py $(MUTANTS) missing rtl $(MUTANTS_OUT)/missing/rtl > $(MUTANTS_OUT)/missing.log 2>&1
	@echo "mutant table seen to fail on a mutant that it does not hold: $$(cat $(MUTANTS_OUT)/missing.log)"
