# The flow's results depend on the thread count, so an exported NUM_CORES does not reach it. Only
# the command line can change it (make repeat NUM_CORES=2).
NUM_CORES := 8
WORK_HOME := $(CURDIR)/build/segfind
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/segfind/base
# The ECO variant: the routed base database repaired against the sign-off's parasitics.
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/segfind/eco
ECO2_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/segfind/eco2
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
SIGNOFF = signoff run signoff/segfind.toml -j $(NUM_CORES)

include eco/final.mk

.PHONY: synth floorplan place cts route final parasitics-base eco parasitics-eco eco2 early test check-floorplan check-scan check-scan-shift check-reset-x \
	check-utilization check-top-metal check-clock-skew checks power-sources signoff image

# FLOW STAGES
# Each stage starts from the database that the previous one saved.
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# ECO ON THE ROUTED DATABASE
# The sign-off extracts the base layout (its parasitics check only); flow/eco.tcl repairs it against
# those SPEF files and routes what changed; the flow's final report and GDS steps then write the eco
# variant's 6_final files, which the sign-off configuration names.
parasitics-base: final
	$(SIGNOFF) -D variant=base --only parasitics --out build/parasitics-base

# repair_design judges nets by the router's estimate, not by the SPEF: it left a 1,224 um scan hop
# that the sign-off extracted at 387 fF against 300. New wires are timed by that estimate until they
# are extracted: the margins cover that gap (run r06e).
ECO_MARGINS = CAP_MARGIN=30 SLEW_MARGIN=30 SETUP_SLACK_MARGIN=0.3

