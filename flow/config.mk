export DESIGN_NAME = geneseo_trk
export DESIGN_NICKNAME = geneseo_trk
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export HOOKS = $(PROJECT_DIR)/flow

# runs repeat exactly
export NUM_CORES = 4
export OR_SEED = 7

# design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# ORFS copies SDC_FILE into its results, so it gets a one-line file that sources the
# constraints where they stand, next to their shared part
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SDC_FILE = $(WORK_HOME)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7518

# kit views: cells, pads and bond pads, macros
KIT_IO = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACRO_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist \
                       RM_IHPSG13_2P_256x32_c2_bm_bist \
                       RM_IHPSG13_1P_256x32_c2_bm_bist \
                       RM_IHPSG13_1P_64x64_c2_bm_bist

export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(KIT_IO)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach macro,$(MACRO_MASTERS),$(KIT_SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(KIT_IO)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach macro,$(MACRO_MASTERS),$(KIT_SRAM)/gds/$(macro).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach macro,$(MACRO_MASTERS),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach macro,$(MACRO_MASTERS),$(KIT_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_IO)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(foreach macro,$(MACRO_MASTERS),$(KIT_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(filter-out %stdcell_slow_1p08V_125C.lib,$(SLOW_LIB_FILES))

# ABC maps input pads as buffers unless they are barred
export DONT_USE_CELLS += sg13g2_IOPad*

# A drive-1 buffer at a fanout of 8 costs about 1 ns a stage, so repair builds fanout
# trees, the resets' among them, from drive 2 up
export DONT_USE_CELLS += sg13g2_buf_1

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(HOOKS)/core_size.tcl
export FOOTPRINT_TCL = $(HOOKS)/pads.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/floorplan.tcl
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(HOOKS)/tapcell.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/pad_straps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# placement
# At a density of 0.45 without timing the logic spread evenly over the core, and the worst
# path of run P11 crossed the die through twelve wire buffers inside one unit.
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/post_global_place.tcl

# Repair works on estimated wires, which run P11's routing loaded by up to half as much
# again at the SRAM pins (97.9 fF on 64 fF outputs, 0.777 ns on 0.595 ns inputs).
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# clock tree
# With buffers every 200 um in place of 100 the register tree is four levels shallower and
# its spread fell from 0.50 to 0.43 ns on run P11's placement.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(HOOKS)/pre_cts.tcl
# Left to itself the tree builder takes the strongest buffer for root, trunk and leaves:
# 2,734 sg13g2_buf_16 in run P9, 0.12 mm2, each leaf driving at most eight flops.
export CTS_BUF_LIST = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
# The sign-off takes the slow corner at 1.12 times the nominal capacitance, which cost run
# P11's worst path 0.4 ns against the flow's own view, so repair aims above zero.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# finishing: metal fill by the platform's rules, seal ring added in the stream
export USE_FILL = 1
