# Hand-off views

# The views are taken from the signed-off databases and sign-off's own exports, and no flow stage is run for
# them. The signed-off files are therefore never prerequisites here, because their rules would rebuild any stage
# whose inputs have changed since sign-off. Their digests stand in for them.
HANDOFF := build/handoff
HANDOFF_PART := $(HANDOFF)/fbd_part
HANDOFF_TOP := $(HANDOFF)/fbd_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_OPENROAD := openroad -threads 4 -no_init -exit
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Source folders of each level
HANDOFF_RELEASE := 2.1
HANDOFF_LEVELS := fbd_part fbd_top
HANDOFF_SOURCE_fbd_part := build/fbd_part
HANDOFF_SIGNOFF_fbd_part := build/signoff/fbd_part
HANDOFF_SOURCE_fbd_top := build/fbd_top
HANDOFF_SIGNOFF_fbd_top := build/signoff/fbd_top

# Scripts and make stages that wrote the netlist and the layout in each source folder
HANDOFF_NETLIST_BY_fbd_part := flow/fbd_part/final.tcl part-final
HANDOFF_LAYOUT_BY_fbd_part := flow/common/stream_gds.py part-gds
HANDOFF_NETLIST_BY_fbd_top := flow/fbd_top/final.tcl top-final
HANDOFF_LAYOUT_BY_fbd_top := flow/fbd_top/merge_partition.py top-gds
handoff_made_by = $(or $(HANDOFF_$(1)_BY_$(notdir $(HANDOFF_SOURCE_$(2)))), \
    $(error handoff: no stage is known to write $(HANDOFF_SOURCE_$(2))))

# Sign-off's names of the corners
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS), \
    $(addprefix $(HANDOFF_SOURCE_$(level))/6_final, .odb .v .gds .spef _slow.spef _fast.spef) \
    $(HANDOFF_SIGNOFF_$(level))/layout/final.odb $(HANDOFF_SIGNOFF_$(level))/report.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_$(level))/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF_SIGNOFF_$(level))/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/effective.sdc))) \
    $(HANDOFF_SOURCE_fbd_part)/fbd_part.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE_fbd_part)/fbd_part_$(corner).lib) \
    constraints/fbd_top.func.sdc

HANDOFF_SPEF_PAIRS := 6_final_slow.spef:$(SIGNOFF_CORNER_slow).spef 6_final.spef:$(SIGNOFF_CORNER_typ).spef \
    6_final_fast.spef:$(SIGNOFF_CORNER_fast).spef

# Check the signed-off inputs and take their digests
# Sign-off's exports must be of the signed-off layout, and its extracted wires those of the flow, whose
# nominal and scaled files differ from them only in the date and the hierarchy divider.
$(HANDOFF)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo "handoff: checking the signed-off inputs"
	@$(foreach level,$(HANDOFF_LEVELS),echo "handoff: $(level) from $(HANDOFF_SOURCE_$(level)) \
	    ($(lastword $(call handoff_made_by,NETLIST,$(level))), $(lastword $(call handoff_made_by,LAYOUT,$(level)))) \
	    and $(HANDOFF_SIGNOFF_$(level))";)
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	    [ -f $$file ] || { echo "handoff: missing signed-off input $$file"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL: build the source folders and run sign-off on them first"; exit 1; fi
	@for folders in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SOURCE_$(level)):$(HANDOFF_SIGNOFF_$(level))); do \
	    source=$${folders%%:*}; exports=$${folders##*:}; \
	    cmp -s $$source/6_final.odb $$exports/layout/final.odb || \
	        { echo "handoff: FAIL: $$exports was not run on $$source/6_final.odb"; exit 1; }; \
	    for pair in $(HANDOFF_SPEF_PAIRS); do \
	        flow=$$source/$${pair%%:*}; signoff=$$exports/parasitics/$${pair##*:}; \
	        cmp -s <(grep -v '^\*DATE\|^\*DIVIDER' $$flow) <(grep -v '^\*DATE\|^\*DIVIDER' $$signoff) || \
	            { echo "handoff: FAIL: $$signoff differs from $$flow"; exit 1; }; \
	    done; \
	done
	@sha256sum $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: signed-off inputs changed"; fi

# Rebuild every view when the commit changes, so that the manifest names the commit of every file
$(HANDOFF)/commit.txt: FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse HEAD); [ -z "$$(git status --porcelain)" ] || commit=$$commit-dirty; \
	if [ "$$commit" != "$$(cat $@ 2>/dev/null)" ]; then echo $$commit > $@; echo "handoff: views of commit $$commit"; fi

HANDOFF_BASE := $(HANDOFF)/inputs.sha256 $(HANDOFF)/commit.txt

define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@
endef

# Views that both levels hand off alike
define level_views
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_BASE)
	$$(call handoff_copy,$(HANDOFF_SOURCE_$(1))/6_final.gds)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_BASE)
	$$(call handoff_copy,$(HANDOFF_SOURCE_$(1))/6_final.v)

