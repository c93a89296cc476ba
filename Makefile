# Bianca-FBD build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ORFS_WORK := $(CURDIR)/build/orfs
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ORFS_WORK)
OPENROAD = openroad -threads 8 -no_init -exit
PART := build/fbd_part
TOP := build/fbd_top

.PHONY: FORCE
FORCE:

# Input hashes
# A stage reruns when the content of its inputs changes, so its hash file is rewritten only then.
# Only the digests are kept, so that a copy of the partition's views in another folder counts as the same input.
# A parasitics file is hashed without its date line, so that extracting the same wires again reruns nothing.
%.hash: FORCE
	@mkdir -p $(@D)
	@for file in $(filter-out FORCE,$^); do \
	    case $$file in *.spef) grep -v '^\*DATE ' $$file ;; *) cat $$file ;; esac | sha256sum | cut -d' ' -f1; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi

# Run one flow stage script, logged
define stage
	@mkdir -p $(@D)/logs
	@echo "running $(1)"
	$(OPENROAD) $(1) 2>&1 | tee $(@D)/logs/$(notdir $(basename $(1))).log
endef

COMMON := flow/common/kit.tcl

# Partition
PART_RTL := $(addprefix rtl/, clock_gate.v sram_2p_512x32.v part_ctrl.v part_lane.v part_run.v part_mem.v fbd_part.v)
PART_SDC := constraints/fbd_part.func.sdc
PART_ORFS := $(ORFS_WORK)/results/ihp-sg13g2/fbd_part/base

$(PART)/synth.hash: $(PART_RTL) $(PART_SDC) flow/fbd_part/config.mk
$(PART)/1_synth.v: $(PART)/synth.hash
	@mkdir -p $(@D)/logs
	$(ORFS) DESIGN_CONFIG=flow/fbd_part/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=flow/fbd_part/config.mk synth 2>&1 | tee $(@D)/logs/synth.log
	cp $(PART_ORFS)/1_2_yosys.v $@
	DESIGN=fbd_part $(OPENROAD) flow/common/synth_counts.tcl 2>&1 | tee $(@D)/logs/synth_counts.log

$(PART)/floorplan.hash: $(PART)/1_synth.v flow/fbd_part/floorplan.tcl $(COMMON) $(PART_SDC)
$(PART)/2_1_floorplan.odb: $(PART)/floorplan.hash
	$(call stage,flow/fbd_part/floorplan.tcl)

$(PART)/scan.hash: $(PART)/2_1_floorplan.odb flow/common/scan_replace.tcl flow/fbd_part/scan.tcl $(COMMON)
$(PART)/2_2_scan.odb: $(PART)/scan.hash
	$(call stage,flow/fbd_part/scan.tcl)

$(PART)/pdn.hash: $(PART)/2_2_scan.odb flow/fbd_part/pdn.tcl $(COMMON)
$(PART)/2_3_pdn.odb: $(PART)/pdn.hash
	$(call stage,flow/fbd_part/pdn.tcl)

$(PART)/global_place.hash: $(PART)/2_3_pdn.odb flow/fbd_part/global_place.tcl flow/common/repair.tcl $(COMMON) $(PART_SDC)
$(PART)/3_1_global_place.odb: $(PART)/global_place.hash
	$(call stage,flow/fbd_part/global_place.tcl)

$(PART)/spares.hash: $(PART)/3_1_global_place.odb flow/common/spares.tcl flow/fbd_part/spares.tcl $(COMMON)
$(PART)/3_1_spares.odb: $(PART)/spares.hash
	$(call stage,flow/fbd_part/spares.tcl)

$(PART)/stitch.hash: $(PART)/3_1_spares.odb flow/common/scan_stitch.tcl flow/fbd_part/stitch.tcl $(COMMON)
$(PART)/3_2_stitch.odb: $(PART)/stitch.hash
	$(call stage,flow/fbd_part/stitch.tcl)

$(PART)/detail_place.hash: $(PART)/3_2_stitch.odb flow/fbd_part/detail_place.tcl flow/common/repair.tcl $(COMMON) $(PART_SDC)
$(PART)/3_3_detail_place.odb: $(PART)/detail_place.hash
	$(call stage,flow/fbd_part/detail_place.tcl)

