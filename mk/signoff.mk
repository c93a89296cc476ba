# Whole sign-off

.PHONY: utilization utilization-case signoff signoff-levels

# Routed utilization of the partition against its 53%
utilization: $(PART)/6_final.odb
	ODB=$< $(OPENROAD) scripts/utilization.tcl

# The utilization check must fail on the partition's floorplan, which holds no scan flops, tree or repair
utilization-case: $(PART)/2_1_floorplan.odb
	! ODB=$< $(OPENROAD) scripts/utilization.tcl

# Build both levels to GDS and run the sign-off command on each
# The partition runs first, because the top's IR drop takes each partition's power from the partition's run.
signoff-levels:
	$(MAKE) --no-print-directory part-route part-abstract $(PART)/6_final.png
	signoff run signoff/fbd_part.toml --record -j $(SIGNOFF_CORES) || true
	$(MAKE) --no-print-directory top-route
	signoff run signoff/fbd_top.toml --record -j $(SIGNOFF_CORES) || true

# Then every own check that needs the routed levels, going on past a failure so that all are reported
signoff: signoff-levels
	@status=0; \
	for config in fbd_part fbd_top; do \
	    verdict=$$(python3 -c "import json; print(json.load(open('build/signoff/$$config/report.json'))['verdict'])") || verdict=missing; \
	    echo "signoff: $$config $$verdict"; [ "$$verdict" = PASS ] || status=1; \
	done; \
	for check in utilization utilization-case top-tm2-spacing gated-flops probe signoff-own; do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL"; fi; exit $$status