$(HANDOFF)/$(1)/$(1).pg.v: $(HANDOFF_BASE) flow/handoff/netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	SOURCE_DIR=$(HANDOFF_SOURCE_$(1)) OUT=$$@ $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl 2>&1 | \
	    tee $(HANDOFF_LOGS)/$(1)_netlist.log

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(corner).spef: $(HANDOFF_BASE)
	$$(call handoff_copy,$(HANDOFF_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(corner).$(mode).sdc: $(HANDOFF_BASE) flow/handoff/constraints.py
	@mkdir -p $$(@D)
	python3 flow/handoff/constraints.py --mode $(mode) --corner $(corner) --out $$@ \
	    --signoff $(HANDOFF_SIGNOFF_$(1))/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/effective.sdc
))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_views,$(level))))

# Partition abstract, with the antenna figures of its pins
$(HANDOFF_PART)/fbd_part.lef: $(HANDOFF_BASE) flow/handoff/abstract_pins.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	ODB=$(HANDOFF_SOURCE_fbd_part)/6_final.odb LEF_IN=$(HANDOFF_SOURCE_fbd_part)/fbd_part.lef LEF_OUT=$@ \
	    openroad -python -threads 4 -no_init -exit flow/handoff/abstract_pins.py 2>&1 | tee $(HANDOFF_LOGS)/fbd_part_pins.log

# The partition's timing views are those that the top was built with
$(HANDOFF_PART)/fbd_part_%.lib: $(HANDOFF_BASE)
	$(call handoff_copy,$(HANDOFF_SOURCE_fbd_part)/fbd_part_$*.lib)

# Top abstract from the routed top, with its supply pins completed and the antenna figures of its pins
$(HANDOFF)/work/fbd_top.lef: $(HANDOFF_BASE) flow/handoff/top_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	SOURCE_DIR=$(HANDOFF_SOURCE_fbd_top) OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/top_abstract.tcl 2>&1 | \
	    tee $(HANDOFF_LOGS)/fbd_top_abstract.log

$(HANDOFF_TOP)/fbd_top.lef: $(HANDOFF)/work/fbd_top.lef $(HANDOFF_PART)/fbd_part.lef flow/handoff/abstract_pins.py
	@mkdir -p $(@D)
	ODB=$(HANDOFF_SOURCE_fbd_top)/6_final.odb LEF_IN=$< LEF_OUT=$@ BLOCK_LEFS=$(HANDOFF_PART)/fbd_part.lef SUPPLY_LAYER=TopMetal2 \
	    openroad -python -threads 4 -no_init -exit flow/handoff/abstract_pins.py 2>&1 | tee $(HANDOFF_LOGS)/fbd_top_pins.log

# Top timing views, one session per corner
# A session with several corners loaded gives the fast view the slow corner's delays.
$(HANDOFF_TOP)/fbd_top_%.lib: $(HANDOFF_BASE) flow/handoff/top_liberty.tcl $(TOP_VIEWS) constraints/fbd_top.func.sdc
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	SOURCE_DIR=$(HANDOFF_SOURCE_fbd_top) PART_VIEWS=$(HANDOFF_SOURCE_fbd_part) CORNER=$* OUT=$@ \
	    $(HANDOFF_OPENROAD) flow/handoff/top_liberty.tcl 2>&1 | tee $(HANDOFF_LOGS)/fbd_top_liberty_$*.log

# Every file of each folder
HANDOFF_PART_VIEWS := $(addprefix $(HANDOFF_PART)/fbd_part, .gds .v .pg.v .lef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(corner).$(mode).sdc)))
HANDOFF_TOP_VIEWS := $(subst fbd_part,fbd_top,$(HANDOFF_PART_VIEWS))

# Read every view back
$(HANDOFF_LOGS)/%_readback.log: flow/handoff/readback.tcl flow/handoff/readback_physical.tcl flow/handoff/check_gds.py
	@mkdir -p $(@D)
	@echo "handoff: reading back the views of $*"
	$(PYTHON_EXE) flow/handoff/check_gds.py --gds $(HANDOFF)/$*/$*.gds --top $* --lef $(HANDOFF)/$*/$*.lef \
	    $(if $(filter fbd_top,$*),--blocks fbd_part) 2>&1 | tee $@.partial
	DESIGN=$* FOLDER=$(HANDOFF)/$* SOURCE_DIR=$(HANDOFF_SOURCE_$*) $(HANDOFF_OPENROAD) flow/handoff/readback_physical.tcl \
	    2>&1 | tee -a $@.partial
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    DESIGN=$* FOLDER=$(HANDOFF)/$* SIGNOFF_DIR=$(HANDOFF_SIGNOFF_$*) MODE=$$mode CORNER=$$corner \
	        $(HANDOFF_OPENROAD) flow/handoff/readback.tcl 2>&1 | \
	        tee -a $@.partial || exit 1; \
	done; done
	mv $@.partial $@

$(HANDOFF_LOGS)/fbd_part_readback.log: $(HANDOFF_PART_VIEWS)
$(HANDOFF_LOGS)/fbd_top_readback.log: $(HANDOFF_TOP_VIEWS) $(HANDOFF_PART_VIEWS)