$(PART)/timing.hash: $(PART)/3_3_detail_place.odb flow/common/placed_timing.tcl $(COMMON) $(PART_SDC)
$(PART)/reports/placed_timing.txt: $(PART)/timing.hash
	@mkdir -p $(@D)
	DESIGN=fbd_part $(OPENROAD) flow/common/placed_timing.tcl 2>&1 | tee $@

$(PART)/cts.hash: $(PART)/3_3_detail_place.odb flow/fbd_part/cts.tcl flow/common/repair.tcl $(COMMON) $(PART_SDC)
$(PART)/4_cts.odb: $(PART)/cts.hash
	$(call stage,flow/fbd_part/cts.tcl)

$(PART)/global_route.hash: $(PART)/4_cts.odb flow/fbd_part/global_route.tcl flow/common/repair.tcl $(COMMON) $(PART_SDC)
$(PART)/5_1_global_route.odb: $(PART)/global_route.hash
	$(call stage,flow/fbd_part/global_route.tcl)

$(PART)/detail_route.hash: $(PART)/5_1_global_route.odb flow/fbd_part/detail_route.tcl flow/common/repair.tcl $(COMMON) $(PART_SDC)
$(PART)/5_route.odb: $(PART)/detail_route.hash
	$(call stage,flow/fbd_part/detail_route.tcl)

$(PART)/antenna.hash: $(PART)/5_route.odb flow/fbd_part/antenna_eco.tcl flow/common/repair.tcl $(COMMON) $(PART_SDC)
$(PART)/5_2_antenna.odb: $(PART)/antenna.hash
	SOURCE=$(PART)/5_route.odb RESULT=$@ $(OPENROAD) flow/fbd_part/antenna_eco.tcl 2>&1 | tee $(PART)/logs/5_2_antenna.log

# Wires extracted as sign-off does, nominal and scaled for each corner
EXTRACT := flow/common/extract.tcl $(COMMON)
%_slow.spef %_fast.spef %.spef &: %.odb $(EXTRACT)
	@mkdir -p $(dir $*)logs
	ODB=$< $(OPENROAD) flow/common/extract.tcl 2>&1 | tee $(dir $*)logs/extract_$(notdir $*).log

$(PART)/timing_1.hash: $(PART)/5_2_antenna.odb $(PART)/5_2_antenna_slow.spef flow/fbd_part/timing_eco.tcl flow/common/repair.tcl $(COMMON) $(PART_SDC)
$(PART)/5_3_timing.odb: $(PART)/timing_1.hash
	SOURCE=$(PART)/5_2_antenna.odb RESULT=$@ $(OPENROAD) flow/fbd_part/timing_eco.tcl 2>&1 | tee $(PART)/logs/5_3_timing.log

$(PART)/antenna_2.hash: $(PART)/5_3_timing.odb flow/fbd_part/antenna_eco.tcl flow/common/repair.tcl $(COMMON) $(PART_SDC)
$(PART)/5_4_antenna.odb: $(PART)/antenna_2.hash
	SOURCE=$(PART)/5_3_timing.odb RESULT=$@ $(OPENROAD) flow/fbd_part/antenna_eco.tcl 2>&1 | tee $(PART)/logs/5_4_antenna.log

$(PART)/electrical.hash: $(PART)/5_4_antenna.odb $(PART)/5_4_antenna_slow.spef flow/fbd_part/electrical_eco.tcl flow/common/repair.tcl flow/common/drivers.tcl flow/common/extract.tcl $(COMMON) $(PART_SDC)
$(PART)/5_5_electrical.odb: $(PART)/electrical.hash
	$(call stage,flow/fbd_part/electrical_eco.tcl)

$(PART)/antenna_3.hash: $(PART)/5_5_electrical.odb flow/fbd_part/antenna_eco.tcl flow/common/repair.tcl $(COMMON) $(PART_SDC)
$(PART)/5_6_antenna.odb: $(PART)/antenna_3.hash
	SOURCE=$(PART)/5_5_electrical.odb RESULT=$@ $(OPENROAD) flow/fbd_part/antenna_eco.tcl 2>&1 | tee $(PART)/logs/5_6_antenna.log

PART_FINAL := $(addprefix $(PART)/6_final., odb def v sdc)
$(PART)/final.hash: $(PART)/5_6_antenna.odb flow/fbd_part/final.tcl $(COMMON) $(PART_SDC)
$(PART_FINAL) &: $(PART)/final.hash
	$(call stage,flow/fbd_part/final.tcl)

