# worst association loop path with its clock paths, from whole sign-off runs of the base and the revision
# the tables name each run by its folder and by the commit given in LOOP_COMMIT and LOOP_ECO_COMMIT
LOOP_RUN     ?= build/signoff/ptk
LOOP_ECO_RUN ?= build/signoff/ptk_eco
LOOP_SETUP   := timing/func/slow_1p08V_125C/setup.rpt
LOOP_CHECKS  := build/loop-clock

.PHONY: loop-tables loop-tables-failures
loop-tables: loop-tables-failures
	@test -n "$(LOOP_COMMIT)" -a -n "$(LOOP_ECO_COMMIT)" || \
	  (echo "FAIL loop-tables: give LOOP_COMMIT and LOOP_ECO_COMMIT, the commits of $(LOOP_RUN) and $(LOOP_ECO_RUN)"; exit 1)
	python3 scripts/loop_clock_paths.py --report $(LOOP_RUN)/$(LOOP_SETUP) $(LOOP_COMMIT) --into doc/clocking.rst
	python3 scripts/loop_clock_paths.py --report $(LOOP_RUN)/$(LOOP_SETUP) $(LOOP_COMMIT) \
	  --report $(LOOP_ECO_RUN)/$(LOOP_SETUP) $(LOOP_ECO_COMMIT) --into runs/eco.rst

# the script must fail on a copy of the base report without its loop paths and on one cut inside the worst of them
loop-tables-failures:
	@test -f $(LOOP_RUN)/$(LOOP_SETUP) || (echo "FAIL loop-tables: no $(LOOP_RUN)/$(LOOP_SETUP)"; exit 1)
	mkdir -p $(LOOP_CHECKS)
	sed -E '/^Startpoint: u_tracker\.(claimed|valid)\[/,/slack \(/d' $(LOOP_RUN)/$(LOOP_SETUP) > $(LOOP_CHECKS)/no_loop.rpt
	! python3 scripts/loop_clock_paths.py --report $(LOOP_CHECKS)/no_loop.rpt none 2> $(LOOP_CHECKS)/no_loop.log
	grep -q "^FAIL loop_clock_paths: .* holds no claimed/valid loop path" $(LOOP_CHECKS)/no_loop.log
	awk '/^Startpoint: u_tracker\.(claimed|valid)\[/ { loop = 1 } loop && /clock reconvergence pessimism/ { exit } { print }' \
	  $(LOOP_RUN)/$(LOOP_SETUP) > $(LOOP_CHECKS)/cut_loop.rpt
	! python3 scripts/loop_clock_paths.py --report $(LOOP_CHECKS)/cut_loop.rpt none 2> $(LOOP_CHECKS)/cut_loop.log
	grep -q "^FAIL loop_clock_paths: path from line [0-9]* ends without a slack line" $(LOOP_CHECKS)/cut_loop.log
	@echo "loop table script seen to fail: $$(cat $(LOOP_CHECKS)/no_loop.log) / $$(cat $(LOOP_CHECKS)/cut_loop.log)"

# where the loop's registers hang in the routed clock tree; the summary must fail on a log without them
.PHONY: loop-tree
loop-tree: $(BUILD)/route.odb
	mkdir -p $(LOOP_CHECKS)
	$(LAYOUT) flow/loop_tree.tcl > $(LOOP_CHECKS)/tree.log 2>&1 || (tail -20 $(LOOP_CHECKS)/tree.log; exit 1)
	python3 scripts/loop_tree.py $(LOOP_CHECKS)/tree.log
	! python3 scripts/loop_tree.py /dev/null 2> $(LOOP_CHECKS)/tree_empty.log
	grep -q "^FAIL loop_tree: 0 loop registers" $(LOOP_CHECKS)/tree_empty.log
