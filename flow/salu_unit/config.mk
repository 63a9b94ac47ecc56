# Stateful unit partition, layout settings

export DESIGN_NAME = salu_unit
export DESIGN_NICKNAME = salu_unit
export PLATFORM = asap7
export UNIT_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export REPOSITORY := $(abspath $(UNIT_DIR)/../..)

# Libraries
# Synthesis reads the slow corner with LVT first, so the layout lists the three flavours in that order.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Barred cells
# The platform assigns this list after the design's settings, so it is overridden here. The thin cells
# stay barred to ease routing, but the HB delay cells are freed for hold repair. DFFHQx4 has no scan
# twin. Scan flops may be resized, but only the flow's scan step puts them in.
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* O2A1O1*xp*_ASAP7* AO*xp*_ASAP7* \
  OA*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* \
  XNOR2xp*_ASAP7* XOR2xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL*_ASAP7* ICG*_ASAP7*

# Constraints
export UNIT_SDC = $(REPOSITORY)/constraints/salu_unit.func.sdc
export UNIT_SHIFT_SDC = $(REPOSITORY)/constraints/salu_unit.shift.sdc
export SDC_FILE = $(UNIT_SDC)

# Outline
# Synthesized standard-cell area after scan (1,030.1 um2) plus four register arrays (1,123.6 um2) at 56% of
# the core, on the site grid (0.054 by 0.270 um). The core is 1.44 times as wide as it is tall, which
# leaves a 16 um band under the macro row for the datapath's horizontal wires.
export CORE_AREA = 1.08 1.08 75.654 52.65
export DIE_AREA = 0 0 76.734 53.73
export UNIT_UTILIZATION = 56

# Floorplan
export MACRO_PLACEMENT_TCL = $(UNIT_DIR)floorplan.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(UNIT_DIR)pdn.tcl
export POST_FLOORPLAN_TCL = $(UNIT_DIR)scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
# Every signal pin is placed by script at its planned position before the pin placer runs, which then
# finds no pin left to place. The script stops if its positions differ from the frozen plan.
export PRE_IO_PLACEMENT_TCL = $(UNIT_DIR)pins.tcl
export UNIT_PIN_PLAN = $(UNIT_DIR)pin_plan.csv
export UNIT_SCAN_CHAINS = 2
export UNIT_SCAN_LENGTH = 800
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(UNIT_DIR)macro_ties.tcl
export POST_GLOBAL_PLACE_TCL = $(UNIT_DIR)post_global_place.tcl
export PLACE_DENSITY = 0.50
export TNS_END_PERCENT = 100

# Spare cells
# Clusters on a square grid of 20 um reach every logic cell within 14.1 um, the pitch over the root of
# two. Their cells are RVT, like most of the flops.
export SPARE_PITCH = 20
export SPARE_REACH = 15
export SPARE_FLAVOUR = R
export SPARE_CLOCKS = clk

# Clock tree
# The tree is built from LVT buffers, with a bound on the skew and a slew at the register pins well
# under the 60 ps that the typical corner allows, since it is built at SS. The rule for wide trunks is
# given after the tree, so the tree builder applies none of its own.
export PRE_CTS_TCL = $(UNIT_DIR)cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20 -max_slew 45 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(UNIT_DIR)post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(UNIT_DIR)global_route.tcl
