# Release 1.1: programmable idle closing, as an ECO on the released top
# The committed RTL, bench, model and flow are release 1.0's. The change is a patch that is applied to a copy
# of the sources in build/eco1, and a stage on the released top's routed database.

ECO := build/eco1
ECO_TOP := build/fbd_top_eco1
ECO_PATCH := eco/idle_close.patch
ECO_SOURCES := $(shell git ls-files rtl model tb tests design.json constraints flow/fbd_top/config.mk)
ECO_ORFS := $(CURDIR)/$(ECO)/orfs
ECO_ORFS_RESULT := $(ECO_ORFS)/results/ihp-sg13g2/fbd_top/base

# Copy the sources, apply the patch and generate the bench's cases from the patched generator
$(ECO)/source.hash: $(ECO_PATCH) $(ECO_SOURCES) eco/design_paths.py
$(ECO)/design.signoff.json: $(ECO)/source.hash
	rm -rf $(addprefix $(ECO)/, rtl model tb tests constraints flow design.json)
	mkdir -p $(ECO)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO)
	patch -d $(ECO) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	python3 $(ECO)/model/gen_cases.py > $(ECO)/gen_cases.log
	python3 eco/design_paths.py $(ECO) $@

# Synthesize the patched top with the top's own settings
$(ECO)/synth.hash: $(ECO)/design.signoff.json $(ECO)/source.hash
$(ECO)/fbd_top/1_synth.v: $(ECO)/synth.hash
	@mkdir -p $(@D)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ECO_ORFS) DESIGN_CONFIG=$(ECO)/flow/fbd_top/config.mk clean_synth
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ECO_ORFS) DESIGN_CONFIG=$(ECO)/flow/fbd_top/config.mk \
	    $(ECO_ORFS_RESULT)/1_2_yosys.v 2>&1 | tee $(@D)/logs/synth.log
	cp $(ECO_ORFS_RESULT)/1_2_yosys.v $@

# Find the region by comparing the released and the patched netlists
$(ECO_TOP)/region.hash: $(ECO)/fbd_top/1_synth.v $(TOP)/1_synth.v $(TOP)/6_final.odb eco/region.py eco/db_nets.tcl
$(ECO_TOP)/region.json: $(ECO_TOP)/region.hash
	@mkdir -p $(@D)/logs
	ODB=$(TOP)/6_final.odb OUT=$(ECO_TOP)/db_nets.tsv $(OPENROAD) eco/db_nets.tcl 2>&1 | tee $(@D)/logs/db_nets.log
	python3 eco/region.py --old $(TOP)/1_synth.v --new $(ECO)/fbd_top/1_synth.v --db-nets $(ECO_TOP)/db_nets.tsv \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --out $@ 2>&1 | tee $(@D)/logs/region.log

# Copy the region into the released database, place, clock and stitch it, and route its nets
ECO_STAGE_INPUTS := flow/fbd_top_eco1/session.tcl flow/common/repair.tcl $(TOP_VIEWS) $(TOP_SDC) $(PART_LIBS)
$(ECO_TOP)/edit.hash: $(ECO_TOP)/region.json $(TOP)/6_final.odb flow/fbd_top_eco1/edit.tcl flow/common/scan_stitch.tcl $(ECO_STAGE_INPUTS)
$(ECO_TOP)/5_1_edit.odb: $(ECO_TOP)/edit.hash
	@mkdir -p $(ECO_TOP)/logs
	START=$(TOP)/6_final.odb REGION=$(ECO_TOP)/region.json OUT=$@ $(OPENROAD) flow/fbd_top_eco1/edit.tcl \
	    2>&1 | tee $(ECO_TOP)/logs/5_1_edit.log

