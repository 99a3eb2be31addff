# Outer partition

export DESIGN_NAME = gcd_outer
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*/*_pkg.sv)) \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/outer/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gcd_outer.sdc

# Label store
export ADDITIONAL_LEFS = $(call SRAM_LEF,fakeram7_128x64)
export ADDITIONAL_LIBS = $(call SRAM_LIB,fakeram7_128x64)

# Floorplan
include $(FLOW_DIR)/gcd_outer/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/gcd_outer/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/gcd_outer/pins.tcl
export PDN_TCL = $(FLOW_DIR)/hooks/pdn_partition.tcl

# Routing: M2 to M6, supply pins on M6
export MAX_ROUTING_LAYER = M6
