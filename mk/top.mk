# Top stages

# The partition views come from its build folder, so the top waits for the partition's abstract.
# PART_VIEWS names another folder with the same files, such as a copy taken while the partition reruns.
PART_VIEWS ?= build/fbd_part
export PART_VIEWS
TOP_VIEWS := flow/fbd_top/views.tcl $(COMMON)
PART_LEF := $(PART_VIEWS)/fbd_part.lef
PART_LIBS := $(PART_VIEWS)/fbd_part_slow.lib $(PART_VIEWS)/fbd_part_fast.lib

# Budget views of the partition for placement and repair
BUDGET_LIBS := $(TOP)/budget/fbd_part_slow.lib $(TOP)/budget/fbd_part_fast.lib

$(TOP)/budget.hash: flow/fbd_top/budget_views.tcl $(TOP_VIEWS) $(PART_LEF) $(PART_LIBS)
$(BUDGET_LIBS) &: $(TOP)/budget.hash
	$(call stage,flow/fbd_top/budget_views.tcl)

$(TOP)/floorplan.hash: $(TOP)/1_synth.v flow/fbd_top/floorplan.tcl $(TOP_VIEWS) $(TOP_SDC) $(PART_LEF) $(PART_LIBS)
$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.hash
	$(call stage,flow/fbd_top/floorplan.tcl)

$(TOP)/scan.hash: $(TOP)/2_1_floorplan.odb flow/common/scan_replace.tcl flow/fbd_top/scan.tcl $(TOP_VIEWS)
$(TOP)/2_2_scan.odb: $(TOP)/scan.hash
	$(call stage,flow/fbd_top/scan.tcl)

$(TOP)/pdn.hash: $(TOP)/2_2_scan.odb flow/fbd_top/pdn.tcl $(TOP_VIEWS)
$(TOP)/2_3_pdn.odb: $(TOP)/pdn.hash
	$(call stage,flow/fbd_top/pdn.tcl)

$(TOP)/global_place.hash: $(TOP)/2_3_pdn.odb flow/fbd_top/global_place.tcl $(TOP_VIEWS) $(TOP_SDC) $(BUDGET_LIBS)
$(TOP)/3_1_global_place.odb: $(TOP)/global_place.hash
	$(call stage,flow/fbd_top/global_place.tcl)

$(TOP)/spares.hash: $(TOP)/3_1_global_place.odb flow/common/spares.tcl flow/fbd_top/spares.tcl $(COMMON)
$(TOP)/3_1_spares.odb: $(TOP)/spares.hash
	$(call stage,flow/fbd_top/spares.tcl)

$(TOP)/stitch.hash: $(TOP)/3_1_spares.odb flow/common/scan_stitch.tcl flow/fbd_top/stitch.tcl $(COMMON)
$(TOP)/3_2_stitch.odb: $(TOP)/stitch.hash
	$(call stage,flow/fbd_top/stitch.tcl)

$(TOP)/detail_place.hash: $(TOP)/3_2_stitch.odb flow/fbd_top/detail_place.tcl $(TOP_VIEWS) $(TOP_SDC) $(BUDGET_LIBS)
$(TOP)/3_3_detail_place.odb: $(TOP)/detail_place.hash
	$(call stage,flow/fbd_top/detail_place.tcl)

# Placed timing, against the partition's own views and against its budgets
$(TOP)/timing.hash: $(TOP)/3_3_detail_place.odb flow/fbd_top/placed_timing.tcl $(TOP_VIEWS) $(TOP_SDC) $(PART_LIBS) $(BUDGET_LIBS)
$(TOP)/reports/placed_timing.txt: $(TOP)/timing.hash
	@mkdir -p $(@D)
	$(OPENROAD) flow/fbd_top/placed_timing.tcl 2>&1 | tee $@
	VIEWS=$(TOP)/budget $(OPENROAD) flow/fbd_top/placed_timing.tcl 2>&1 | tee $(@D)/placed_timing_budget.txt

# Layout pictures, with the partition drawn from its abstract
$(TOP)/%.png: $(TOP)/%.odb flow/common/layout_image.py
	echo "read_db $<; write_def $(TOP)/$*.def" | $(OPENROAD) > /dev/null
	$(PYTHON_EXE) flow/common/layout_image.py $(TOP)/$*.def $@ $(KIT_LEFS) $(SRAM_LEFS) $(PART_LEF)