# Repair timing on the extracted wires, with every released cell held
$(ECO_TOP)/timing.hash: $(ECO_TOP)/5_1_edit.odb $(ECO_TOP)/5_1_edit_slow.spef flow/fbd_top_eco1/timing.tcl $(ECO_STAGE_INPUTS)
$(ECO_TOP)/5_2_timing.odb: $(ECO_TOP)/timing.hash
	ODB=$(ECO_TOP)/5_1_edit.odb OUT=$@ RELEASED=$(ECO_TOP)/reports/released.txt $(OPENROAD) flow/fbd_top_eco1/timing.tcl \
	    2>&1 | tee $(ECO_TOP)/logs/5_2_timing.log

# Repair antennas with the top's margin
$(ECO_TOP)/antenna.hash: $(ECO_TOP)/5_2_timing.odb flow/fbd_top_eco1/antenna.tcl $(ECO_STAGE_INPUTS)
$(ECO_TOP)/5_3_antenna.odb: $(ECO_TOP)/antenna.hash
	ODB=$(ECO_TOP)/5_2_timing.odb OUT=$@ $(OPENROAD) flow/fbd_top_eco1/antenna.tcl 2>&1 | tee $(ECO_TOP)/logs/5_3_antenna.log

ECO_FINAL := $(addprefix $(ECO_TOP)/6_final., odb def v sdc)
$(ECO_TOP)/final.hash: $(ECO_TOP)/5_3_antenna.odb flow/fbd_top_eco1/final.tcl $(ECO_STAGE_INPUTS)
$(ECO_FINAL) &: $(ECO_TOP)/final.hash
	ODB=$(ECO_TOP)/5_3_antenna.odb RESULT=$(ECO_TOP)/6_final.odb $(OPENROAD) flow/fbd_top_eco1/final.tcl \
	    2>&1 | tee $(ECO_TOP)/logs/final.log

# Layout stream with the partition merged, as for the top
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(PART_LEF) $(PART_GDS) flow/common/stream_gds.py flow/fbd_top/merge_partition.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --top fbd_top --out $(ECO_TOP)/6_1_stream.gds \
	    --technology $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --layer-map $(KIT_LAYER_MAP) \
	    --lef $(KIT_LEFS) $(TOP_SRAM_LEFS) $(PART_LEF) --gds $(KIT_CELL_GDS) $(TOP_SRAM_GDS) \
	    --allow-empty RM_IHPSG13_2P_BITKIT RM_IHPSG13_1P_BITKIT fbd_part 2>&1 | tee $(ECO_TOP)/logs/stream.log
	$(PYTHON_EXE) flow/fbd_top/merge_partition.py --top-gds $(ECO_TOP)/6_1_stream.gds --partition-gds $(PART_GDS) \
	    --out $@ 2>&1 | tee -a $(ECO_TOP)/logs/stream.log

$(ECO_TOP)/reports/tm2_spacing.txt: $(ECO_TOP)/6_final.gds flow/fbd_top/check_tm2_spacing.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/fbd_top/check_tm2_spacing.py $< 2>&1 | tee $@

$(ECO_TOP)/6_final.png: $(ECO_TOP)/6_final.def flow/common/layout_image.py
	$(PYTHON_EXE) flow/common/layout_image.py --routing $< $@ $(KIT_LEFS) $(SRAM_LEFS) $(PART_LEF)

.PHONY: eco-source eco-synth eco-region eco-edit eco-timing eco-antenna eco-final eco-gds eco-route eco-tm2-spacing
eco-source: $(ECO)/design.signoff.json
eco-synth: $(ECO)/fbd_top/1_synth.v
eco-region: $(ECO_TOP)/region.json
eco-edit: $(ECO_TOP)/5_1_edit.odb
eco-timing: $(ECO_TOP)/5_2_timing.odb
eco-antenna: $(ECO_TOP)/5_3_antenna.odb
eco-final: $(ECO_FINAL) $(ECO_TOP)/6_final_slow.spef
eco-gds: $(ECO_TOP)/6_final.gds
eco-tm2-spacing: $(ECO_TOP)/reports/tm2_spacing.txt top-tm2-spacing-case
eco-route: eco-final eco-gds eco-tm2-spacing $(ECO_TOP)/6_final.png