eco: parasitics-base
	ECO_START=../base/5_route ECO_SPEF_DIR=$(CURDIR)/build/parasitics-base/parasitics \
	    $(ORFS) FLOW_VARIANT=eco $(ECO_MARGINS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# A second round starts from the first round's output, against the sign-off's extraction of the eco
# variant. Its results are the eco2 variant; sign it off with '-D variant=eco2'.
parasitics-eco:
	$(SIGNOFF) -D variant=eco --only parasitics --out build/parasitics-eco

eco2: parasitics-eco
	ECO_START=../eco/6_1_fill ECO_SPEF_DIR=$(CURDIR)/build/parasitics-eco/parasitics \
	    $(ORFS) FLOW_VARIANT=eco2 $(ECO_MARGINS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc

# Run one stage again from the saved database before it (make redo-place).
redo-%:
	$(ORFS) clean_$* $*

# FINAL REVISION
# The final revision's sources (make final-src) go through the base's flow scripts as flow variant
# final, so outline, macros, pins and grid are the base's. Its ECO (variant final_eco) gives the final
# layout that the sign-off, own checks and hand-off read.
FINAL_ORFS = $(ORFS) DESIGN_JSON=eco/design_final.json
FINAL_SIGNOFF = signoff run signoff/segfind_final.toml -j $(NUM_CORES)

.PHONY: final-synth final-floorplan final-place final-cts final-route final-finish final-parasitics final-eco final-signoff
final-synth final-floorplan final-place final-cts final-route: final-src
	$(FINAL_ORFS) FLOW_VARIANT=final $(patsubst final-%,%,$@)

final-finish: final-src
	$(FINAL_ORFS) FLOW_VARIANT=final finish

final-parasitics: final-finish
	$(FINAL_SIGNOFF) -D variant=final --only parasitics --out build/parasitics-final

final-eco: final-parasitics
	ECO_START=../final/5_route ECO_SPEF_DIR=$(CURDIR)/build/parasitics-final/parasitics \
	    $(FINAL_ORFS) FLOW_VARIANT=final_eco $(ECO_MARGINS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	$(FINAL_ORFS) FLOW_VARIANT=final_eco do-6_report do-gds
	cp $(WORK_HOME)/results/ihp-sg13g2/segfind/final_eco/6_1_fill.sdc $(WORK_HOME)/results/ihp-sg13g2/segfind/final_eco/6_final.sdc

# A second round of the final revision's ECO, against the sign-off's extraction of final_eco; its
# results are flow variant final_eco2 (sign it off with '-D variant=final_eco2'). The first round now
# repairs hold against its own extraction, so the chain of make signoff does not use it.
.PHONY: final-parasitics-eco final-eco2
final-parasitics-eco: final-eco
	$(FINAL_SIGNOFF) -D variant=final_eco --only parasitics --out build/parasitics-final-eco

final-eco2: final-parasitics-eco
	ECO_START=../final_eco/6_1_fill ECO_SPEF_DIR=$(CURDIR)/build/parasitics-final-eco/parasitics \
	    $(FINAL_ORFS) FLOW_VARIANT=final_eco2 $(ECO_MARGINS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	$(FINAL_ORFS) FLOW_VARIANT=final_eco2 do-6_report do-gds
	cp $(WORK_HOME)/results/ihp-sg13g2/segfind/final_eco2/6_1_fill.sdc $(WORK_HOME)/results/ihp-sg13g2/segfind/final_eco2/6_final.sdc

final-signoff: final-finish final-eco
	$(FINAL_SIGNOFF)

# HAND-OFF VIEWS
# GDS, netlist and SPEF of the final layout, the mode SDCs, the abstract LEF, and a Liberty view for
# each corner, each written in a session of its own.
HANDOFF = build/handoff

# Each abstract, timing view and mode SDC says on its first line which command wrote it. The line is
# written with the view, so the committed copy under views/ and a rebuilt one can be compared whole.
hash := \#
stamp_views = cd $(1) && for view in *.lef *.sdc; do sed -i "1i $(hash) Generated by 'make $(2)' (flow/handoff.tcl) from the $(3) layout" $$view; done \
	&& for view in *.lib; do sed -i "1i /* Generated by 'make $(2)' (flow/handoff.tcl) from the $(3) layout */" $$view; done
TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
FUNC_SDC = $(CURDIR)/constraints/segfind_func.sdc
SHIFT_SDC = $(CURDIR)/constraints/segfind_shift.sdc
HANDOFF_RUN = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl HANDOFF_DIR=$(CURDIR)/$(HANDOFF)

# The slow and fast views are timed with the sign-off's extraction of the same layout at those corners.
HANDOFF_PARASITICS = build/parasitics-handoff

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(SIGNOFF) --only parasitics --out $(HANDOFF_PARASITICS)
	$(HANDOFF_RUN) HANDOFF_SDC=$(FUNC_SDC) CORNERS=slow HANDOFF_SPEF_DIR=$(CURDIR)/$(HANDOFF_PARASITICS)/parasitics RUN_LOG_NAME_STEM=handoff_slow
	$(HANDOFF_RUN) HANDOFF_SDC=$(FUNC_SDC) CORNERS=fast HANDOFF_SPEF_DIR=$(CURDIR)/$(HANDOFF_PARASITICS)/parasitics RUN_LOG_NAME_STEM=handoff_fast
	$(HANDOFF_RUN) HANDOFF_SDC=$(FUNC_SDC) CORNERS= LIB_FILES="$(TYP_LIBS)" RUN_LOG_NAME_STEM=handoff_typ
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/segfind.gds
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/segfind.v
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/segfind.spef
	$(HANDOFF_RUN) HANDOFF_SDC=$(FUNC_SDC) CORNERS= LIB_FILES="$(TYP_LIBS)" HANDOFF_MODE=func RUN_LOG_NAME_STEM=handoff_func
	$(HANDOFF_RUN) HANDOFF_SDC=$(SHIFT_SDC) CORNERS= LIB_FILES="$(TYP_LIBS)" HANDOFF_MODE=shift RUN_LOG_NAME_STEM=handoff_shift
	$(call stamp_views,$(HANDOFF),handoff,base revision's eco)
	ls -l $(HANDOFF)

# The committed views: abstract, Liberty of the three corners and the SDC of each mode. The sign-off's
# [[rebuilt]] check compares them with the ones that 'make handoff' has just written.
.PHONY: views final-views
views: handoff
	mkdir -p views/base
	cp $(HANDOFF)/*.lef $(HANDOFF)/*.lib $(HANDOFF)/*.sdc views/base/

# FINAL REVISION HAND-OFF
# The same views as 'make handoff', from the final revision's layout (variant final_eco).
FINAL_HANDOFF = build/handoff-final
FINAL_ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/segfind/final_eco
FINAL_HANDOFF_RUN = $(FINAL_ORFS) FLOW_VARIANT=final_eco run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl HANDOFF_DIR=$(CURDIR)/$(FINAL_HANDOFF)

FINAL_HANDOFF_PARASITICS = build/parasitics-final-handoff

.PHONY: final-handoff
final-handoff:
	rm -rf $(FINAL_HANDOFF) && mkdir -p $(FINAL_HANDOFF)
	$(FINAL_SIGNOFF) --only parasitics --out $(FINAL_HANDOFF_PARASITICS)
	$(FINAL_HANDOFF_RUN) HANDOFF_SDC=$(FUNC_SDC) CORNERS=slow HANDOFF_SPEF_DIR=$(CURDIR)/$(FINAL_HANDOFF_PARASITICS)/parasitics RUN_LOG_NAME_STEM=handoff_slow
	$(FINAL_HANDOFF_RUN) HANDOFF_SDC=$(FUNC_SDC) CORNERS=fast HANDOFF_SPEF_DIR=$(CURDIR)/$(FINAL_HANDOFF_PARASITICS)/parasitics RUN_LOG_NAME_STEM=handoff_fast
	$(FINAL_HANDOFF_RUN) HANDOFF_SDC=$(FUNC_SDC) CORNERS= LIB_FILES="$(TYP_LIBS)" RUN_LOG_NAME_STEM=handoff_typ
	cp $(FINAL_ECO_RESULTS)/6_final.gds $(FINAL_HANDOFF)/segfind.gds
	cp $(FINAL_ECO_RESULTS)/6_final.v $(FINAL_HANDOFF)/segfind.v
	cp $(FINAL_ECO_RESULTS)/6_final.spef $(FINAL_HANDOFF)/segfind.spef
	$(FINAL_HANDOFF_RUN) HANDOFF_SDC=$(FUNC_SDC) CORNERS= LIB_FILES="$(TYP_LIBS)" HANDOFF_MODE=func RUN_LOG_NAME_STEM=handoff_func
	$(FINAL_HANDOFF_RUN) HANDOFF_SDC=$(SHIFT_SDC) CORNERS= LIB_FILES="$(TYP_LIBS)" HANDOFF_MODE=shift RUN_LOG_NAME_STEM=handoff_shift
	$(call stamp_views,$(FINAL_HANDOFF),final-handoff,final revision's final_eco)
	ls -l $(FINAL_HANDOFF)

final-views: final-handoff
	mkdir -p views/final
	cp $(FINAL_HANDOFF)/*.lef $(FINAL_HANDOFF)/*.lib $(FINAL_HANDOFF)/*.sdc views/final/

# PIN TABLES
# Rewrites the tables between the markers of the integration notes. For another database, without
# touching the notes: make pin-tables PIN_ODB=... PIN_DOC=
PIN_ODB ?= $(ECO_RESULTS)/6_final.odb
PIN_DOC ?= doc/integration.rst

.PHONY: pin-tables
pin-tables:
	ODB=$(PIN_ODB) OUT=build/pin_tables/pin_tables.rst DOC=$(PIN_DOC) openroad -exit -no_init -threads 1 scripts/pin_tables.tcl

# CHECKS
early:
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff-early

test:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

check-scan:
	ODB=$(RESULTS)/3_place.odb openroad -exit -no_init -threads 1 scripts/check_scan.tcl

check-floorplan:
	ODB=$(RESULTS)/3_place.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# FOUR-LANE BENCH
# The sign-off's bench may not override parameters, so this builds the bench on a copy of the top with
# LANES at 4 and runs overload_lanes4 on it. LANES4_RTL takes the RTL from another folder. The kit's
# models of the three macros and of the clock-gate cell stand in for the sign-off's.
LANES4 = build/lanes4
LANES4_RTL ?= rtl
KIT_MODELS = $(foreach model,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(model).v) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
LANES4_FILES = $(patsubst rtl/%,$(LANES4_RTL)/%,$(filter-out rtl/segfind.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))

.PHONY: bench-lanes4
bench-lanes4:
	mkdir -p $(LANES4)
	sed 's/parameter int LANES = 2$$/parameter int LANES = 4/' $(LANES4_RTL)/segfind.sv > $(LANES4)/segfind.sv
	grep -q 'parameter int LANES = 4$$' $(LANES4)/segfind.sv
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module segfind_tb \
	    --Mdir $(LANES4)/obj -o bench $(KIT_MODELS) $(LANES4_FILES) $(LANES4)/segfind.sv model/segfind_model.sv tb/segfind_tb.sv \
	    > $(LANES4)/build.log 2>&1 || (tail -n 20 $(LANES4)/build.log; false)
	$(LANES4)/obj/bench +test=overload_lanes4 > $(LANES4)/run.log 2>&1 || true
	grep 'case\|FIGURE\|FAIL\|BENCH' $(LANES4)/run.log
	grep -qx 'BENCH PASS' $(LANES4)/run.log && ! grep -q 'BENCH FAIL' $(LANES4)/run.log

# REPEAT CHECK
# make repeat STAGE=cts (or place, grt, route) runs the stage twice from the saved database before
# it, each run in a work area of its own under REPEAT_HOME, and fails unless both write the same
# database. Extra flow variables go in REPEAT_ARGS.
REPEAT_VARIANT ?= base
REPEAT_FROM ?= $(WORK_HOME)/results/ihp-sg13g2/segfind/$(REPEAT_VARIANT)
REPEAT_HOME ?= build/repeat

.PHONY: repeat
repeat:
	STAGE=$(STAGE) FLOW_VARIANT=$(REPEAT_VARIANT) REPEAT_FROM=$(REPEAT_FROM) REPEAT_HOME=$(REPEAT_HOME) NUM_CORES=$(NUM_CORES) \
	    scripts/repeat_stage.sh $(if $(filter final%,$(REPEAT_VARIANT)),DESIGN_JSON=eco/design_final.json) $(REPEAT_ARGS)

# OWN CHECKS ON THE FINAL LAYOUT
# The final layout (6_*) is the eco variant's, earlier stages the base run's. For the final revision:
# make final-checks (the same checks on the final_eco variant, each writing to a folder of its own).
CHECK_RESULTS ?= $(ECO_RESULTS)
CHECK_TAG ?=
STAGE_RESULTS ?= $(if $(filter 6_%,$(STAGE)),$(CHECK_RESULTS),$(RESULTS))
STAGE_ODB = $(STAGE_RESULTS)/$(STAGE).odb
CHECK_SPEF = $(wildcard $(CHECK_RESULTS)/6_final.spef)

check-scan-shift:
	NETLIST=$(CHECK_RESULTS)/6_final.v SCAN_SHIFT_OUT=build/scan_shift$(CHECK_TAG) python3 scripts/scan_shift.py

check-reset-x:
	RESET_X_OUT=build/reset_x$(CHECK_TAG) scripts/reset_x.sh $(CHECK_RESULTS)/6_final.v

check-utilization:
	ODB=$(STAGE_ODB) openroad -exit -no_init -threads 1 scripts/utilization.tcl

check-top-metal:
	GDS=$(CHECK_RESULTS)/6_final.gds $(PYTHON_EXE) scripts/check_top_metal.py

check-clock-skew:
	status=0; for corner in slow fast; do \
	    ODB=$(CHECK_RESULTS)/6_final.odb SPEF=$(CHECK_SPEF) CORNER=$$corner openroad -exit -no_init -threads 2 scripts/clock_skew.tcl || status=1; \
	done; exit $$status

# Every own check runs, and the target fails if any one did.
checks:
	status=0; for check in check-scan-shift check-reset-x check-top-metal check-clock-skew; do \
	    $(MAKE) $$check || status=1; \
	done; $(MAKE) check-utilization STAGE=6_final || status=1; exit $$status

.PHONY: final-checks
final-checks:
	$(MAKE) checks CHECK_RESULTS=$(FINAL_ECO_RESULTS) CHECK_TAG=-final

# The feed points follow the straps, so they are written again whenever the grid changes.
power-sources:
	ODB=$(RESULTS)/2_floorplan.odb TOML=signoff/power_sources.toml openroad -exit -no_init -threads 1 scripts/power_sources.tcl

# SIGN-OFF OF BOTH REVISIONS AND THE RELEASE RUNS
# make -j2 signoff builds the two revisions side by side (each flow call runs serially inside, at
# NUM_CORES threads: the flow's make gets -j1). Each revision then goes through its sign-off, its own
# checks and its release run, whatever became of the other. A revision whose build failed records
# FAIL (build) for those steps. The final revision's [frozen] check reads the base's ECO database,
# so its sign-off and release run wait for the base's build and record FAIL (base build) without it.
# Every step writes pass or FAIL to build/signoff-status, and the target lists them all and fails
# if any one did not pass.
STATUS = build/signoff-status
SIGNOFF_STEPS = base-build base base-checks release-base final-build final final-checks release-final

# A dry run (make -n) still descends into the builds and checks, so there every build counts as
# passed and each status is printed instead of written.
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))
set_status = $(if $(dry_run),echo "$(1): $(2)",echo "$(2)" > $(STATUS)/$(1))
built = $(if $(dry_run),true,grep -qx pass $(STATUS)/$(1)-build)
run_step = if $(2); then $(call set_status,$(1),pass); else $(call set_status,$(1),FAIL); fi

.PHONY: signoff signoff-start build-base build-final signoff-base signoff-final
signoff-start:
	rm -rf $(STATUS)
	mkdir -p $(STATUS)

# The hand-off reads the ECO's layout, and its target names no prerequisite (so that 'make handoff'
# does not run the ECO again): under make -j2 it ran beside the ECO and failed at once (run r22), so
# each build calls the two one after the other.
build-base: signoff-start
	$(call run_step,base-build,$(MAKE) eco && $(MAKE) handoff)

build-final: signoff-start
	$(call run_step,final-build,$(MAKE) final-eco && $(MAKE) final-handoff)

signoff-base: build-base
	if $(call built,base); then $(call run_step,base,$(SIGNOFF)); else $(call set_status,base,FAIL (build)); fi
	if $(call built,base); then $(call run_step,base-checks,$(MAKE) checks); else $(call set_status,base-checks,FAIL (build)); fi
	if $(call built,base); then $(call run_step,release-base,$(SIGNOFF) --release --out build/release-base); \
	else $(call set_status,release-base,FAIL (build)); fi

signoff-final: build-final build-base
	if ! $(call built,final); then $(call set_status,final,FAIL (build)); \
	elif ! $(call built,base); then $(call set_status,final,FAIL (base build)); \
	else $(call run_step,final,$(FINAL_SIGNOFF)); fi
	if $(call built,final); then $(call run_step,final-checks,$(MAKE) final-checks); else $(call set_status,final-checks,FAIL (build)); fi
	if ! $(call built,final); then $(call set_status,release-final,FAIL (build)); \
	elif ! $(call built,base); then $(call set_status,release-final,FAIL (base build)); \
	else $(call run_step,release-final,$(FINAL_SIGNOFF) --release --out build/release-final); fi

signoff: signoff-base signoff-final
	@status=0; for step in $(SIGNOFF_STEPS); do \
	    result=$$(cat $(STATUS)/$$step 2>/dev/null || echo 'FAIL (no result)'); \
	    echo "$$step: $$result"; \
	    [ "$$result" = pass ] || status=1; \
	done; exit $$status

# LAYOUT PICTURE
# make image STAGE=3_place PNG=runs/r03_place.png
STAGE ?= 3_place
PNG ?= build/$(STAGE).png
IMAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

IMAGE_DEF ?= build/$(STAGE).def

# openroad exits with 0 when read_db fails on piped input. The old DEF is removed first, so a
# missing database stops the picture instead of drawing a stale one.
image:
	rm -f $(IMAGE_DEF)
	echo "read_db $(STAGE_ODB); write_def $(IMAGE_DEF)" | openroad -no_init -exit -threads 1
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(IMAGE_DEF) IMAGE_PNG=$(PNG) klayout -zz -r scripts/layout_image.py