.PHONY: top-floorplan top-scan top-pdn top-global-place top-spares top-stitch top-detail-place top-place top-timing top-check
.PHONY: top-images top-place-early
top-floorplan: $(TOP)/2_1_floorplan.odb
top-scan: $(TOP)/2_2_scan.odb
top-pdn: $(TOP)/2_3_pdn.odb
top-global-place: $(TOP)/3_1_global_place.odb
top-spares: $(TOP)/3_1_spares.odb
top-stitch: $(TOP)/3_2_stitch.odb
top-detail-place: $(TOP)/3_3_detail_place.odb
top-place: top-detail-place top-timing top-check
top-timing: $(TOP)/reports/placed_timing.txt
top-check: $(TOP)/3_3_detail_place.odb
	DESIGN=fbd_top $(OPENROAD) flow/check_floorplan.tcl
top-images: $(TOP)/2_1_floorplan.png $(TOP)/2_3_pdn.png $(TOP)/3_3_detail_place.png

# Early sign-off on the placed top, with the partition's views that placed it
top-place-early: $(TOP)/3_3_detail_place.odb
	signoff run signoff/fbd_top.toml --early $< -D part_views=$(PART_VIEWS) --out build/signoff/fbd_top.early

# Clock tree, routing and final views
TOP_FINAL := $(addprefix $(TOP)/6_final., odb def v sdc)

# The tree delays the top's registers to the partition's mean insertion, read from its latency reports.
$(TOP)/cts.hash: $(TOP)/3_3_detail_place.odb flow/fbd_top/cts.tcl flow/fbd_top/clock_trim.tcl flow/common/repair.tcl $(TOP_VIEWS) \
    $(TOP_SDC) $(PART_LIBS) $(PART_LATENCY)
$(TOP)/4_cts.odb: $(TOP)/cts.hash
	$(call stage,flow/fbd_top/cts.tcl)

$(TOP)/global_route.hash: $(TOP)/4_cts.odb flow/fbd_top/global_route.tcl flow/common/repair.tcl $(TOP_VIEWS) $(TOP_SDC) $(PART_LIBS)
$(TOP)/5_1_global_route.odb: $(TOP)/global_route.hash
	$(call stage,flow/fbd_top/global_route.tcl)

$(TOP)/detail_route.hash: $(TOP)/5_1_global_route.odb flow/fbd_top/detail_route.tcl flow/common/repair.tcl $(TOP_VIEWS) $(TOP_SDC) $(PART_LIBS)
$(TOP)/5_route.odb: $(TOP)/detail_route.hash
	$(call stage,flow/fbd_top/detail_route.tcl)

# Three rounds of repair on the routed layout, each timed on the extracted wires of the layout before it
# The estimates on changed nets fell short of the extracted delays by up to 0.5 ns, and rerouted nets can
# break the antenna rule again, so each round mends what the one before left.
ECO_INPUTS := flow/fbd_top/eco.tcl flow/fbd_top/clock_trim.tcl flow/common/repair.tcl flow/common/drivers.tcl $(TOP_VIEWS) $(TOP_SDC) \
    $(PART_LIBS) $(PART_LATENCY)
$(TOP)/eco_first.hash: $(TOP)/5_route.odb $(TOP)/5_route_slow.spef $(ECO_INPUTS)
$(TOP)/5_2_eco.odb: $(TOP)/eco_first.hash
	ODB=$(TOP)/5_route.odb OUT=$@ $(OPENROAD) flow/fbd_top/eco.tcl 2>&1 | tee $(TOP)/logs/5_2_eco.log

$(TOP)/eco_second.hash: $(TOP)/5_2_eco.odb $(TOP)/5_2_eco_slow.spef $(ECO_INPUTS)
$(TOP)/5_3_eco.odb: $(TOP)/eco_second.hash
	ODB=$(TOP)/5_2_eco.odb OUT=$@ $(OPENROAD) flow/fbd_top/eco.tcl 2>&1 | tee $(TOP)/logs/5_3_eco.log

$(TOP)/eco_third.hash: $(TOP)/5_3_eco.odb $(TOP)/5_3_eco_slow.spef $(ECO_INPUTS)
$(TOP)/5_4_eco.odb: $(TOP)/eco_third.hash
	ODB=$(TOP)/5_3_eco.odb OUT=$@ $(OPENROAD) flow/fbd_top/eco.tcl 2>&1 | tee $(TOP)/logs/5_4_eco.log

# Antenna repair of the routed database, with diodes on the nets within 20% of the limit, until the router's check passes
$(TOP)/antenna.hash: $(TOP)/5_4_eco.odb flow/fbd_top/antenna_eco.tcl flow/common/repair.tcl $(TOP_VIEWS) $(TOP_SDC) $(PART_LIBS)
$(TOP)/5_5_antenna.odb: $(TOP)/antenna.hash
	$(call stage,flow/fbd_top/antenna_eco.tcl)

