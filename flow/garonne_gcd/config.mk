# Top level: spine logic and stash SRAMs around the column of partitions

export DESIGN_NAME = garonne_gcd
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*/*_pkg.sv)) \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/row/*.sv \
                         $(PROJECT_ROOT)/rtl/outer/*.sv $(PROJECT_ROOT)/rtl/top/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/garonne_gcd.sdc

# Partitions
# Synthesis leaves them as black boxes. From the floorplan on they are the
# abstracts of their placed databases, one timing view for each corner.
export SYNTH_BLACKBOXES = gcd_row gcd_outer

export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/hooks/synth_blackboxes.tcl

# Flat: the hierarchical script needs a cost for every black box
export SYNTH_HIERARCHICAL = 0
PARTITION_RESULTS = $(WORK_HOME)/results/asap7/$(1)/base
export ADDITIONAL_LEFS = $(call SRAM_LEF,fakeram_256x64) \
                         $(call PARTITION_RESULTS,gcd_row)/gcd_row.lef $(call PARTITION_RESULTS,gcd_outer)/gcd_outer.lef
# Their GDS is merged into the top's
export ADDITIONAL_GDS = $(call PARTITION_RESULTS,gcd_row)/6_final.gds $(call PARTITION_RESULTS,gcd_outer)/6_final.gds

# The partitions' SRAM views are loaded too, so that synthesis can take their
# wrappers in rtl/common as black boxes.
export ADDITIONAL_LIBS = $(call SRAM_LIB,fakeram_256x64) $(call SRAM_LIB,fakeram7_64x28) $(call SRAM_LIB,fakeram7_128x64)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(call PARTITION_RESULTS,gcd_row)/gcd_row_slow.lib $(call PARTITION_RESULTS,gcd_outer)/gcd_outer_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(call PARTITION_RESULTS,gcd_row)/gcd_row_fast.lib $(call PARTITION_RESULTS,gcd_outer)/gcd_outer_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                       $(call PARTITION_RESULTS,gcd_row)/gcd_row_typ.lib $(call PARTITION_RESULTS,gcd_outer)/gcd_outer_typ.lib

# Floorplan
# Rows stop 3 um above and below each partition, so that the 5 um channels
# between them hold no row and their blockages no endcap.
include $(FLOW_DIR)/garonne_gcd/outline.mk
export MACRO_ROWS_HALO_Y = 3
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/garonne_gcd/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/garonne_gcd/pins.tcl
export PDN_TCL = $(FLOW_DIR)/hooks/pdn_top.tcl

# Clock tree
# Sinks are clustered by at most 16 within 20 um, so that a leaf's BUFx12
# drives its registers within the 60 ps clock slew at TT: the default
# clusters left north-band leaves up to 73 um wide (187 to 354 ps). The
# partitions' clock pins are balanced with the insertion delay that their
# views carry (min and max clock tree path, from the routed databases).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20

# Repair
# The spine's long nets (the rows' broadcast data, 200 to 310 um) read up to
# 35% more slew after extraction than repair's estimate, and 22 pins missed
# the limit at SS in the fourth layout with the common margin of 20%.
export SLEW_MARGIN = 40

# Routing: signals M2 to M7, M8 and M9 for power
export MAX_ROUTING_LAYER = M7