# Routed picture with the cells that the ECO added and removed marked, against the released top
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/6_final_marked.png
$(ECO_TOP)/6_final_marked.png: $(TOP)/6_final.def $(ECO_TOP)/6_final.def eco/marked_image.py
	$(PYTHON_EXE) eco/marked_image.py --released $(TOP)/6_final.def --eco $(ECO_TOP)/6_final.def --out $@ \
	    --lef $(KIT_LEFS) $(SRAM_LEFS) $(PART_LEF)

# The committed [frozen] exceptions must be those that the edit stage's reports give
# The list is written again into a copy of the configuration, and the two lists are compared.
.PHONY: eco-frozen-list
eco-frozen-list:
	@mkdir -p $(ECO_CHECKS_DIR)
	cp signoff/fbd_top_eco1.toml $(ECO_CHECKS_DIR)/frozen.toml
	python3 eco/frozen_except.py --reports $(ECO_TOP)/reports --region $(ECO_TOP)/region.json \
	    --config $(ECO_CHECKS_DIR)/frozen.toml
	@if diff <(sed -n '/^except = \[/,/^]/p' signoff/fbd_top_eco1.toml) \
	    <(sed -n '/^except = \[/,/^]/p' $(ECO_CHECKS_DIR)/frozen.toml) > $(ECO_CHECKS_DIR)/frozen.diff; then \
	    echo "eco-frozen-list: PASS, the committed exceptions are those of $(ECO_TOP)/reports"; \
	else \
	    cat $(ECO_CHECKS_DIR)/frozen.diff; echo "eco-frozen-list: FAIL, the committed exceptions differ"; exit 1; \
	fi

# Early sign-off on the patched top's netlist
.PHONY: eco-early
eco-early: $(ECO)/fbd_top/1_synth.v
	signoff run signoff/fbd_top_eco1.toml --early $< --out build/signoff/fbd_top_eco1.early

# Own checks on the ECO top
# Each reads the patched copy or the views that sign-off exported from the ECO top, and the partition's own.
ECO_CHECKS_DIR := build/checks_eco1
ECO_SIGNOFF := build/signoff/fbd_top_eco1

.PHONY: eco-clock-slew eco-gated-flops eco-probe eco-own
eco-clock-slew: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final_slow.spef
	@mkdir -p $(ECO_CHECKS_DIR)/clock_slew
	for mode in func shift; do for corner in slow typ fast; do echo $$mode $$corner; done; done | \
	    xargs -P 4 -n 2 sh -c 'report=$(ECO_CHECKS_DIR)/clock_slew/fbd_top_eco1.$$0.$$1.txt; \
	    DESIGN=fbd_top MODE=$$0 CORNER=$$1 ODB=$(ECO_TOP)/6_final.odb SPEF=$(ECO_TOP)/6_final \
	    openroad -no_init -exit scripts/clock_slew.tcl > $$report 2>&1; status=$$?; tail -n 1 $$report; exit $$status'

eco-gated-flops: $(PART_NETLIST) $(ECO)/fbd_top/1_synth.v
	python3 scripts/gated_flops.py --part $(PART_NETLIST) --top $(ECO)/fbd_top/1_synth.v

eco-probe: $(ECO)/design.signoff.json
	RTL_DIR=$(CURDIR)/$(ECO)/rtl WORK_DIR=$(CURDIR)/$(ECO_CHECKS_DIR)/probe ./scripts/icarus_check.sh probe

eco-own:
	$(MAKE) --no-print-directory signoff-own CHECKS2_DIR=$(ECO_CHECKS_DIR) \
	    TOP_FINAL_NETLIST=$(ECO_SIGNOFF)/layout/final.v TOP_CORNER_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef \
	    SIGNOFF_TOP_REPORT=$(ECO_SIGNOFF)/report.json SIGNOFF_TOP_NAME=fbd_top_eco1
