PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
# The final revision names its own sources (DESIGN_JSON=eco/design_final.json).
DESIGN_JSON ?= design.json
design_key = python3 -c 'import json, sys; print(" ".join(json.load(open("$(PROJECT_DIR)/$(DESIGN_JSON)"))[sys.argv[1]] or []))'

# DESIGN
export DESIGN_NAME = segfind
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell $(design_key) files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_DIR)/,$(shell $(design_key) inc))
export SDC_FILE = $(PROJECT_DIR)/constraints/segfind_flow.sdc
# The SDC is read again after the clock tree, when SDC_FILE is no longer set.
export SEGFIND_SDC = $(SDC_FILE)

# SRAM VIEWS
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 1
# Units above 200 nand2 equivalents keep their hierarchy, so that cells can be counted by unit. Synchronisers are flattened.
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# PARASITIC ESTIMATES
# Layer and wire RC fitted to the sign-off's extraction (run r07), in place of the platform's values.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# FLOORPLAN
include $(PROJECT_DIR)/flow/outline.mk
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
# One timing-driven repair, at an overflow of 0.64. In run r16 the second one, at 0.2, replaced about
# 6,900 buffers at once and raised the top level's target from 0.763 to 0.808. A second one at 0.3
# converged without routability mode and cut the total negative slack at placement from -3,088 to
# -106 ns, but ended the clock tree's repair at -0.28 ns against -0.01 with one (run r20 p3, p1).
export GPL_TIMING_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow 64
# No routability mode. Its congestion estimate never reached its target in any trial (about a third
# of the tiles overflowed whatever the inflation), so it reverted to its least congested snapshot,
# and from there the top level diverged on the current netlist (runs r17 e2, e3, e5). Without it the
# base and final netlists converged (run r20 p1 and p1f, overflow 0.0998 and 0.0995), and the base
# ended the clock tree's repair at -0.01 ns. Global route judges congestion instead.
export GPL_ROUTABILITY_DRIVEN = 0
# The density penalty grows by up to this factor in each iteration. At the default of 1.05 the top
# level's wire length broke away near an overflow of 0.2, once the penalty passed about 5e-8, with or
# without lane regions and timing-driven repair (run r17).
export MAX_PLACE_STEP_COEF = 1.02
# At the 50% outline the default spread the centre's logic thin, and the ranking's paths grew by
# over 2 ns. Packing it as tightly as at the first outline (0.69) or a little more keeps them short.
# At 0.40 (target 0.758) the ranking's bins were 76 to 80% full after placement, and the clock tree
# added up to 20 points there (run r20, clock-tree stage: 43 bins over 90%). At 0.28 the base's target is 0.708
# and placement converged (iteration 1,290); at 0.20 (0.674) it diverged near an overflow of 0.11
# and reverted to overflow 0.25 (run r22 trials).
# flow/pre_global_place.tcl adds this to the uniform density of the whole core, lanes included.
export PLACE_DENSITY_LB_ADDON = 0.28
# Slew limit 60% under Liberty's 2.51 ns for the repairs after global placement and at global route.
# At Liberty's limit, size-1 gates were left driving 0.12 to 0.26 pF at 1.6 to 2.5 ns of slew on the
# fanout unit's and the fit lanes' worst paths, and no timing repair reached them: the base ended
# global route's repair at -0.146 ns and the final revision at -1.428 ns; with this margin the base
# ended it at +0.103 ns (run r20, p1 and p1s). The ECO sets its own margin.
export SLEW_MARGIN = 60
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/post_detail_place.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
# Even fitted, the estimates read the worst lane path 0.2 ns better than the sign-off's extraction.
export SETUP_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl
# Each round reruns the router's first passes for ten minutes or more. Run r08 needed three: 9 nets
# after the first route, then one net that a second round of diodes did not mend. What two rounds
# leave goes to the ECO stage, which buffers a macro input beside its pin and repeats its own rounds.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/post_final_report.tcl

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
