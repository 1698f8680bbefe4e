NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/segfind
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/segfind/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
SIGNOFF = signoff run signoff/segfind.toml -j $(NUM_CORES)

.PHONY: synth floorplan place cts route final early test check-floorplan check-scan check-scan-shift check-reset-x \
	check-utilization check-top-metal check-clock-skew checks power-sources signoff image

# FLOW STAGES
# Each stage starts from the database that the previous one saved.
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Run one stage again from the saved database before it (make redo-place).
redo-%:
	$(ORFS) clean_$* $*

# CHECKS
early:
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff-early

test:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

check-scan:
	ODB=$(RESULTS)/3_place.odb openroad -exit -no_init -threads 1 scripts/check_scan.tcl

check-floorplan:
	ODB=$(RESULTS)/3_place.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# OWN CHECKS ON THE FINAL LAYOUT
STAGE_ODB = $(RESULTS)/$(STAGE).odb
FINAL_SPEF = $(wildcard $(RESULTS)/6_final.spef)

check-scan-shift:
	NETLIST=$(RESULTS)/6_final.v python3 scripts/scan_shift.py

check-reset-x:
	scripts/reset_x.sh $(RESULTS)/6_final.v

check-utilization:
	ODB=$(STAGE_ODB) openroad -exit -no_init -threads 1 scripts/utilization.tcl

check-top-metal:
	GDS=$(RESULTS)/6_final.gds $(PYTHON_EXE) scripts/check_top_metal.py

check-clock-skew:
	status=0; for corner in slow fast; do \
	    ODB=$(RESULTS)/6_final.odb SPEF=$(FINAL_SPEF) CORNER=$$corner openroad -exit -no_init -threads 2 scripts/clock_skew.tcl || status=1; \
	done; exit $$status

# Every own check runs, and the target fails if any one did.
checks:
	status=0; for check in check-scan-shift check-reset-x check-top-metal check-clock-skew; do \
	    $(MAKE) $$check || status=1; \
	done; $(MAKE) check-utilization STAGE=6_final || status=1; exit $$status

# The feed points follow the straps, so they are written again whenever the grid changes.
power-sources:
	ODB=$(RESULTS)/2_floorplan.odb TOML=signoff/power_sources.toml openroad -exit -no_init -threads 1 scripts/power_sources.tcl

signoff: final
	status=0; $(SIGNOFF) || status=1; $(MAKE) checks || status=1; exit $$status

# LAYOUT PICTURE
# make image STAGE=3_place PNG=runs/r03_place.png
STAGE ?= 3_place
PNG ?= build/$(STAGE).png
IMAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

image:
	echo "read_db $(RESULTS)/$(STAGE).odb; write_def build/$(STAGE).def" | openroad -no_init -exit
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=build/$(STAGE).def IMAGE_PNG=$(PNG) klayout -zz -r scripts/layout_image.py
