# views for chip integration, of the base in $(BUILD)/handoff and of the wall-margin revision in $(ECO)/handoff
# each is made from its level's routed files as they stand; the timing views one corner a session
ECO             ?= build/eco
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS ?= 4
EXTRACTION      := openroad -no_init -no_splash -exit
TECH_LEF        := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: handoff handoff-check handoff-check-failures
handoff: handoff-check
handoff-check: handoff-check-ptk handoff-check-eco
handoff-check-failures: handoff-check-failures-ptk handoff-check-failures-eco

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
	python3 scripts/handoff_sdc.py constraints/func.sdc $$@

# the timing model would count the port drivers into every arc of the clock ports
$(1)/handoff/ptk_model.sdc: $(SDC_FILES) scripts/handoff_sdc.py
	mkdir -p $(1)/handoff
	python3 scripts/handoff_sdc.py constraints/func.sdc $$@ --drop set_driving_cell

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

.PHONY: handoff-check-$(2) handoff-check-failures-$(2)
handoff-check-$(2): handoff-check-failures-$(2)
	python3 scripts/check_handoff.py --def $(1)/route.def --lef $(1)/handoff/ptk.lef $(if $(3),--base-lef $(3)) \
	  --liberty $(HANDOFF_CORNERS:%=$(1)/handoff/ptk_%.lib) --spef $(HANDOFF_CORNERS:%=$(1)/handoff/ptk_%.spef) \
	  --netlist $(1)/handoff/ptk.v --sdc $(1)/handoff/ptk.sdc

# each view check must be seen to fail on a spoilt copy; the fast views are also replaced by the slow ones, as when corners mix
handoff-check-failures-$(2): $(addprefix $(1)/handoff/,ptk.gds ptk.lef ptk.v ptk.sdc $(HANDOFF_CORNERS:%=ptk_%.lib) $(HANDOFF_CORNERS:%=ptk_%.spef)) $(3)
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
	! python3 scripts/check_handoff.py --def $(1)/route.def --sdc $(1)/handoff/bad/ptk.sdc > $(1)/handoff/bad/sdc.log
	grep -q "^FAIL sdc_lines:" $(1)/handoff/bad/sdc.log
	@echo "view checks of $(1)/handoff seen to fail on tests/cases/handoff_bad_*.sed, the unopened abstract, a slow view in place of the fast one and the slow SPEF in place of the fast one$(if $(3), and a spoilt abstract against the base's)"
endef

$(eval $(call handoff_level,$(BUILD),ptk,))
$(eval $(call handoff_level,$(ECO),eco,$(BUILD)/handoff/ptk.lef))
