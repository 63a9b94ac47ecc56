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

# Floorplan
# A 2:1 outline with a 1.08 um core margin, on whole sites and rows. Its height is two partitions and a
# channel, and its width adds the west band, the column channel and the east band to two partitions.
export DIE_AREA = 0 0 232.2 116.1
export CORE_AREA = 1.08 1.08 231.12 115.02
export MACRO_PLACEMENT_TCL = $(salu_flow)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(salu_flow)/tapcell.tcl
export PDN_TCL = $(salu_flow)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(salu_flow)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
