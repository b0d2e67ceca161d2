# views for chip integration, of the base in $(BUILD)/handoff and of the wall-margin revision in $(ECO)/handoff
# each is made from its level's routed files as they stand; the timing views one corner a session
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS ?= 4
EXTRACTION      := openroad -no_init -no_splash -exit
TECH_LEF        := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: handoff handoff-check handoff-check-failures
handoff: handoff-check
handoff-check: handoff-check-ptk handoff-check-eco
handoff-check-failures: handoff-check-failures-ptk handoff-check-failures-eco

# a wrapper session on one timing model: $(1) the level's hand-off folder, $(2) the corner, $(3) the model, $(4) the paths written
readback_model = HANDOFF_CORNER=$(2) READBACK_DIR=$(1)/readback READBACK_SIDE=model READBACK_LEF=$(1)/ptk.lef READBACK_LIBERTY=$(3) \
  READBACK_PATHS=$(4) THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/handoff_readback.tcl > $(4:.paths=.log) 2>&1 || \
  (tail -20 $(4:.paths=.log); rm -f $(4); exit 1)

# $(1) the level's build folder, $(2) its name in target names, $(3) the base's abstract, which a revision's must equal
define handoff_level
# the views follow the content of the routed files and never rebuild the layout itself
$(1)/handoff/layout.stamp: FORCE
	@test -f $(1)/route.odb -a -f $(1)/route.def -a -f $(1)/route.v -a -f $(1)/ptk.gds || \
	  (echo "FAIL handoff: no routed layout with its GDS in $(1)"; exit 1)
	@scripts/stamp.sh $$@ $(1)/route.odb $(1)/route.def $(1)/route.v $(1)/ptk.gds

$(1)/handoff/ptk.gds: $(1)/handoff/layout.stamp
	cp $(1)/ptk.gds $$@
$(1)/handoff/ptk.v: $(1)/handoff/layout.stamp
	cp $(1)/route.v $$@
$(1)/handoff/ptk.sdc: $(SDC_FILES) scripts/handoff_sdc.py
	mkdir -p $(1)/handoff
	python3 scripts/handoff_sdc.py $(LEVEL_SDC) $$@

# the timing model would count the port drivers into every arc of the clock ports
$(1)/handoff/ptk_model.sdc: $(SDC_FILES) scripts/handoff_sdc.py
	mkdir -p $(1)/handoff
	python3 scripts/handoff_sdc.py $(LEVEL_SDC) $$@ --drop set_driving_cell

$(1)/handoff/ptk.lef: $(1)/handoff/layout.stamp flow/handoff_abstract.tcl scripts/handoff_lef.py
	HANDOFF_LAYOUT=$(1)/route.odb HANDOFF_DIR=$(1)/handoff THREADS=$(HANDOFF_THREADS) \
	  $(LAYOUT) flow/handoff_abstract.tcl > $(1)/handoff/abstract.log 2>&1 || (tail -20 $(1)/handoff/abstract.log; exit 1)
	python3 scripts/handoff_lef.py $(1)/handoff/ptk_abstract.lef $$@ --tech-lef $(TECH_LEF) --layer TopMetal1

# parasitics with the sign-off's extractor and rules, from the routed DEF
$(1)/handoff/ptk_%.spef: $(1)/handoff/layout.stamp flow/handoff_extract.tcl flow/settings.tcl
	HANDOFF_DEF=$(1)/route.def HANDOFF_DIR=$(1)/handoff HANDOFF_CORNER=$$* THREADS=$(HANDOFF_THREADS) \
	  $(EXTRACTION) flow/handoff_extract.tcl > $(1)/handoff/extract_$$*.log 2>&1 || (tail -20 $(1)/handoff/extract_$$*.log; exit 1)
	grep "^wire capacitance" $(1)/handoff/extract_$$*.log

$(1)/handoff/ptk_%.lib: $(1)/handoff/ptk_%.spef $(1)/handoff/ptk_model.sdc flow/handoff_timing.tcl flow/settings.tcl
	HANDOFF_LAYOUT=$(1)/route.odb HANDOFF_DIR=$(1)/handoff HANDOFF_CORNER=$$* THREADS=$(HANDOFF_THREADS) \
	  $(LAYOUT) flow/handoff_timing.tcl > $(1)/handoff/timing_$$*.log 2>&1 || (tail -20 $(1)/handoff/timing_$$*.log; exit 1)
	grep "^worst slack" $(1)/handoff/timing_$$*.log

