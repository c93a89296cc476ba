# Project checks

CHECKS_DIR ?= build/checks
PART_NETLIST ?= build/fbd_part/1_synth.v
TOP_NETLIST ?= build/fbd_top/1_synth.v

.PHONY: proof fourstate probe merge-cost gated-flops

proof:
	@mkdir -p $(CHECKS_DIR)/proof
	cd formal && sby -f --prefix ../$(CHECKS_DIR)/proof/part_gate part_gate.sby prove line cover

fourstate:
	./scripts/icarus_check.sh fourstate

probe:
	./scripts/icarus_check.sh probe

# Labeler run cost at both ends of the accepted merge-queue depths, going on past a failure
merge-cost:
	@status=0; for depth in 4 16; do \
	    ./scripts/icarus_check.sh merge_cost MERGE_QUEUE_DEPTH=$$depth || status=1; \
	done; exit $$status

gated-flops: $(PART_NETLIST) $(TOP_NETLIST)
	python3 scripts/gated_flops.py --part $(PART_NETLIST) --top $(TOP_NETLIST)

# Checks on the routed levels
# Each reads the views that sign-off exported from both levels, unless a variable names others.
CHECKS2_DIR ?= build/checks2
PART_FINAL_NETLIST ?= build/signoff/fbd_part/layout/final.v
TOP_FINAL_NETLIST ?= build/signoff/fbd_top/layout/final.v
PART_CORNER_SPEF ?= build/signoff/fbd_part/parasitics/CORNER.spef
TOP_CORNER_SPEF ?= build/signoff/fbd_top/parasitics/CORNER.spef
SIGNOFF_TOP_REPORT ?= build/signoff/fbd_top/report.json
SIGNOFF_PART_REPORT ?= build/signoff/fbd_part/report.json
SIGNOFF_TOP_NAME ?= fbd_top

.PHONY: scan-shift flat-timing power-figures power-figures-case ir-sum signoff-own

scan-shift:
	python3 scripts/scan_shift.py --part $(PART_FINAL_NETLIST) --top $(TOP_FINAL_NETLIST) --work $(CHECKS2_DIR)/scan

flat-timing:
	PART_NETLIST=$(PART_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST) PART_SPEF=$(PART_CORNER_SPEF) \
	    TOP_SPEF=$(TOP_CORNER_SPEF) WORK_DIR=$(CHECKS2_DIR)/flat ./scripts/flat_timing.sh

POWER_ARGS = --part $(PART_FINAL_NETLIST) --top $(TOP_FINAL_NETLIST) --part-spef $(PART_CORNER_SPEF) \
    --top-spef $(TOP_CORNER_SPEF) --signoff $(SIGNOFF_TOP_REPORT) --signoff-part $(SIGNOFF_PART_REPORT)

power-figures:
	python3 scripts/power_figures.py $(POWER_ARGS) --work $(CHECKS2_DIR)/power

# The power check must fail when the idle activity is that of full load
# The case reads the activity of the last power-figures run, with the full-load file in place of the idle one.
POWER_CASE_DIR = $(CHECKS2_DIR)/power_case