$(TOP)/final.hash: $(TOP)/5_5_antenna.odb flow/fbd_top/final.tcl $(TOP_VIEWS) $(TOP_SDC) $(PART_LIBS)
$(TOP_FINAL) &: $(TOP)/final.hash
	$(call stage,flow/fbd_top/final.tcl)

# Timing of each mode on the extracted wires
$(TOP)/reports/final_%.txt: $(TOP)/6_final.odb $(TOP)/6_final_slow.spef flow/common/placed_timing.tcl constraints/fbd_top.%.sdc $(PART_LIBS)
	@mkdir -p $(@D)
	DESIGN=fbd_top MODE=$* ODB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final $(OPENROAD) flow/common/placed_timing.tcl 2>&1 | tee $@

# Layout stream, with the kit's cells and SRAMs, then the partition's own layout in place of its abstract
# PART_GDS names a copy of the partition's layout while the partition reruns.
PART_GDS ?= $(PART)/6_final.gds
TOP_SRAM_GDS := $(foreach sram,2P_256x32 2P_256x16 1P_256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_$(sram)_c2_bm_bist.gds)
TOP_SRAM_LEFS := $(foreach sram,2P_256x32 2P_256x16 1P_256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(sram)_c2_bm_bist.lef)
$(TOP)/6_final.gds: $(TOP)/6_final.def $(PART_LEF) $(PART_GDS) flow/common/stream_gds.py flow/fbd_top/merge_partition.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --top fbd_top --out $(TOP)/6_1_stream.gds \
	    --technology $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --layer-map $(KIT_LAYER_MAP) \
	    --lef $(KIT_LEFS) $(TOP_SRAM_LEFS) $(PART_LEF) --gds $(KIT_CELL_GDS) $(TOP_SRAM_GDS) \
	    --allow-empty RM_IHPSG13_2P_BITKIT RM_IHPSG13_1P_BITKIT fbd_part 2>&1 | tee $(TOP)/logs/stream.log
	$(PYTHON_EXE) flow/fbd_top/merge_partition.py --top-gds $(TOP)/6_1_stream.gds --partition-gds $(PART_GDS) \
	    --out $@ 2>&1 | tee -a $(TOP)/logs/stream.log

# TopMetal2 spacing of wide lines, on the final layout
$(TOP)/reports/tm2_spacing.txt: $(TOP)/6_final.gds flow/fbd_top/check_tm2_spacing.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/fbd_top/check_tm2_spacing.py $< 2>&1 | tee $@

# The spacing check must fail on a layout with two wide lines too close
.PHONY: top-tm2-spacing-case
top-tm2-spacing-case:
	@mkdir -p build/checks
	$(PYTHON_EXE) tests/tm2_spacing_case.py build/checks/tm2_close_lines.gds
	! $(PYTHON_EXE) flow/fbd_top/check_tm2_spacing.py build/checks/tm2_close_lines.gds

# Routed layout picture, with the signal wiring
$(TOP)/6_final.png: $(TOP)/6_final.def flow/common/layout_image.py
	$(PYTHON_EXE) flow/common/layout_image.py --routing $< $@ $(KIT_LEFS) $(SRAM_LEFS) $(PART_LEF)

# Picture of the clock trunk, taps and delay stages over the floorplan, from the routed layout
$(TOP)/fbd_top_clock_tree.png: $(TOP)/6_final.def flow/fbd_top/clock_tree_image.py
	$(PYTHON_EXE) flow/fbd_top/clock_tree_image.py $< $@ $(KIT_LEFS) $(TOP_SRAM_LEFS) $(PART_LEF)

.PHONY: top-clock-picture
top-clock-picture: $(TOP)/fbd_top_clock_tree.png

.PHONY: top-cts top-global-route top-detail-route top-eco top-antenna top-final top-gds top-route top-tm2-spacing
top-cts: $(TOP)/4_cts.odb
top-global-route: $(TOP)/5_1_global_route.odb
top-detail-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_4_eco.odb
top-antenna: $(TOP)/5_5_antenna.odb
top-final: $(TOP_FINAL) $(TOP)/6_final_slow.spef $(TOP)/reports/final_func.txt $(TOP)/reports/final_shift.txt
top-gds: $(TOP)/6_final.gds
top-tm2-spacing: $(TOP)/reports/tm2_spacing.txt top-tm2-spacing-case
top-route: top-final top-gds top-tm2-spacing $(TOP)/6_final.png
