# Project checks

CHECKS_DIR ?= build/checks
PART_NETLIST ?= build/fbd_part/1_synth.v
TOP_NETLIST ?= build/fbd_top/1_synth.v

.PHONY: proof fourstate probe gated-flops

proof:
	@mkdir -p $(CHECKS_DIR)/proof
	cd formal && sby -f --prefix ../$(CHECKS_DIR)/proof/part_gate part_gate.sby prove line cover

fourstate:
	./scripts/icarus_check.sh fourstate

probe:
	./scripts/icarus_check.sh probe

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

# Run every own check that needs both routed levels, and go on past a failure so that all are reported
signoff-own:
	@status=0; for check in scan-shift flat-timing power-figures power-figures-case ir-sum; do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff-own: $$check FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff-own: PASS"; else echo "signoff-own: FAIL"; fi; exit $$status