power-figures-case:
	rm -rf $(POWER_CASE_DIR)
	mkdir -p $(POWER_CASE_DIR)
	cp $(CHECKS2_DIR)/power/*_close.log $(CHECKS2_DIR)/power/*.cmd $(POWER_CASE_DIR)/
	for window in full partial run; do ln -s ../power/$$window.saif $(POWER_CASE_DIR)/$$window.saif; done
	ln -s ../power/full.saif $(POWER_CASE_DIR)/idle.saif
	@status=0; python3 scripts/power_figures.py $(POWER_ARGS) --work $(POWER_CASE_DIR) --reuse-activity \
	    > $(POWER_CASE_DIR)/check.log 2>&1 || status=$$?; cat $(POWER_CASE_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^\[power\] slow idle .*(limit 15%): FAIL$$" $(POWER_CASE_DIR)/check.log; then \
	    echo "power-figures-case: the check failed on idle activity equal to full load, as it must"; \
	else \
	    echo "power-figures-case: FAIL, the check did not fail on the idle ratio"; exit 1; \
	fi

ir-sum:
	python3 scripts/ir_sum.py --part $(SIGNOFF_PART_REPORT) --top $(SIGNOFF_TOP_REPORT) --top-name $(SIGNOFF_TOP_NAME) --power $(CHECKS2_DIR)/power/figures.json

# Clock distribution targets, flat over both levels at the slow corner
# The check reads sign-off's exported netlists and wires unless the CLOCK_ variables name others, and fails
# where a target is missed or the measurement does not finish.
CLOCK_PART_NETLIST ?= $(PART_FINAL_NETLIST)
CLOCK_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
CLOCK_PART_SPEF ?= $(subst CORNER,slow_1p08V_125C,$(PART_CORNER_SPEF))
CLOCK_TOP_SPEF ?= $(subst CORNER,slow_1p08V_125C,$(TOP_CORNER_SPEF))
CLOCK_TARGETS_LOG ?= $(CHECKS2_DIR)/clock_targets.log

.PHONY: clock-targets clock-targets-flow clock-targets-case

clock-targets:
	@mkdir -p $(dir $(CLOCK_TARGETS_LOG))
	@echo "clock-targets: $(CLOCK_TOP_NETLIST) over $(CLOCK_PART_NETLIST)"
	@CORNER=slow PART_NETLIST=$(CLOCK_PART_NETLIST) TOP_NETLIST=$(CLOCK_TOP_NETLIST) PART_SPEF=$(CLOCK_PART_SPEF) \
	    TOP_SPEF=$(CLOCK_TOP_SPEF) sta -no_init -no_splash -exit scripts/clock_insertion.tcl > $(CLOCK_TARGETS_LOG) 2>&1; \
	grep "^insertion" $(CLOCK_TARGETS_LOG); \
	grep -q "^insertion: done" $(CLOCK_TARGETS_LOG) || { echo "clock-targets: FAIL, the measurement did not finish"; exit 1; }; \
	grep -q "^insertion targets: PASS" $(CLOCK_TARGETS_LOG) || { echo "clock-targets: FAIL"; exit 1; }; \
	echo "clock-targets: PASS"

# The same targets on the flow's own final databases of both levels, before sign-off
clock-targets-flow:
	$(MAKE) --no-print-directory clock-targets CLOCK_PART_NETLIST=$(PART)/6_final.v CLOCK_TOP_NETLIST=$(TOP)/6_final.v \
	    CLOCK_PART_SPEF=$(PART)/6_final_slow.spef CLOCK_TOP_SPEF=$(TOP)/6_final_slow.spef \
	    CLOCK_TARGETS_LOG=$(CHECKS2_DIR)/clock_targets_flow.log

# The check must fail on a top whose end buffer of partition 1 is a delay cell
# The case copies the flow's final top netlist with that one cell changed, and passes only if the pin spread fails.
CLOCK_CASE_DIR = $(CHECKS2_DIR)/clock_case

clock-targets-case:
	@mkdir -p $(CLOCK_CASE_DIR)
	sed 's/^ *sg13g2_buf_16 clock_end_1 (/ sg13g2_dlygate4sd3_1 clock_end_1 (/' $(TOP)/6_final.v > $(CLOCK_CASE_DIR)/fbd_top.v
	@test "$$(grep -c '^ *sg13g2_dlygate4sd3_1 clock_end_1 (' $(CLOCK_CASE_DIR)/fbd_top.v)" = 1 || \
	    { echo "clock-targets-case: FAIL, the end buffer of partition 1 was not found"; exit 1; }
	@status=0; $(MAKE) --no-print-directory clock-targets CLOCK_PART_NETLIST=$(PART)/6_final.v \
	    CLOCK_TOP_NETLIST=$(CLOCK_CASE_DIR)/fbd_top.v CLOCK_PART_SPEF=$(PART)/6_final_slow.spef \
	    CLOCK_TOP_SPEF=$(TOP)/6_final_slow.spef CLOCK_TARGETS_LOG=$(CLOCK_CASE_DIR)/clock_targets.log || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^insertion target partition pin spread .*: FAIL$$" $(CLOCK_CASE_DIR)/clock_targets.log; then \
	    echo "clock-targets-case: the check failed on a late partition pin, as it must"; \
	else \
	    echo "clock-targets-case: FAIL, the check did not fail on the pin spread"; exit 1; \
	fi

# Run every own check that needs both routed levels, and the merge cost check on the RTL
# Go on past a failure so that all are reported.
signoff-own:
	@status=0; for check in scan-shift flat-timing power-figures power-figures-case ir-sum clock-targets merge-cost; do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff-own: $$check FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff-own: PASS"; else echo "signoff-own: FAIL"; fi; exit $$status
