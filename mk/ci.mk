# Continuous integration

SIGNOFF_CORES := 8

.PHONY: ci ci-model ci-cases ci-bench ci-flow ci-early ci-checks

ci: ci-model ci-cases ci-bench ci-flow ci-early ci-checks
	@echo "ci: every step passed"

# Test the reference model
ci-model:
	python3 model/test_model.py

# Compare the committed cases with the generator's output
ci-cases:
	python3 model/gen_cases.py
	@git diff --quiet -- tests/cases || { git diff --stat -- tests/cases; echo "ci: tests/cases differ from model/gen_cases.py"; exit 1; }

# Run the testbench, its mutants and coverage at both levels
ci-bench:
	signoff run signoff/fbd_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_top
	signoff run signoff/fbd_part.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_part

# Place the partition, then the top against views of the placed partition
ci-flow: part-place top-synth ci-top-place

# Views of the placed partition, so that the top is placed without routing the partition first
# They carry placement estimates of the partition's wires and ideal clocks, which serve the top's placement
# and its floorplan and spare checks, not its timing.
CI_PART_VIEWS := build/ci/part_views
.PHONY: ci-part-views ci-top-place
ci-part-views: $(PART)/3_3_detail_place.odb
	@mkdir -p $(CI_PART_VIEWS)
	for corner in slow typ fast; do \
	    CORNER=$$corner ODB=$< VIEWS=$(CI_PART_VIEWS) $(OPENROAD) flow/fbd_part/abstract.tcl \
	        > $(CI_PART_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(CI_PART_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

ci-top-place: ci-part-views
	$(MAKE) --no-print-directory top-place PART_VIEWS=$(CI_PART_VIEWS)

# Hold both levels' constraints to the limits, each on the database that CI placed
ci-early: part-early ci-top-place
	$(MAKE) --no-print-directory top-place-early PART_VIEWS=$(CI_PART_VIEWS)

# Run the project's own checks
ci-checks: proof fourstate probe merge-cost gated-flops utilization-case clock-slew-case part-check-case
