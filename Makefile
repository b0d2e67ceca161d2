include tools/tools.mk

BUILD      ?= build/ptk
RTL_FILES  := $(sort $(wildcard rtl/*.sv))
SDC_FILES  := $(wildcard constraints/*.sdc)
FLOW_FILES := flow/settings.tcl flow/load.tcl

export BUILD_DIR = $(BUILD)

.PHONY: all synth floorplan place cells flow-ci check-flow check-floorplan equivalence early picture clean-flow FORCE
all: place

# stamps change only when the content of a stage's inputs changes
$(BUILD)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
$(BUILD)/floorplan.stamp: FORCE
	@scripts/stamp.sh $@ $(FLOW_FILES) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl scripts/outline.py scripts/netlist_area.py
$(BUILD)/place.stamp: FORCE
	@scripts/stamp.sh $@ $(FLOW_FILES) $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTHESIS) $(BUILD) constraints/func.sdc $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)

cells: $(BUILD)/cells_by_unit.txt
$(BUILD)/cells_by_unit.txt: $(BUILD)/synth.stamp scripts/cells_by_unit.py
	mkdir -p $(BUILD)/by_unit
	SYNTH_BY_UNIT=1 $(SYNTHESIS) $(BUILD)/by_unit constraints/func.sdc $(RTL_FILES) > $(BUILD)/by_unit/synth.log 2>&1
	python3 scripts/cells_by_unit.py $(BUILD)/by_unit/synth_by_unit.v --output $@

# floorplan, power grid and scan flops
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/outline.tcl: $(BUILD)/synth.v scripts/outline.py scripts/netlist_area.py
	python3 scripts/outline.py $< $@
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/outline.tcl $(BUILD)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)

# global placement, scan chains, timing-driven placement
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/floorplan.odb $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)

# checks of the placed design
check-flow: $(BUILD)/place.odb
	$(LAYOUT) flow/checks.tcl > $(BUILD)/checks.log 2>&1 || (tail -30 $(BUILD)/checks.log; exit 1)
	python3 scripts/check_log.py $(BUILD)/floorplan.log $(BUILD)/place.log $(BUILD)/checks.log

check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --settings flow/settings.tcl --outline $(BUILD)/outline.tcl

equivalence: $(BUILD)/place.odb
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/place.v $(BUILD)/stages $(RTL_FILES)

early: $(BUILD)/place.odb
	signoff run signoff/ptk.toml --early $(BUILD)/place.def --out build/signoff-early

flow-ci: check-flow check-floorplan equivalence

picture: runs/placed.png
runs/placed.png: $(BUILD)/place.odb flow/picture.tcl
	$(PICTURE) flow/picture.tcl

clean-flow:
	rm -rf $(BUILD)
