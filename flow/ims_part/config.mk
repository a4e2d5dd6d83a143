export PLATFORM = asap7
export DESIGN_NAME = ims_part
export DESIGN_NICKNAME = ims_part

IMS_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export IMS_FLOW_DIR = $(IMS_ROOT)/flow
IMS_SETUP ?= $(IMS_ROOT)/build/setup
include $(IMS_SETUP)/setup.mk
include $(IMS_SETUP)/ims_part.mk

# SOURCES
# The file list is ims_part.json's. IMS_VERILOG replaces it, for trials on a fixed copy.
ifdef IMS_VERILOG
export VERILOG_FILES = $(IMS_VERILOG)
else
IMS_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(IMS_ROOT)/designs/ims_part.json)
export VERILOG_FILES = $(addprefix $(IMS_ROOT)/,$(IMS_FILES))
endif
export SDC_FILE = $(IMS_FLOW_DIR)/ims_part/ims_part_func.sdc
export IMS_SDC = $(SDC_FILE)
export IMS_FLOW = 1
export ABC_CLOCK_PERIOD_IN_PS = 946.9

# MACROS
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# CORNERS
# Synthesis maps at the slow corner, and the later stages repair at slow and fast. The
# typical list serves the partition's views.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and ABC's own pass give slow carry chains at this period.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export IMS_UTILIZATION = 48
export IMS_UTILIZATION_TOLERANCE = 3
# The specification's goal for the partition's die, in um2
export IMS_DIE_GOAL = 26700
export IMS_GROWTH = 15
export IMS_ASPECT = 1.41
export IMS_SRAM_CHANNEL = 10
export IMS_PIN_TRACKS = 4
export PRE_FLOORPLAN_TCL = $(IMS_FLOW_DIR)/ims_part/pre_floorplan.tcl
export FOOTPRINT_TCL = $(IMS_FLOW_DIR)/ims_part/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Synthesis buffers go, and placement buffers afresh: before placement the timer knows no wire,
# and the unbuffered scan enable stalls timing repair.
export REMOVE_ABC_BUFFERS = 1
export PDN_TCL = $(IMS_FLOW_DIR)/ims_part/pdn.tcl

# PLACEMENT
# Cells that placement adds are joined to the supplies after each step.
# Scan chains are stitched by location once the cells have a place: index:clock for each.
export POST_GLOBAL_PLACE_TCL = $(IMS_FLOW_DIR)/common/post_global_place.tcl
export IMS_SCAN_CHAINS = 0:clk 1:clk
export POST_RESIZE_TCL = $(IMS_FLOW_DIR)/common/connect.tcl
# M6 is left to the top except over the SRAMs, where the partition's signals need it to cross.
export IMS_KEEPOUT_LAYER = M6
export IMS_KEEPOUT_MARGIN = 2
# After detailed placement, setup is repaired as well.
export POST_DETAIL_PLACE_TCL = $(IMS_FLOW_DIR)/common/post_place.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE
# Macro clock pins wait off the tree and join it afterwards.
export IMS_MACRO_CLOCK_PINS = clk
export PRE_CTS_TCL = $(IMS_FLOW_DIR)/common/pre_cts.tcl
# Leaf clock nets whose register clock pins span more than 25 um are split after the tree
# (flow/common/clock_leaves.tcl): on run r13's tree, 406 nets behind 1,651 BUFx4, and the clock
# pins over 60 ps at TT read from the global routes fell from 292 to 30. Registers on a branch
# net of the tree are split off alike: the last such pin, 79.1 ps in run r14, reads 27.3 ps at
# worst in trial t16a.
export IMS_CLOCK_LEAF_SPAN = 25
# A register alone on a branch net, 35 um from the net's driver, read 83.3 ps of clock-pin slew
# at TT (u_refstore.b_above_end[2], run rel1): registers farther than 25 um from their driver
# get a buffer beside them, as at the top.
export IMS_CLOCK_LEAF_REACH = 25
export SKIP_CTS_REPAIR_TIMING = 1
# Slew is repaired after the tree on a trial global route, 35% from the limit. The extraction read
# nets over 80 um up to 1.4 times slower than the global route, and a net that the routing
# stage's repair left at 221 ps ended at 0.3256 ns (run r14).
export IMS_CTS_SLEW_MARGIN = 35
export POST_CTS_TCL = $(IMS_FLOW_DIR)/common/post_cts.tcl
# The SRAM inputs get delay cells up to 25 ps of hold after the tree (flow/common/sram_hold.tcl):
# with the 10 ps margin, sign-off read the write data 3.1 ps short at FF (run rel1), 13.1 ps
# below the tree stage's figure, and the margin is that shift and the 10 ps, rounded up.
export IMS_SRAM_HOLD_MARGIN = 25

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(IMS_FLOW_DIR)/common/pre_global_route.tcl
# The repair after global routing keeps 30% from the slew limit: at 20%, 22 pins ended up to
# 0.3287 ns against 0.32 once extracted (run r10), and the Vt ECO repairs no slew.
export SLEW_MARGIN = 30
# Timing repair clones no gates. After the routing stage's slew repair, cloning hung 26 sinks on
# one BUFx12f (net9388, run r14: 254 ps at global route, 0.3296 ns extracted, already in the
# fastest Vt); without it the net keeps 22 sinks at 238 ps and no pin is over the limit at
# global route (trial t16b, against 2 in trial t16a).
export SKIP_GATE_CLONING = 1

# ECO
# The repair after routing reads the extraction, so 5 ps covers the incremental route alone.
export IMS_ECO_SETUP_MARGIN = 5
export IMS_ECO_HOLD_MARGIN = 5

# REPORTS
# Our own timing report follows each stage, so the stock metrics are skipped.
export SKIP_REPORT_METRICS = 1

# HAND-OFF
# The models are timed at 150 ps of input slew at SS and TT, and each input pin carries that limit
# for the top's repair. Timed at no slew, the top's wires into u_part1 read 155 ps kinder than flat
# timing (release run rel1); at 150 ps the model costs that pin 51 ps of setup.
export IMS_PIN_SLEW = 150
