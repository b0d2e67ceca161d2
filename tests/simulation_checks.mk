ifndef CHECK_SIM
include tools/tools.mk
endif

PDK_ROOT    ?= /opt/pdk
BUILD       ?= build/ptk
CHECKS      ?= build/checks
NETLIST     ?= $(BUILD)/place.v
STITCH_LOG  ?= $(BUILD)/place.log
CHECK_RTL   ?= $(sort $(wildcard rtl/*.sv))
CHECK_SRAM  := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
               RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: xcheck scan-shift survivor-proof survivor-background background-compare background-runs

# no control output unknown after both resets, in four states
xcheck:
	mkdir -p $(CHECKS)
	printf '%s\n' $(CHECK_SRAM) tb/models/sg13g2_slgcp_1.sv $(CHECK_RTL) tb/ptk_xcheck_tb.sv > $(CHECKS)/xcheck.f
	$(CHECK_SIM) ptk_xcheck_tb -f $(CHECKS)/xcheck.f > $(CHECKS)/xcheck.log 2>&1 || (tail -20 $(CHECKS)/xcheck.log; exit 1)
	grep "^XCHECK PASS" $(CHECKS)/xcheck.log
	! $(CHECK_SIM) ptk_xcheck_tb -f $(CHECKS)/xcheck.f +skip_reset=core > $(CHECKS)/xcheck_no_core_reset.log 2>&1
	grep -q "^XCHECK FAIL" $(CHECKS)/xcheck_no_core_reset.log
	@echo "four-state check seen to fail with the core reset never applied: $$(grep -c '^XCHECK FAIL' $(CHECKS)/xcheck_no_core_reset.log) unknown outputs"

# every chain of a stitched netlist shifts a pattern in exactly its length; NETLIST=... for the routed one
scan-shift:
	mkdir -p $(CHECKS)/scan
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $(CHECKS)/scan/cells.v" > $(CHECKS)/scan/cells.log 2>&1 || (cat $(CHECKS)/scan/cells.log; exit 1)
	python3 scripts/scan_chains.py $(NETLIST) --expect $(STITCH_LOG) --output $(CHECKS)/scan/chains.args --write-cut $(CHECKS)/scan/cut.v > $(CHECKS)/scan/chains.log || (cat $(CHECKS)/scan/chains.log; exit 1)
	printf '%s\n' $(CHECKS)/scan/cells.v tb/models/sg13g2_slgcp_1.sv $(CHECK_SRAM) $(NETLIST) tb/ptk_scan_tb.sv > $(CHECKS)/scan/files.f
	$(CHECK_SIM) ptk_scan_tb -f $(CHECKS)/scan/files.f $$(cat $(CHECKS)/scan/chains.args) > $(CHECKS)/scan/shift.log 2>&1 || (tail -20 $(CHECKS)/scan/shift.log; exit 1)
	grep "^SCAN" $(CHECKS)/scan/shift.log
	! python3 scripts/scan_chains.py $(CHECKS)/scan/cut.v --expect $(STITCH_LOG) > $(CHECKS)/scan/cut_chains.log
	grep -q "^FAIL chain 4" $(CHECKS)/scan/cut_chains.log
	printf '%s\n' $(CHECKS)/scan/cells.v tb/models/sg13g2_slgcp_1.sv $(CHECK_SRAM) $(CHECKS)/scan/cut.v tb/ptk_scan_tb.sv > $(CHECKS)/scan/cut_files.f
	! $(CHECK_SIM) ptk_scan_tb -f $(CHECKS)/scan/cut_files.f $$(cat $(CHECKS)/scan/chains.args) > $(CHECKS)/scan/cut_shift.log 2>&1
	grep -q "^SCAN FAIL chain 4" $(CHECKS)/scan/cut_shift.log
	@echo "scan shift seen to fail on a copy with one flop of chain 4 bypassed"

# bridge mutant with register_read no longer masked by history_access, against the original at every output
SURVIVOR       = $(CHECKS)/survivors
SURVIVOR_FILES = rtl/ptk_sync.sv rtl/ptk_reset_sync.sv tb/models/sg13g2_slgcp_1.sv rtl/ptk_clock_gate.sv \
                 rtl/ptk_ahb_bridge.sv tests/survivors/bridge_miter.sv
SURVIVOR_LINE  = assign register_read = execute & ~held_write & ~history_access;

survivor-proof: survivor-background background-compare
	mkdir -p $(SURVIVOR)/changed $(SURVIVOR)/broken
	sed -e 's/^module ptk_ahb_bridge (/module ptk_ahb_bridge_changed (/' -e "s/$(SURVIVOR_LINE)/assign register_read = execute \& ~held_write \& 1'b1;/" rtl/ptk_ahb_bridge.sv > $(SURVIVOR)/changed/changed.sv
	sed -e 's/^module ptk_ahb_bridge (/module ptk_ahb_bridge_changed (/' -e "s/$(SURVIVOR_LINE)/assign register_read = execute \& ~held_write \& 1'b0;/" rtl/ptk_ahb_bridge.sv > $(SURVIVOR)/broken/changed.sv
	grep -q "held_write & 1'b1;" $(SURVIVOR)/changed/changed.sv
	grep -q "held_write & 1'b0;" $(SURVIVOR)/broken/changed.sv
	for variant in changed broken; do \
	  (cat tests/survivors/bridge.sby; printf '\n[files]\n'; printf '$(CURDIR)/%s\n' $(SURVIVOR_FILES); echo $(abspath $(SURVIVOR))/$$variant/changed.sv) > $(SURVIVOR)/$$variant/bridge.sby; \
	done
	cd $(SURVIVOR)/broken && ! sby -f -d proof bridge.sby prove > proof.log 2>&1
	grep -q "DONE (FAIL" $(SURVIVOR)/broken/proof.log
	@echo "bridge proof seen to fail with register_read stuck at 0: $$(grep -o 'failed assertion.*' $(SURVIVOR)/broken/proof.log | head -1)"
	cd $(SURVIVOR)/changed && ! sby -f -d cancel bridge.sby cancel > cancel.log 2>&1
	grep -q "DONE (FAIL" $(SURVIVOR)/changed/cancel.log
	@echo "history read dropped by the fabric reset reached: $$(grep -o 'failed assertion.*' $(SURVIVOR)/changed/cancel.log | head -1)"
	cd $(SURVIVOR)/changed && sby -f -d proof bridge.sby prove > proof.log 2>&1 || (tail -20 proof.log; exit 1)
	grep "DONE (PASS" $(SURVIVOR)/changed/proof.log

# background mutant: raster order out of ptk_pixel_in, bank-1 spacing of the original under that order
PIXEL_FILES    = rtl/ptk_pixel_in.sv tests/survivors/pixel_order.sv tests/survivors/pixel_check.sv
SPACING_FILES  = tb/models/sg13g2_slgcp_1.sv rtl/ptk_clock_gate.sv tests/survivors/bank_word.sv rtl/ptk_background.sv \
                 tests/survivors/pixel_order.sv tests/survivors/bank_spacing.sv tests/survivors/spacing_check.sv
READY_LINE     = s_axis_tready <= run & ~restart & ~clearing & ~throttle
COLUMN_LINE    = col      <= col + 7'd1;

survivor-background:
	mkdir -p $(SURVIVOR)/pixel $(SURVIVOR)/pixel_ready $(SURVIVOR)/pixel_fill $(SURVIVOR)/spacing
	cp rtl/ptk_pixel_in.sv $(SURVIVOR)/pixel/ptk_pixel_in.sv
	sed -e 's/$(READY_LINE)/s_axis_tready <= run \& ~restart \& ~throttle/' rtl/ptk_pixel_in.sv > $(SURVIVOR)/pixel_ready/ptk_pixel_in.sv
	sed -e "s/$(COLUMN_LINE)/col      <= fill_step ? col : col + 7'd1;/" rtl/ptk_pixel_in.sv > $(SURVIVOR)/pixel_fill/ptk_pixel_in.sv
	grep -q "run & ~restart & ~throttle" $(SURVIVOR)/pixel_ready/ptk_pixel_in.sv
	grep -q "fill_step ? col" $(SURVIVOR)/pixel_fill/ptk_pixel_in.sv
	for variant in pixel pixel_ready pixel_fill; do \
	  (cat tests/survivors/pixel.sby; printf '\n[files]\n'; echo $(abspath $(SURVIVOR))/$$variant/ptk_pixel_in.sv; printf '$(CURDIR)/%s\n' $(filter-out rtl/ptk_pixel_in.sv,$(PIXEL_FILES))) > $(SURVIVOR)/$$variant/pixel.sby; \
	done
	for variant in pixel_ready pixel_fill; do \
	  (cd $(SURVIVOR)/$$variant && ! sby -f -d proof pixel.sby prove > proof.log 2>&1) || exit 1; \
	  grep -q "DONE (FAIL" $(SURVIVOR)/$$variant/proof.log || exit 1; \
	done
	@echo "order proof seen to fail with ready ignoring the clearing and with fill beats not counted: $$(grep -o 'failed assertion.*' $(SURVIVOR)/pixel_fill/proof.log | head -1)"
	cd $(SURVIVOR)/pixel && sby -f -d proof pixel.sby prove > proof.log 2>&1 || (tail -20 proof.log; exit 1)
	grep "DONE (PASS" $(SURVIVOR)/pixel/proof.log
	(cat tests/survivors/spacing.sby; printf '\n[files]\n'; printf '$(CURDIR)/%s\n' $(SPACING_FILES)) > $(SURVIVOR)/spacing/spacing.sby
	cd $(SURVIVOR)/spacing && ! sby -f -d order_free spacing.sby order_free > order_free.log 2>&1
	grep -q "DONE (FAIL" $(SURVIVOR)/spacing/order_free.log
	@echo "spacing proof seen to fail on a stream in no order: $$(grep -o 'failed assertion.*' $(SURVIVOR)/spacing/order_free.log | head -1)"
	cd $(SURVIVOR)/spacing && sby -f -d proof spacing.sby prove > proof.log 2>&1 || (tail -20 proof.log; exit 1)
	grep "DONE (PASS" $(SURVIVOR)/spacing/proof.log

# the background mutant against the original under the order and the spacing, with the relation between the two copies
COMPARE_FILES = tb/models/sg13g2_slgcp_1.sv rtl/ptk_clock_gate.sv tests/survivors/bank_word.sv rtl/ptk_background.sv \
                tests/survivors/pixel_order.sv tests/survivors/bank_spacing.sv tests/survivors/background_invariant.sv \
                tests/survivors/background_miter.sv
HOLD_LINE     = assign hold = write_here \& (read_here | held_valid);

background-compare:
	mkdir -p $(SURVIVOR)/background $(SURVIVOR)/background_bank0
	sed -e 's/^module ptk_background (/module ptk_background_changed (/' -e "s/$(HOLD_LINE)/assign hold = write_here \& ((bank == 1) ? 1'b1 : (read_here | held_valid));/" rtl/ptk_background.sv > $(SURVIVOR)/background/changed.sv
	sed -e 's/^module ptk_background (/module ptk_background_changed (/' -e "s/$(HOLD_LINE)/assign hold = write_here \& ((bank == 0) ? 1'b1 : (read_here | held_valid));/" rtl/ptk_background.sv > $(SURVIVOR)/background_bank0/changed.sv
	grep -q "(bank == 1) ? 1'b1" $(SURVIVOR)/background/changed.sv
	grep -q "(bank == 0) ? 1'b1" $(SURVIVOR)/background_bank0/changed.sv
	for variant in background background_bank0; do \
	  (cat tests/survivors/background.sby; printf '\n[files]\n'; printf '$(CURDIR)/%s\n' $(COMPARE_FILES); echo $(abspath $(SURVIVOR))/$$variant/changed.sv) > $(SURVIVOR)/$$variant/background.sby; \
	done
	cd $(SURVIVOR)/background && ! sby -f -d order_free background.sby order_free > order_free.log 2>&1
	grep -q "DONE (FAIL" $(SURVIVOR)/background/order_free.log
	@echo "comparison seen to fail on a stream in no order: $$(grep -o 'failed assertion.*' $(SURVIVOR)/background/order_free.log | head -1)"
	cd $(SURVIVOR)/background_bank0 && ! sby -f -d reach background.sby reach > reach.log 2>&1
	grep -q "DONE (FAIL" $(SURVIVOR)/background_bank0/reach.log
	@echo "comparison seen to fail with the change in bank 0: $$(grep -o 'failed assertion.*' $(SURVIVOR)/background_bank0/reach.log | head -1)"
	cd $(SURVIVOR)/background && sby -f -d cover background.sby cover > cover.log 2>&1 || (tail -5 cover.log; exit 1)
	grep -q "DONE (PASS" $(SURVIVOR)/background/cover.log
	@echo "copy parked alone at the tracked address, with a partial mask: $$(grep -o 'reached cover statement.*' $(SURVIVOR)/background/cover.log | grep -o 'step.*')"
	cd $(SURVIVOR)/background && sby -f -d proof background.sby prove > proof.log 2>&1 || (tail -5 proof.log; exit 1)
	grep "DONE (PASS" $(SURVIVOR)/background/proof.log

# the bench runs on the RTL and on a copy with the background mutant, bank 1 probed in both; a measurement, not a check
background-runs:
	python3 tests/survivors/background_runs.py $(CHECKS)/background-runs --build "$(BENCH_BUILD)" --models "$(CHECK_SRAM)" --jobs 1