# Timing of each mode on the extracted wires
$(PART)/reports/final_%.txt: $(PART)/6_final.odb $(PART)/6_final_slow.spef flow/common/placed_timing.tcl constraints/fbd_part.%.sdc
	@mkdir -p $(@D)
	DESIGN=fbd_part MODE=$* ODB=$(PART)/6_final.odb SPEF=$(PART)/6_final $(OPENROAD) flow/common/placed_timing.tcl 2>&1 | tee $@

# Layout stream, with the cells and banks from the kit
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
BANK_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
BANK_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
$(PART)/6_final.gds: $(PART)/6_final.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --top fbd_part --out $@ \
	    --technology $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --layer-map $(KIT_LAYER_MAP) \
	    --lef $(KIT_LEFS) $(BANK_LEF) --gds $(KIT_CELL_GDS) $(BANK_GDS) \
	    --allow-empty RM_IHPSG13_2P_BITKIT 2>&1 | tee $(PART)/logs/stream.log

# Abstract for the top, one session per corner
# A session with several corners loaded gives every view the slow corner's clock-to-output.
# The views come from the routed block and its extracted wires.
PART_ABSTRACT_FROM := $(PART)/6_final.odb
PART_ABSTRACT_VIEWS := $(PART)/fbd_part.lef $(foreach corner,slow typ fast,$(PART)/fbd_part_$(corner).lib)
$(PART)/abstract.hash: $(PART_ABSTRACT_FROM) $(PART)/6_final_slow.spef flow/fbd_part/abstract.tcl $(COMMON) $(PART_SDC)
$(PART_ABSTRACT_VIEWS) &: $(PART)/abstract.hash
	@mkdir -p $(PART)/logs
	for corner in slow typ fast; do \
	    CORNER=$$corner ODB=$(PART_ABSTRACT_FROM) SPEF=$(PART)/6_final $(OPENROAD) flow/fbd_part/abstract.tcl 2>&1 | tee $(PART)/logs/abstract_$$corner.log || exit 1; \
	done

# Clock latency of the routed partition at each corner, one session each, for the top's clock tree stage
# The slow corner fails where the range over flops and banks exceeds 0.40 ns.
PART_LATENCY := $(foreach corner,slow typ fast,$(PART)/reports/latency_$(corner).txt)
$(PART)/reports/latency_%.txt: $(PART)/6_final.v $(PART)/6_final_slow.spef scripts/part_latency.tcl $(PART_SDC)
	@mkdir -p $(@D) $(PART)/logs
	CORNER=$* PART_NETLIST=$(PART)/6_final.v PART_SPEF=$(PART)/6_final$(subst _typ,,_$*).spef \
	    sta -no_init -no_splash -exit scripts/part_latency.tcl > $(PART)/logs/latency_$*.log 2>&1; \
	    status=$$?; grep "^latency" $(PART)/logs/latency_$*.log > $@.new; cat $@.new; \
	    if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi
	mv $@.new $@

.PHONY: part-latency-flow part-latency-flow-case
part-latency-flow: $(PART_LATENCY)

# The latency report must fail on the routed partition against a range limit tighter than its tree's
part-latency-flow-case: $(PART)/6_final.v $(PART)/6_final_slow.spef
	@mkdir -p $(PART)/logs
	! CORNER=slow RANGE_LIMIT=0.05 PART_NETLIST=$(PART)/6_final.v PART_SPEF=$(PART)/6_final_slow.spef \
	    sta -no_init -no_splash -exit scripts/part_latency.tcl > $(PART)/logs/latency_case.log 2>&1
	grep "^latency: FAIL range" $(PART)/logs/latency_case.log