# read-back: the abstract and each timing model under a wrapper, against the routed block timed flat with the same budgets
$(1)/handoff/readback/ptk_wrapper.v: $(1)/handoff/ptk.v $(1)/handoff/ptk.sdc scripts/handoff_readback.py
	mkdir -p $(1)/handoff/readback
	python3 scripts/handoff_readback.py wrapper --netlist $(1)/handoff/ptk.v --sdc $(1)/handoff/ptk.sdc --wrapper $$@ \
	  --flat-sdc $(1)/handoff/readback/flat.sdc --wrapper-sdc $(1)/handoff/readback/model.sdc

$(1)/handoff/readback/flat_%.paths: $(1)/handoff/ptk_%.spef $(1)/handoff/readback/ptk_wrapper.v flow/handoff_readback.tcl flow/settings.tcl
	HANDOFF_LAYOUT=$(1)/route.odb HANDOFF_DIR=$(1)/handoff HANDOFF_CORNER=$$* READBACK_DIR=$(1)/handoff/readback READBACK_SIDE=flat \
	  READBACK_PATHS=$$@ THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/handoff_readback.tcl > $(1)/handoff/readback/flat_$$*.log 2>&1 || \
	  (tail -20 $(1)/handoff/readback/flat_$$*.log; rm -f $$@; exit 1)

$(1)/handoff/readback/model_%.paths: $(1)/handoff/ptk_%.lib $(1)/handoff/ptk.lef $(1)/handoff/readback/ptk_wrapper.v flow/handoff_readback.tcl flow/settings.tcl
	$(call readback_model,$(1)/handoff,$$*,$(1)/handoff/ptk_$$*.lib,$(1)/handoff/readback/model_$$*.paths)

.PHONY: handoff-check-$(2) handoff-check-failures-$(2)
handoff-check-$(2): handoff-check-failures-$(2) $(HANDOFF_CORNERS:%=$(1)/handoff/readback/flat_%.paths) $(HANDOFF_CORNERS:%=$(1)/handoff/readback/model_%.paths)
	python3 scripts/check_handoff.py --def $(1)/route.def --lef $(1)/handoff/ptk.lef $(if $(3),--base-lef $(3)) \
	  --liberty $(HANDOFF_CORNERS:%=$(1)/handoff/ptk_%.lib) --spef $(HANDOFF_CORNERS:%=$(1)/handoff/ptk_%.spef) \
	  --netlist $(1)/handoff/ptk.v --sdc $(1)/handoff/ptk.sdc --committed-sdc $(LEVEL_SDC)
	python3 scripts/handoff_readback.py pins --netlist $(1)/handoff/ptk.v --lef $(1)/handoff/ptk.lef --liberty $(HANDOFF_CORNERS:%=$(1)/handoff/ptk_%.lib)
	python3 scripts/handoff_readback.py compare --sdc $(1)/handoff/ptk.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) $(1)/handoff/readback/flat_$(corner).paths $(1)/handoff/readback/model_$(corner).paths)

