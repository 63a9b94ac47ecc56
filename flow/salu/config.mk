# Surat-SALU top level

export DESIGN_NAME = salu
export DESIGN_NICKNAME = salu
export PLATFORM = asap7

salu_flow := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
salu_root := $(realpath $(salu_flow)/../..)
salu_build ?= $(salu_root)/build

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(salu_build)/salu/netlist/salu.v
export SDC_FILE = $(salu_root)/constraints/salu.func.sdc

# Cells and corners
# Setup is judged at SS and hold at FF, so both corners are loaded from the floorplan on.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
memory_lefs = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
memory_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Partition views
# The routed partition's abstract and Liberty replace the early estimate as soon as they exist.
unit_build = $(salu_build)/salu_unit
export UNIT_LEF ?= $(firstword $(wildcard $(unit_build)/views/salu_unit.lef) $(salu_build)/salu/abstract/salu_unit_estimate.lef)
export UNIT_SLOW_LIB ?= $(wildcard $(unit_build)/views/salu_unit_slow.lib)
export UNIT_FAST_LIB ?= $(wildcard $(unit_build)/views/salu_unit_fast.lib)

export ADDITIONAL_LEFS = $(memory_lefs) $(UNIT_LEF)
export ADDITIONAL_LIBS = $(memory_libs) $(UNIT_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(memory_libs) $(UNIT_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(memory_libs) $(UNIT_FAST_LIB)

# Barred cells
# The platform assigns this list after the design's settings, so it is overridden here. The thin cells
# stay barred, the HB delay cells are freed for hold repair, and DFFHQx4 has no scan twin. Scan flops
# may be resized, but only the scan step puts them in.
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* O2A1O1*xp*_ASAP7* AO*xp*_ASAP7* \
  OA*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* \
  XNOR2xp*_ASAP7* XOR2xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL*_ASAP7* ICG*_ASAP7*

# Floorplan
# A 2:1 outline with a 1.08 um core margin, on whole sites and rows. Its height is two partitions and a
# channel, and its width adds the west band, the column channel and the east band to two partitions.
export DIE_AREA = 0 0 238.68 119.34
export CORE_AREA = 1.08 1.08 237.6 118.26
export MACRO_PLACEMENT_TCL = $(salu_flow)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(salu_flow)/tapcell.tcl
export PDN_TCL = $(salu_flow)/pdn.tcl

# Scan
# The top's own flops form chains 8 to 14 on clk and chain 15 on pclk, as the constraints assume. The
# partitions' chains 0 to 7 pass through to their ports. After global placement the lanes' port
# registers move beside their partitions first, the chains are stitched by the new places, and the spare
# cells are added outside the chains.
export POST_FLOORPLAN_TCL = $(salu_flow)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(salu_flow)/post_global_place.tcl
export TOP_SCAN_CORE_CHAINS = 8 9 10 11 12 13 14
export TOP_SCAN_APB_CHAINS = 15
export TOP_SCAN_LENGTH = 800

# Spare cells
# Clusters on a square grid of 20 um reach every logic cell within 14.1 um, the pitch over the root of
# two. Their cells are RVT. A cluster within reach of a pclk register takes pclk flops, any other clk
# flops.
export SPARE_PITCH = 20
export SPARE_REACH = 15
export SPARE_FLAVOUR = R
export SPARE_CLOCKS = pclk clk

# Pins
# Every signal pin is placed by pins.tcl at its place in the frozen plan, so the pin placer moves none.
export PRE_IO_PLACEMENT_TCL = $(salu_flow)/pins.tcl
export TOP_PIN_PLAN = $(salu_flow)/pin_plan.csv
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The trunk's root is placed where the channels cross, and the tree is built below it from LVT buffers,
# with a bound on the skew and a slew at the register pins well under the 60 ps that the typical corner
# allows, and no skew on purpose. A delay cell between the root and the tree holds the top's registers
# back for the partitions' own trees. The partitions and the action RAMs are hung on the root after the
# tree, with the partition's own clock delay taken from its slow view, or from its plan until that exists.
# The builder puts no rule on the nets (-apply_ndr none), because post_cts.tcl gives double width and
# spacing to the trunk from the clk pin, the taps of the partitions and RAMs, and every inner net of the
# tree once they exist. Only the nets at the register pins keep the default rule.
export PRE_CTS_TCL = $(salu_flow)/cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 -may_skew 0 -useful_skew 0 -max_slew 45 -apply_ndr none
export TOP_TREE_DELAY_CELL = BUFx2_ASAP7_75t_L
export UNIT_CLOCK_INSERTION = 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(salu_flow)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)
export TOP_SHIFT_SDC = $(salu_root)/constraints/salu.shift.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Routing
# M8 and M9 carry only the supply mesh. Global routing reads the constraints again and runs its own
# timing repair.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(salu_flow)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(salu_flow)/global_route_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(salu_flow)/final_rc.tcl

# GDS
# The memories and the partitions have no layout in the top's stream. The partitions' own GDS is merged
# into the assembled stream afterwards.
export GDS_ALLOW_EMPTY = (fake.*|salu_unit)