# Manifests, written once the views have been read back
COMMIT_VIEWS := flow/handoff/manifest.py $(HANDOFF)/commit.txt
$(HANDOFF_PART)/MANIFEST.csv: $(HANDOFF_LOGS)/fbd_part_readback.log $(COMMIT_VIEWS)
	python3 flow/handoff/manifest.py --folder $(@D) --release $(HANDOFF_RELEASE) \
	    --entry fbd_part.gds $(call handoff_made_by,LAYOUT,fbd_part) $(HANDOFF_SOURCE_fbd_part)/6_final.gds \
	    --entry fbd_part.v $(call handoff_made_by,NETLIST,fbd_part) $(HANDOFF_SOURCE_fbd_part)/6_final.v \
	    --entry fbd_part.pg.v flow/handoff/netlist.tcl handoff $(HANDOFF_SOURCE_fbd_part)/6_final.odb \
	    --entry fbd_part.lef flow/handoff/abstract_pins.py handoff $(HANDOFF_SOURCE_fbd_part)/fbd_part.lef \
	    $(foreach corner,$(HANDOFF_CORNERS), \
	        --entry fbd_part_$(corner).lib flow/fbd_part/abstract.tcl part-abstract \
	            $(HANDOFF_SOURCE_fbd_part)/fbd_part_$(corner).lib \
	        --entry fbd_part_$(corner).spef signoff signoff \
	            $(HANDOFF_SIGNOFF_fbd_part)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	        --entry fbd_part_$(corner).$(mode).sdc flow/handoff/constraints.py handoff \
	            $(HANDOFF_SIGNOFF_fbd_part)/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/effective.sdc))

$(HANDOFF_TOP)/MANIFEST.csv: $(HANDOFF_LOGS)/fbd_top_readback.log $(COMMIT_VIEWS)
	python3 flow/handoff/manifest.py --folder $(@D) --release $(HANDOFF_RELEASE) \
	    --entry fbd_top.gds $(call handoff_made_by,LAYOUT,fbd_top) $(HANDOFF_SOURCE_fbd_top)/6_final.gds \
	    --entry fbd_top.v $(call handoff_made_by,NETLIST,fbd_top) $(HANDOFF_SOURCE_fbd_top)/6_final.v \
	    --entry fbd_top.pg.v flow/handoff/netlist.tcl handoff $(HANDOFF_SOURCE_fbd_top)/6_final.odb \
	    --entry fbd_top.lef flow/handoff/top_abstract.tcl+flow/handoff/abstract_pins.py handoff \
	        $(HANDOFF_SOURCE_fbd_top)/6_final.odb \
	    $(foreach corner,$(HANDOFF_CORNERS), \
	        --entry fbd_top_$(corner).lib flow/handoff/top_liberty.tcl handoff $(HANDOFF_SOURCE_fbd_top)/6_final.odb \
	        --entry fbd_top_$(corner).spef signoff signoff \
	            $(HANDOFF_SIGNOFF_fbd_top)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	        --entry fbd_top_$(corner).$(mode).sdc flow/handoff/constraints.py handoff \
	            $(HANDOFF_SIGNOFF_fbd_top)/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/effective.sdc))

.PHONY: handoff handoff-case
handoff: $(HANDOFF_PART)/MANIFEST.csv $(HANDOFF_TOP)/MANIFEST.csv
	@echo "handoff: $(HANDOFF_PART) and $(HANDOFF_TOP) written and read back"

# The read-back must fail on an abstract without one pin and on a physical netlist without one instance
HANDOFF_CASE := build/checks/handoff_case
handoff-case: $(HANDOFF_PART_VIEWS)
	@mkdir -p $(HANDOFF_CASE)
	python3 tests/handoff_case.py lef-pin $(HANDOFF_PART)/fbd_part.lef $(HANDOFF_CASE)/fbd_part.lef run_valid
	! DESIGN=fbd_part FOLDER=$(HANDOFF_PART) SIGNOFF_DIR=$(HANDOFF_SIGNOFF_fbd_part) MODE=func CORNER=slow \
	    LEF=$(HANDOFF_CASE)/fbd_part.lef $(HANDOFF_OPENROAD) flow/handoff/readback.tcl 2>&1 | tee $(HANDOFF_CASE)/lef_pin.log
	grep -q 'port run_valid has no pin in fbd_part.lef' $(HANDOFF_CASE)/lef_pin.log
	python3 tests/handoff_case.py netlist-instance $(HANDOFF_PART)/fbd_part.pg.v $(HANDOFF_CASE)/fbd_part.pg.v ANTENNA_1
	! DESIGN=fbd_part FOLDER=$(HANDOFF_PART) SOURCE_DIR=$(HANDOFF_SOURCE_fbd_part) NETLIST=$(HANDOFF_CASE)/fbd_part.pg.v \
	    $(HANDOFF_OPENROAD) flow/handoff/readback_physical.tcl 2>&1 | tee $(HANDOFF_CASE)/netlist_instance.log
	grep -q 'sg13g2_antennanp: .* in fbd_part.pg.v' $(HANDOFF_CASE)/netlist_instance.log
	@echo "handoff-case: the read-back failed on both broken views, as it must"