# each view check must be seen to fail on a spoilt copy; the fast views are also replaced by the slow ones, as when corners mix
handoff-check-failures-$(2): $(addprefix $(1)/handoff/,ptk.gds ptk.lef ptk.v ptk.sdc $(HANDOFF_CORNERS:%=ptk_%.lib) $(HANDOFF_CORNERS:%=ptk_%.spef)) $(3) \
  $(1)/handoff/readback/flat_slow_1p08V_125C.paths
	mkdir -p $(1)/handoff/bad
	sed -f tests/cases/handoff_bad_lef.sed $(1)/handoff/ptk.lef > $(1)/handoff/bad/ptk.lef
	! python3 scripts/check_handoff.py --def $(1)/route.def --lef $(1)/handoff/bad/ptk.lef > $(1)/handoff/bad/lef.log
	for key in lef_size lef_pins lef_obstructions; do grep -q "^FAIL $$$$key:" $(1)/handoff/bad/lef.log || exit 1; done
	$(if $(3),! python3 scripts/check_handoff.py --def $(1)/route.def --lef $(1)/handoff/bad/ptk.lef --base-lef $(3) > $(1)/handoff/bad/lef_base.log)
	$(if $(3),grep -q "^FAIL lef_base:" $(1)/handoff/bad/lef_base.log)
	! python3 scripts/check_handoff.py --def $(1)/route.def --lef $(1)/handoff/ptk_abstract.lef > $(1)/handoff/bad/abstract.log
	grep -q "^FAIL lef_supply_open:" $(1)/handoff/bad/abstract.log
	sed -f tests/cases/handoff_bad_liberty.sed $(1)/handoff/ptk_typ_1p20V_25C.lib > $(1)/handoff/bad/ptk_typ_1p20V_25C.lib
	cp $(1)/handoff/ptk_slow_1p08V_125C.lib $(1)/handoff/bad/ptk_fast_1p32V_m40C.lib
	! python3 scripts/check_handoff.py --def $(1)/route.def --liberty $(1)/handoff/ptk_slow_1p08V_125C.lib \
	  $(1)/handoff/bad/ptk_typ_1p20V_25C.lib $(1)/handoff/bad/ptk_fast_1p32V_m40C.lib > $(1)/handoff/bad/liberty.log
	for key in lib_clocks_typ_1p20V_25C lib_corner_fast_1p32V_m40C lib_corner_order; do grep -q "^FAIL $$$$key:" $(1)/handoff/bad/liberty.log || exit 1; done
	sed -f tests/cases/handoff_bad_spef.sed $(1)/handoff/ptk_slow_1p08V_125C.spef > $(1)/handoff/bad/ptk_slow_1p08V_125C.spef
	! python3 scripts/check_handoff.py --def $(1)/route.def --spef $(1)/handoff/bad/ptk_slow_1p08V_125C.spef > $(1)/handoff/bad/spef.log
	grep -q "^FAIL spef_nets_slow_1p08V_125C:" $(1)/handoff/bad/spef.log
	rm $(1)/handoff/bad/ptk_slow_1p08V_125C.spef
	cp $(1)/handoff/ptk_slow_1p08V_125C.spef $(1)/handoff/bad/ptk_fast_1p32V_m40C.spef
	! python3 scripts/check_handoff.py --def $(1)/route.def --spef $(1)/handoff/ptk_slow_1p08V_125C.spef \
	  $(1)/handoff/ptk_typ_1p20V_25C.spef $(1)/handoff/bad/ptk_fast_1p32V_m40C.spef > $(1)/handoff/bad/spef_corners.log
	grep -q "^FAIL spef_corners:" $(1)/handoff/bad/spef_corners.log
	rm $(1)/handoff/bad/ptk_fast_1p32V_m40C.spef
	sed -f tests/cases/handoff_bad_netlist.sed $(1)/handoff/ptk.v > $(1)/handoff/bad/ptk.v
	! python3 scripts/check_handoff.py --def $(1)/route.def --netlist $(1)/handoff/bad/ptk.v > $(1)/handoff/bad/netlist.log
	for key in netlist_ports netlist_cells; do grep -q "^FAIL $$$$key:" $(1)/handoff/bad/netlist.log || exit 1; done
	sed -f tests/cases/handoff_bad_sdc.sed $(1)/handoff/ptk.sdc > $(1)/handoff/bad/ptk.sdc
	! python3 scripts/check_handoff.py --def $(1)/route.def --sdc $(1)/handoff/bad/ptk.sdc --committed-sdc $(LEVEL_SDC) > $(1)/handoff/bad/sdc.log
	grep -q "^FAIL sdc_lines:" $(1)/handoff/bad/sdc.log
	! python3 scripts/handoff_sdc.py tests/cases/handoff_unevaluated.sdc $(1)/handoff/bad/unevaluated.sdc > $(1)/handoff/bad/unevaluated.log
	for key in sdc_variable sdc_expression; do grep -q "^FAIL $$$$key:" $(1)/handoff/bad/unevaluated.log || exit 1; done
	sed -f tests/cases/handoff_bad_pins.sed $(1)/handoff/ptk_slow_1p08V_125C.lib > $(1)/handoff/bad/ptk_slow_1p08V_125C_pins.lib
	! python3 scripts/handoff_readback.py pins --netlist $(1)/handoff/ptk.v --lef $(1)/handoff/ptk.lef \
	  --liberty $(1)/handoff/bad/ptk_slow_1p08V_125C_pins.lib > $(1)/handoff/bad/readback_pins.log
	grep -q "^FAIL readback_pins_slow_1p08V_125C:" $(1)/handoff/bad/readback_pins.log
	! python3 scripts/handoff_readback.py pins --netlist $(1)/handoff/ptk.v --lef $(1)/handoff/bad/ptk.lef \
	  --liberty $(1)/handoff/ptk_slow_1p08V_125C.lib > $(1)/handoff/bad/readback_pins_lef.log
	grep -q "^FAIL readback_pins_lef:" $(1)/handoff/bad/readback_pins_lef.log
	python3 tests/cases/handoff_bad_arc.py $(1)/handoff/ptk_slow_1p08V_125C.lib $(1)/handoff/bad/ptk_slow_1p08V_125C_arc.lib
	python3 tests/cases/handoff_driver_twice.py $(1)/handoff/ptk_slow_1p08V_125C.lib $(1)/handoff/bad/ptk_slow_1p08V_125C_driver.lib
	$(call readback_model,$(1)/handoff,slow_1p08V_125C,$(1)/handoff/bad/ptk_slow_1p08V_125C_arc.lib,$(1)/handoff/bad/model_arc.paths)
	! python3 scripts/handoff_readback.py compare --sdc $(1)/handoff/ptk.sdc --pair slow_1p08V_125C \
	  $(1)/handoff/readback/flat_slow_1p08V_125C.paths $(1)/handoff/bad/model_arc.paths > $(1)/handoff/bad/readback_arc.log
	grep -q "^FAIL readback_slack_slow_1p08V_125C:" $(1)/handoff/bad/readback_arc.log
	$(call readback_model,$(1)/handoff,slow_1p08V_125C,$(1)/handoff/bad/ptk_slow_1p08V_125C_driver.lib,$(1)/handoff/bad/model_driver.paths)
	! python3 scripts/handoff_readback.py compare --sdc $(1)/handoff/ptk.sdc --pair slow_1p08V_125C \
	  $(1)/handoff/readback/flat_slow_1p08V_125C.paths $(1)/handoff/bad/model_driver.paths > $(1)/handoff/bad/readback_driver.log
	grep -q "^FAIL readback_driver_slow_1p08V_125C:" $(1)/handoff/bad/readback_driver.log
	: > $(1)/handoff/bad/model_empty.paths
	! python3 scripts/handoff_readback.py compare --sdc $(1)/handoff/ptk.sdc --pair slow_1p08V_125C \
	  $(1)/handoff/readback/flat_slow_1p08V_125C.paths $(1)/handoff/bad/model_empty.paths > $(1)/handoff/bad/readback_empty.log
	grep -q "^FAIL readback_paths_slow_1p08V_125C:" $(1)/handoff/bad/readback_empty.log
	@echo "view checks of $(1)/handoff seen to fail on tests/cases/handoff_bad_*.sed, tests/cases/handoff_unevaluated.sdc, the unopened abstract, a slow view in place of the fast one and the slow SPEF in place of the fast one$(if $(3), and a spoilt abstract against the base's)"
	@echo "read-back of $(1)/handoff seen to fail on tests/cases/handoff_bad_pins.sed, the spoilt abstract, tests/cases/handoff_bad_arc.py, tests/cases/handoff_driver_twice.py and a model side without paths"