.PHONY: part-synth part-floorplan part-scan part-pdn part-global-place part-spares part-stitch part-detail-place part-place part-timing part-check
.PHONY: part-global-route part-cts part-abstract part-detail-route part-route-eco part-final part-gds part-route
part-cts: $(PART)/4_cts.odb
part-global-route: $(PART)/5_1_global_route.odb
part-detail-route: $(PART)/5_route.odb
part-route-eco: $(PART)/5_6_antenna.odb
part-final: $(PART_FINAL) $(PART)/6_final_slow.spef $(PART)/reports/final_func.txt $(PART)/reports/final_shift.txt
part-gds: $(PART)/6_final.gds
part-route: part-final part-gds
part-abstract: $(PART_ABSTRACT_VIEWS)
part-synth: $(PART)/1_synth.v
part-floorplan: $(PART)/2_1_floorplan.odb
part-scan: $(PART)/2_2_scan.odb
part-pdn: $(PART)/2_3_pdn.odb
part-global-place: $(PART)/3_1_global_place.odb
part-spares: $(PART)/3_1_spares.odb
part-stitch: $(PART)/3_2_stitch.odb
part-detail-place: $(PART)/3_3_detail_place.odb
part-place: part-detail-place part-timing part-check
part-timing: $(PART)/reports/placed_timing.txt
part-check: $(PART)/3_3_detail_place.odb
	DESIGN=fbd_part $(OPENROAD) flow/check_floorplan.tcl

# The floorplan check must fail on the placed partition once the spare groups beside its control are removed
.PHONY: part-check-case
part-check-case: $(PART)/3_3_detail_place.odb
	@mkdir -p build/checks
	UNIT=u_ctrl ODB=$< OUT=build/checks/part_spares_removed.odb $(OPENROAD) scripts/remove_spare_groups.tcl
	@status=0; DESIGN=fbd_part ODB=build/checks/part_spares_removed.odb $(OPENROAD) flow/check_floorplan.tcl \
	    > build/checks/part_spares_removed.log 2>&1 || status=$$?; \
	grep -E "spare|register bank|CHECK" build/checks/part_spares_removed.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  register bank u_ctrl" build/checks/part_spares_removed.log; then \
	    echo "part-check-case: the check failed without the spare groups beside u_ctrl, as it must"; \
	else \
	    echo "part-check-case: FAIL, the check did not fail on the removed spare groups"; exit 1; \
	fi

# Top
TOP_RTL := $(PART_RTL) $(addprefix rtl/, clock_gate.v sync_2ff.v reset_sync.v sram_2p_256x32.v sram_2p_256x16.v sram_1p_256x64.v \
    top_ingress.v top_mqueue.v top_label.v top_eject.v top_ahb.v top_cdc.v top_regs.v fbd_part.v fbd_top.v) \
    $(sort $(wildcard rtl/label_*.v))
TOP_SDC := constraints/fbd_top.func.sdc
TOP_ORFS := $(ORFS_WORK)/results/ihp-sg13g2/fbd_top/base

$(TOP)/synth.hash: $(TOP_RTL) $(TOP_SDC) flow/fbd_top/config.mk
$(TOP)/1_synth.v: $(TOP)/synth.hash
	@mkdir -p $(@D)/logs
	$(ORFS) DESIGN_CONFIG=flow/fbd_top/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=flow/fbd_top/config.mk $(TOP_ORFS)/1_2_yosys.v 2>&1 | tee $(@D)/logs/synth.log
	cp $(TOP_ORFS)/1_2_yosys.v $@
	DESIGN=fbd_top $(OPENROAD) flow/common/synth_counts.tcl 2>&1 | tee $(@D)/logs/synth_counts.log

.PHONY: top-synth
top-synth: $(TOP)/1_synth.v

# Early sign-off on the placed partition (the placed top's is in mk/top.mk)
.PHONY: part-early
part-early: $(PART)/3_3_detail_place.odb
	signoff run signoff/fbd_part.toml --early $<

# Layout pictures
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach sram,2P_512x32 2P_256x32 2P_256x16 1P_256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(sram)_c2_bm_bist.lef)
%.png: %.odb flow/common/layout_image.py
	echo "read_db $<; write_def $*.def" | $(OPENROAD) > /dev/null
	$(PYTHON_EXE) flow/common/layout_image.py $*.def $@ $(KIT_LEFS) $(SRAM_LEFS)

# Routed layout picture, with the signal wiring
$(PART)/6_final.png: $(PART)/6_final.def flow/common/layout_image.py
	$(PYTHON_EXE) flow/common/layout_image.py --routing $< $@ $(KIT_LEFS) $(SRAM_LEFS)

.PHONY: part-images
part-images: $(PART)/2_1_floorplan.png $(PART)/2_3_pdn.png $(PART)/3_3_detail_place.png $(PART)/4_cts.png $(PART)/6_final.png

# Top stages from the floorplan on
include mk/top.mk
include mk/checks.mk mk/ci.mk mk/signoff.mk mk/docs.mk mk/handoff.mk
