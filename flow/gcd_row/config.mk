# Row partition, hardened once and placed four times at the top

export DESIGN_NAME = gcd_row
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*/*_pkg.sv)) \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/row/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gcd_row.sdc

# LLR banks and the candidate list
export ADDITIONAL_LEFS = $(call SRAM_LEF,fakeram_256x64) $(call SRAM_LEF,fakeram7_64x28)
export ADDITIONAL_LIBS = $(call SRAM_LIB,fakeram_256x64) $(call SRAM_LIB,fakeram7_64x28)

# Floorplan
include $(FLOW_DIR)/gcd_row/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/gcd_row/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/gcd_row/pins.tcl
export PDN_TCL = $(FLOW_DIR)/hooks/pdn_partition.tcl

# Routing: M2 to M6, supply pins on M6
export MAX_ROUTING_LAYER = M6