endef

$(eval $(call handoff_level,$(BUILD),ptk,))
$(eval $(call handoff_level,$(ECO),eco,$(BUILD)/handoff/ptk.lef))

# a base with spares and another grade take the released grade's place in the chip, so their abstracts keep the
# released footprint and pins: the base is compared with release 1.2's (flow/abstract_released.lef, written by
# scripts/freeze_abstract.py), another grade with the base's own abstract that make handoff writes
RELEASED_LEF := $(if $(filter ptk,$(LEVEL)),flow/abstract_released.lef,build/ptk/handoff/ptk.lef)

# the comparison is first seen to fail on a copy of the abstract with one pin moved, against the unmoved one,
# so that the move is the only difference whatever the level's own state
.PHONY: handoff-grade
handoff-grade: $(BUILD)/handoff/ptk.lef
	@test -f $(RELEASED_LEF) || (echo "FAIL handoff-grade: no $(RELEASED_LEF); make handoff writes it"; exit 1)
	mkdir -p $(BUILD)/handoff/bad
	python3 tests/cases/handoff_moved_pin.py $(BUILD)/handoff/ptk.lef $(BUILD)/handoff/bad/ptk_moved_pin.lef
	! python3 scripts/check_handoff.py --def $(BUILD)/route.def --lef $(BUILD)/handoff/bad/ptk_moved_pin.lef \
	  --grade-lef $(BUILD)/handoff/ptk.lef > $(BUILD)/handoff/bad/grade_moved_pin.log
	grep "^FAIL lef_grade_pins: 1 of [0-9]* pins differ from $(BUILD)/handoff/ptk.lef: s_axis_tvalid " $(BUILD)/handoff/bad/grade_moved_pin.log
	sed -f tests/cases/handoff_bad_lef.sed $(BUILD)/handoff/ptk.lef > $(BUILD)/handoff/bad/ptk_grade.lef
	! python3 scripts/check_handoff.py --def $(BUILD)/route.def --lef $(BUILD)/handoff/bad/ptk_grade.lef \
	  --grade-lef $(RELEASED_LEF) > $(BUILD)/handoff/bad/grade_bad_lef.log
	grep "^FAIL lef_grade_footprint: " $(BUILD)/handoff/bad/grade_bad_lef.log
	@echo "comparison of abstracts seen to fail on tests/cases/handoff_moved_pin.py and tests/cases/handoff_bad_lef.sed"
	python3 scripts/check_handoff.py --def $(BUILD)/route.def --lef $(BUILD)/handoff/ptk.lef --grade-lef $(RELEASED_LEF)
