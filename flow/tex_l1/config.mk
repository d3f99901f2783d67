PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PLAN_DIR = $(PROJECT_ROOT)/build/tex_l1/plan
BANK_VIEWS = $(PROJECT_ROOT)/build/tex_l1_bank/views

export DESIGN_NAME = tex_l1
export PLATFORM = asap7

# sources, with the partition as a hardened block
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tex_l1_pkg.sv $(filter-out %/tex_l1_pkg.sv %/tex_l1_ram_256x128.sv \
  %/tex_l1_ram_32x46.sv $(PROJECT_ROOT)/rtl/tex_l1_bank%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tex_l1.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(BANK_VIEWS)/tex_l1_bank.lef
REGISTER_FILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIBS) $(BANK_VIEWS)/tex_l1_bank_slow.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/tex_l1_bank/results/asap7/tex_l1_bank/base/6_final.gds

# corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS) $(BANK_VIEWS)/tex_l1_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS) $(BANK_VIEWS)/tex_l1_bank_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
include $(PLAN_DIR)/plan.mk
export FLOORPLAN_PLAN = $(PLAN_DIR)/plan.tcl
export BUMP_PLAN = $(PROJECT_ROOT)/signoff/tex_l1.bumps.toml
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_CLOCKS = clk hclk
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/place_macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/keepouts.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/tex_l1/pdn.tcl

# placement
# at 0.60 the lanes packed at the east end, and global routing cleared the overflow there by detours of up to
# 400 um (426 nets over 50 um, -2.7 ns setup and -1.4 ns hold with global-route parasitics); at 0.40, 41 nets,
# -278 ps and -118 ps
export PLACE_DENSITY = 0.40
# the L2 port registers stand under their pins: the fill's in the outer north channels and the east column's north
# end, the request stage in the middle channel; the scan chains are stitched after that move. The fill's valid
# register is named after the port's fill_seen output, which the L2 request counter counts (run R19 left it in the
# spine); the L2 request counter's next-state logic follows its registers
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export NORTH_FILL_CELLS = u_fill_port.pin_* u_fill_port.fill_seen*
export NORTH_FILL_DEPTH = 40
export NORTH_CHANNEL_CELLS = u_l2_req_port.*
export NORTH_CHANNEL_DEPTH = 60
export PULL_CONE_CELLS = u_l2_req_port.owed* u_l2_req_port.fills_owed*
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/place_pins.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/check_supply.tcl
# repair's buffers that stand on a partition move off it ahead of every legalisation
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/evacuate.tcl
export EVACUATE_OBSTACLES = 1
export IO_PLACER_V = M7
export IO_PLACER_H = M6

# clock tree: SRAM clock pins hang on the register tree; repair waits for the tree's port budgets
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# leaves of at most 12 sinks within a 20-unit diameter (the builder's unit here is 1.35 um, so about 27 um): at the
# builder's own choice of 50, run R18 read clock slew up to 122 ps at the typical corner against the specification's
# 60 ps at 847 register clock pins, on 77 leaf nets of about 72 um, and up to 171 ps at a tck leaf of 115 um
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
export PROJECT_SDC = $(SDC_FILE)
export SRAM_CLOCK_LEVELS = 3
# the partitions' own trunk, timed against the top registers with the partition's slow view
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_DELAY = BUFx4_ASAP7_75t_L
# at most this many um of wire a stage, which keeps the trunk's slew under the 60 ps limit at the typical corner
export CLOCK_TRUNK_SEGMENT = 37
export CLOCK_TRUNK_VIEW = $(BANK_VIEWS)/tex_l1_bank_slow.lib
# port registers of clk more than CLOCK_TAP_TOLERANCE ps after the mean of all its registers get taps of their own,
# as do other registers more than CLOCK_TAP_LATE ps after it; leaves with port registers more than
# CLOCK_TAP_TOLERANCE ps before it get delay stages
export CLOCK_TAP_PORTS = req* ret* l2_*
export CLOCK_TAP_TOLERANCE = 20
export CLOCK_TAP_LATE = 60
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing, with M8 and M9 left to the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# the layers are set again ahead of global routing, since the floorplan stored the platform's adjustment
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/tex_l1/fastroute.tcl
# M5 to M7 keep a 5% reserve, not 15%: over the west column of register files they alone cross, and run R14 read
# 876 overflow after 15 extra iterations at 15%, 0 after 25 at 5% (and 1 after 20 at none)
export UPPER_LAYER_ADJUSTMENT = 0.05
# no repair at global routing: repair_design there legalises its own buffers inside the command, where
# evacuate.tcl does not reach, and in run R14 two of its wire buffers over the partitions found no row (DPL-0036);
# what is left goes to the ECO stage on the routed database
export SKIP_INCREMENTAL_REPAIR = 1
# detailed routing stops after iteration 7, and what is left stands in the DRC report. The router starts its
# stubborn-tile iterations once few violations are left, and each grew past the machine's memory on 10 threads: in
# run R16 iteration 12 grew from 19 to 49 GB on 30 markers, and in run R20, whose count fell faster, iteration 8
# grew from 20 to 49 GB on 51 markers within 3 minutes and was killed. The router runs its last iteration too, so
# the bound is the last guide-tile iteration (run R17)
export DETAILED_ROUTE_END_ITERATION = 7
# the platform has no antenna diode, so the flow's repair loop after detailed routing could only run the router again
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
