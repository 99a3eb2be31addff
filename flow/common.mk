# Settings shared by the three levels, included by each level's config.mk

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = asap7

# Synthesis
# Timing is closed at the slow corner, so synthesis maps against it. LVT
# comes first and gives flops, ties and clock buffers, and synthesis maps to
# LVT alone (the Makefile bars the rest). Repair may swap critical cells to
# SLVT, which the placement check holds to the specification's 28%. RVT is
# loaded only for the kit's clock gate, which the RTL instantiates.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, for the partitions' third timing view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM macros
SRAM_LEF = $(PLATFORM_DIR)/lef/$(1).lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(1).lib

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/scan_swap.tcl
# Rows stop 4 um from a macro's sides, which is the keep-out in front of the
# SRAM pins. With a narrower halo the rows' endcaps land inside the keep-out's
# blockage, and detailed placement fails them (DPL-0004).
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl

# Parasitics: clock wires on M5, and M8 and M9 with resistance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/hooks/set_rc.tcl

# Clock tree
# A BUFx12 tree on M5 wires. SRAM clock pins are taken off before the tree is
# built and hung on its leaves after. Port budgets count from the built tree,
# so the SDC is read again before timing repair.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)

# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 10

# Repair works on estimated parasitics, and extraction read slew and load
# higher: 12 to 965 pins over the slew limit at SS in the partitions' first
# layouts, 61 at the top. Every level repairs to 80% of the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2

# Run
export SKIP_REPORT_METRICS = 1
