# Garonne-GCD: partitions, their abstracts, then the top, on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
WORK := build/flow
STAMPS := $(WORK)/stamps
# Threads for each level, pinned, since the placer and the routers give
# the same result again only at the same count. The partitions run side by
# side on a machine of 15 cores; the top starts once the row partition is
# through detailed routing.
THREADS_gcd_row := 8
THREADS_gcd_outer := 4
THREADS_garonne_gcd := 8
# The top's routing ECO takes 6 threads, pinned as well. The late ECO of
# the row is the release run's longest chain, so each of its stages takes
# what the 15 cores leave beside it: its first round runs beside the top's
# route (8), and its hold stage with the marker rounds beside the top's
# routing ECO (6).
THREADS_ECO := 6
THREADS_ROW_ECO_ROUTE1 := 7
THREADS_ROW_ECO_ROUNDS := 9

# The platform's own list is replaced on the command line. DFFHQx4 is barred
# so that every flop maps to DFFHQN, which has a scan twin. SDFH stays free so
# that repair can size the scan flops. RVT is loaded only for the clock gate
# that the RTL instantiates; left free, ABC maps most logic to it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* *_ASAP7_75t_R

# Synthesis maps to LVT alone. Repair then swaps critical cells to SLVT,
# which keeps SLVT under the specification's 28% (ABC left free took 30%).
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# A level's own global_route.tcl, where it has one, runs ahead of global
# routing and counts only into that stage's stamp; its own post_cts.tcl and
# post_global_place.tcl likewise replace the common hooks and count only in
# their stages.
# The flow's stage targets have no order among them, so each call is serial
# whatever -j this make runs with. MAKEFLAGS is cleared because the jobserver
# it carries let two stages of one call run side by side.
flow = MAKEFLAGS= $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(WORK) \
  NUM_CORES=$(THREADS_$(1)) DONT_USE_CELLS='$(or $(2),$(DONT_USE))' \
  $(if $(wildcard flow/$(1)/global_route.tcl),PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/$(1)/global_route.tcl) \
  $(if $(wildcard flow/$(1)/post_cts.tcl),POST_CTS_TCL=$(CURDIR)/flow/$(1)/post_cts.tcl) \
  $(if $(wildcard flow/$(1)/post_global_place.tcl),POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/$(1)/post_global_place.tcl)
results = $(WORK)/results/asap7/$(1)/base
LEVELS := garonne_gcd gcd_row gcd_outer

.PHONY: all
all: handoff

# Memory
# Routing, the late ECO's routing rounds and the sign-off runs each take a
# large part of the machine's memory, and two top-level sign-off runs beside
# the ECO's rounds ran out of it. They go through scripts/memory_slot.py,
# which holds them together under the machine's memory less 5 GB: each
# waits for its share, the peak of its process tree as measured (flow logs
# and build/memory records of the release 1.1 runs and of the run of commit
# 5c19405) plus a margin. The flow's other stages stay under 3 GB each.
# Peak and wall time go to build/memory. The late ECO's share and the top's
# sign-off share fit the budget together, so that the frozen top's sign-off
# need not wait for the ECO's hold stage, nor the ECO row's sign-off for it.
MEMORY := build/memory
memory = python3 scripts/memory_slot.py $(1) $(MEMORY)/$(2).txt --
ROUTE_MEMORY_gcd_row := 18
ROUTE_MEMORY_gcd_outer := 11
ROUTE_MEMORY_garonne_gcd := 19
ECO_MEMORY := 19
SIGNOFF_MEMORY_gcd_row := 22
SIGNOFF_MEMORY_gcd_outer := 20
SIGNOFF_MEMORY_garonne_gcd := 23
SIGNOFF_MEMORY_gcd_row_eco := 22
SIGNOFF_MEMORY_garonne_gcd_eco := 23

# Stage stamps
# A stage reruns when the content of its inputs changes, whatever their dates:
# each stamp's name carries a hash of its inputs and of the stage before it.
digest = $(shell (echo '$(2)'; cat $(sort $(1))) | sha1sum | cut -c1-16)

PACKAGES := $(sort $(wildcard rtl/*/*_pkg.sv))
rtl_of = $(PACKAGES) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv $(foreach dir,$(1),rtl/$(dir)/*.sv)))
SYNTH_INPUTS := flow/common.mk $(wildcard flow/hooks/synth_*.tcl)
FLOORPLAN_INPUTS := $(wildcard flow/hooks/scan_swap.tcl flow/hooks/macros.tcl flow/hooks/pins.tcl flow/hooks/set_rc.tcl)
# Each level's own power grid script
PDN_INPUTS_gcd_row := flow/hooks/pdn_partition.tcl
PDN_INPUTS_gcd_outer := flow/hooks/pdn_partition.tcl
PDN_INPUTS_garonne_gcd := flow/hooks/pdn_top.tcl
PLACE_INPUTS := $(wildcard flow/hooks/post_global_place.tcl flow/hooks/scan_stitch.tcl flow/hooks/check_placed.tcl)
CTS_INPUTS := $(wildcard flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl)
# Read by the levels that have a post_cts.tcl of their own
SRAM_CLOCK_INPUTS := flow/hooks/sram_clock_buffers.tcl
ROUTE_INPUTS := $(wildcard flow/hooks/*route*.tcl)
ECO_INPUTS := flow/hooks/eco.tcl flow/eco/extract.tcl flow/eco/route_nets.py flow/eco/finish.tcl
# Routing layers of the routing ECO, as each level's flow sets them
ECO_TOP_LAYER_garonne_gcd := M7
ECO_CLOCK_LAYERS_garonne_gcd := M5-M7
ECO_TOP_LAYER_gcd_row := M6
ECO_CLOCK_LAYERS_gcd_row := M2-M6
ECO_TOP_LAYER_gcd_outer := M6
ECO_CLOCK_LAYERS_gcd_outer := M2-M6
ECO_PLATFORM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_LEFS_gcd_row := $(ECO_PLATFORM_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
ECO_LEFS_gcd_outer := $(ECO_PLATFORM_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
ECO_LEFS_garonne_gcd := $(ECO_PLATFORM_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(CURDIR)/$(call results,gcd_row)/gcd_row.lef $(CURDIR)/$(call results,gcd_outer)/gcd_outer.lef
# Levels whose routed database goes through the routing ECO before the
# final stage: hold is repaired on extracted parasitics at the slow and fast
# corners together, and only the new cells' nets are routed again.
ECO_LEVELS := garonne_gcd
# Levels whose routing ECO routes every signal net again (see flow/hooks/eco.tcl)
ECO_REROUTE_ALL_garonne_gcd := 1
FINAL_INPUTS := $(wildcard flow/hooks/*final*.tcl)

ROW_RTL := $(call rtl_of,row)
OUTER_RTL := $(call rtl_of,outer)
TOP_RTL := $(call rtl_of,row outer top)

# One pass of the routing ECO, from the routed database SOURCE (without
# .odb) of level 1, its logs named after STEM. It writes 5_route.odb
# again; each step's log ends in "eco: done" only when it ran to its end.
eco_pass = $(call flow,$(1)) ECO_SOURCE=$(2).odb ECO_SDC=$(2).sdc RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl RUN_LOG_NAME_STEM=$(3)_extract run && \
	tail -n 1 $(WORK)/logs/asap7/$(1)/base/$(3)_extract.log | grep -qx 'eco: done' && \
	$(call flow,$(1)) NUM_CORES=$(THREADS_ECO) ECO_SOURCE=$(2).odb ECO_REROUTE_ALL=$(or $(ECO_REROUTE_ALL_$(1)),0) RUN_SCRIPT=$(CURDIR)/flow/hooks/eco.tcl RUN_LOG_NAME_STEM=$(3) run && \
	tail -n 1 $(WORK)/logs/asap7/$(1)/base/$(3).log | grep -qx 'eco: done' && \
	{ ECO_LEFS='$(ECO_LEFS_$(1))' ECO_NEW_CELLS=$(call results,$(1))/5_4_eco_cells.txt ECO_THREADS=$(THREADS_ECO) ECO_SIGNAL_LAYERS=M2-$(ECO_TOP_LAYER_$(1)) ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS_$(1)) \
	  openroad -python -no_init -no_splash -exit flow/eco/route_nets.py $(call results,$(1))/5_4_eco_unrouted.odb \
	  $(call results,$(1))/5_4_eco_unrouted.def \
	  $(call results,$(1))/5_4_eco_nets.txt $(call results,$(1))/5_4_eco_routed.odb $(WORK)/reports/asap7/$(1)/base/$(3)_drc.rpt \
	  > $(WORK)/logs/asap7/$(1)/base/$(3)_route.log 2>&1 || { tail -n 20 $(WORK)/logs/asap7/$(1)/base/$(3)_route.log; exit 1; }; } && \
	$(call flow,$(1)) NUM_CORES=$(THREADS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco/finish.tcl RUN_LOG_NAME_STEM=$(3)_finish run && \
	tail -n 1 $(WORK)/logs/asap7/$(1)/base/$(3)_finish.log | grep -qx 'eco: done'

# Exit status 0 when the last pass left setup or hold under 0 ps at some
# corner, 1 when both are met; a missing or unread figure stops the make.
eco_missed = awk '/^after the ECO: setup -?[0-9.]+ ps, hold -?[0-9.]+ ps$$/ { setup = $$5; hold = $$8; seen = 1 } \
	END { if (!seen) { print "eco: no figures in " FILENAME; exit 2 } exit !(setup + 0 < 0 || hold + 0 < 0) }' \
	$(WORK)/reports/asap7/$(1)/base/5_4_eco.txt

define stages
$(1)_SYNTH := $(STAMPS)/$(1)-synth-$(call digest,$(2) $(SYNTH_INPUTS) flow/$(1)/config.mk constraints/$(1).sdc,$(SYNTH_DONT_USE))
$(1)_FLOORPLAN := $(STAMPS)/$(1)-floorplan-$$(call digest,$(FLOORPLAN_INPUTS) $(PDN_INPUTS_$(1)) $(wildcard flow/$(1)/*.mk) $(filter-out %route.tcl %cts.tcl %place.tcl,$(wildcard flow/$(1)/*.tcl)),$$($(1)_SYNTH))
$(1)_GLOBAL_PLACE := $(STAMPS)/$(1)-global_place-$$(call digest,$(PLACE_INPUTS) $(wildcard flow/$(1)/*place.tcl),$$($(1)_FLOORPLAN))
$(1)_PLACE := $(STAMPS)/$(1)-place-$$(call digest,,$$($(1)_GLOBAL_PLACE))
$(1)_CTS := $(STAMPS)/$(1)-cts-$$(call digest,$(CTS_INPUTS) $(wildcard flow/$(1)/*cts.tcl) $(if $(wildcard flow/$(1)/post_cts.tcl),$(SRAM_CLOCK_INPUTS)),$$($(1)_PLACE))
$(1)_GRT := $(STAMPS)/$(1)-grt-$$(call digest,$(ROUTE_INPUTS) $(wildcard flow/$(1)/*route.tcl),$$($(1)_CTS))
$(1)_ROUTE := $(STAMPS)/$(1)-route-$$(call digest,,$$($(1)_GRT))
$(1)_ECO := $(STAMPS)/$(1)-eco-$$(call digest,$(ECO_INPUTS),$$($(1)_ROUTE))
$(1)_ROUTED := $$(if $$(filter $(1),$(ECO_LEVELS)),$$($(1)_ECO),$$($(1)_ROUTE))
$(1)_FINAL := $(STAMPS)/$(1)-final-$$(call digest,$(FINAL_INPUTS),$$($(1)_ROUTED))

.PHONY: $(1)-synth $(1)-floorplan $(1)-global_place $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final
$(1)-synth: $$($(1)_SYNTH)
$(1)-floorplan: $$($(1)_FLOORPLAN)
$(1)-global_place: $$($(1)_GLOBAL_PLACE)
$(1)-place: $$($(1)_PLACE)
$(1)-cts: $$($(1)_CTS)
$(1)-grt: $$($(1)_GRT)
$(1)-route: $$($(1)_ROUTE)
$(1)-eco: $$($(1)_ECO)
$(1)-final: $$($(1)_FINAL)

$$($(1)_SYNTH):
	$$(call flow,$(1),$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys
	@mkdir -p $$(@D) && touch $$@

$$($(1)_FLOORPLAN): $$($(1)_SYNTH)
	$$(call flow,$(1)) do-1_synth do-floorplan
	@touch $$@

$$($(1)_GLOBAL_PLACE): $$($(1)_FLOORPLAN)
	$$(call flow,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $$@

$$($(1)_PLACE): $$($(1)_GLOBAL_PLACE)
	$$(call flow,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $$@

$$($(1)_CTS): $$($(1)_PLACE)
	$$(call flow,$(1)) do-4_1_cts do-4_cts
	@touch $$@

$$($(1)_GRT): $$($(1)_CTS)
	$$(call flow,$(1)) do-5_1_grt
	@touch $$@

$$($(1)_ROUTE): $$($(1)_GRT)
	rm -f $(call results,$(1))/5_route_pre_eco.odb
	$$(call memory,$(ROUTE_MEMORY_$(1)),$(1)-route) env $$(call flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $$@

# The routing ECO. With ECO_REROUTE_ALL every net is routed again, so the
# hold that it repaired on the routed database's parasitics moves: in the
# seventh top layout one hold path went from +13.2 ps to -2.4 ps at FF (the
# routed database had taken a 15.7 fF detour on it, and the new route 8.8
# fF), the only change over 8.3 ps among 3,137 endpoints. A pass that leaves
# setup or hold under 0 ps is followed by one more, from its own result and
# on its own parasitics; a miss after the second pass stops the make.
$$($(1)_ECO): $$($(1)_ROUTE)
	[ -f $(call results,$(1))/5_route_pre_eco.odb ] || { cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_route_pre_eco.odb && \
	  cp $(call results,$(1))/5_route.sdc $(call results,$(1))/5_route_pre_eco.sdc; }
	rm -f $(call results,$(1))/5_route_eco1.odb $(call results,$(1))/5_route_eco1.sdc
	$$(call eco_pass,$(1),5_route_pre_eco,5_4_eco)
	set -e; status=0; $$(call eco_missed,$(1)) || status=$$$$?; \
	if [ $$$$status -eq 0 ]; then \
	  cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_route_eco1.odb; \
	  cp $(call results,$(1))/5_route.sdc $(call results,$(1))/5_route_eco1.sdc; \
	  cp $(WORK)/reports/asap7/$(1)/base/5_4_eco.txt $(WORK)/reports/asap7/$(1)/base/5_4_eco1.txt; \
	  $$(call eco_pass,$(1),5_route_eco1,5_4_eco2); \
	  status=0; $$(call eco_missed,$(1)) || status=$$$$?; \
	  if [ $$$$status -ne 1 ]; then echo "eco: setup or hold still under 0 ps after the second pass"; exit 1; fi; \
	elif [ $$$$status -ne 1 ]; then exit 1; fi
	@touch $$@

$$($(1)_FINAL): $$($(1)_ROUTED)
	$$(call flow,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@touch $$@
endef

$(eval $(call stages,gcd_row,$(ROW_RTL)))
$(eval $(call stages,gcd_outer,$(OUTER_RTL)))

# Partition abstracts for the top
# write_timing_model counts the clock port's driving cell into every arc, so
# the views come from a copy of the final database whose SDC drops it, with
# its extracted parasitics. Each corner's view is written in a session of its
# own: with several corners loaded, every view gets the slow clock-to-output.
# ABSTRACT_STAGE = 5_1_grt gives early views from the globally routed
# database, with estimated parasitics, so that the top can start while the
# partitions are still in detailed routing. The LEF's obstructions cover the
# whole outline (flow/abstract_lef.py), so that the early and the final LEF
# are the same.
ABSTRACT_STAGE ?= 6_final
abstract_after = $(if $(filter 5_1_grt,$(ABSTRACT_STAGE)),$($(1)_GRT),$($(1)_FINAL))

define abstract
$(1)_ABSTRACT := $(STAMPS)/$(1)-abstract-$$(call digest,flow/abstract_lef.py,$(ABSTRACT_STAGE) $$(call abstract_after,$(1)))

.PHONY: $(1)-abstract
$(1)-abstract: $$($(1)_ABSTRACT)

$$($(1)_ABSTRACT): $$(call abstract_after,$(1))
	cp $(call results,$(1))/$(ABSTRACT_STAGE).odb $(call results,$(1))/$(ABSTRACT_STAGE)_abstract.odb
	if [ -f $(call results,$(1))/$(ABSTRACT_STAGE).spef ]; then \
	  cp $(call results,$(1))/$(ABSTRACT_STAGE).spef $(call results,$(1))/$(ABSTRACT_STAGE)_abstract.spef; \
	fi
	grep -v 'set_driving_cell .*get_ports {clk}' $(call results,$(1))/$(ABSTRACT_STAGE).sdc > $(call results,$(1))/$(ABSTRACT_STAGE)_abstract.sdc
	$$(call flow,$(1)) ABSTRACT_SOURCE=$(ABSTRACT_STAGE)_abstract CORNERS=slow do-generate_abstract
	$$(call flow,$(1)) ABSTRACT_SOURCE=$(ABSTRACT_STAGE)_abstract CORNERS=typ do-generate_abstract
	$$(call flow,$(1)) ABSTRACT_SOURCE=$(ABSTRACT_STAGE)_abstract CORNERS=fast do-generate_abstract
	python3 flow/abstract_lef.py $(call results,$(1))/$(1).lef
	@touch $$@
endef

$(eval $(call abstract,gcd_row))
$(eval $(call abstract,gcd_outer))

# Top
# Its synthesis treats the partitions as black boxes; floorplan and placement
# use their abstracts.
$(eval $(call stages,garonne_gcd,$(TOP_RTL)))
$(garonne_gcd_FLOORPLAN): $(gcd_row_ABSTRACT) $(gcd_outer_ABSTRACT)
$(eval $(call abstract,garonne_gcd))

# Hand-off views for chip integration
# One folder for each level in build/handoff: GDS (the top's with the
# partitions merged), LEF, Liberty at SS, TT and FF, final netlist, SPEF and
# pin order, and for each mode its SDC and port budget table. They are taken
# from HANDOFF_WORK, this tree's flow folder. Pointed at another build's, it
# is only read and nothing is built.
# HANDOFF_DESIGN = eco (the default) hands off the design after the late
# ECO: the row partition's ECO variant, and the top's variant with the ECO
# row in its four places (its GDS merges the ECO row's); the outer
# partition has no ECO. HANDOFF_DESIGN = frozen hands off the frozen design.
HANDOFF := build/handoff
HANDOFF_WORK ?= $(CURDIR)/$(WORK)
HANDOFF_DESIGN ?= eco
HANDOFF_MODES := func shift
ifeq ($(HANDOFF_DESIGN),eco)
handoff_variant = $(if $(filter gcd_outer,$(1)),base,$(ECO_VARIANT))
handoff_config = $(if $(filter garonne_gcd,$(1)),flow/eco/garonne_gcd_eco.mk,flow/$(1)/config.mk)
else ifeq ($(HANDOFF_DESIGN),frozen)
handoff_variant = base
handoff_config = flow/$(1)/config.mk
else
$(error HANDOFF_DESIGN is eco or frozen, not $(HANDOFF_DESIGN))
endif
handoff_results = $(HANDOFF_WORK)/results/asap7/$(1)/$(call handoff_variant,$(1))

# SDC sessions run in the flow's environment, which gives the level's
# corners and Liberty files (the top's variant eco reads the ECO row's).
# Their logs go to the hand-off folder.
handoff_session = MAKEFLAGS= $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(call handoff_config,$(1)) FLOW_VARIANT=$(call handoff_variant,$(1)) \
  WORK_HOME=$(HANDOFF_WORK) NUM_CORES=2 \
  LOG_DIR=$(abspath $(HANDOFF))/$(1)/logs RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
  RUN_LOG_NAME_STEM=views_$(2) HANDOFF_MODE=$(2) HANDOFF_STAGE=6_final \
  HANDOFF_SDC=$(CURDIR)/constraints/$(1).sdc HANDOFF_OUT=$(abspath $(HANDOFF))/$(1) run

.PHONY: handoff $(LEVELS:%=handoff-%)
handoff: $(LEVELS:%=handoff-%)

# Views come from the final abstracts only. ASAP7 has one set of
# extraction rules, so the final stage's SPEF serves every corner. The
# abstracts that they need are built first (after the late ECO's rules,
# at the end of this file).
$(LEVELS:%=handoff-%): handoff-%:
	@test '$(ABSTRACT_STAGE)' = 6_final || { echo "handoff: the views need ABSTRACT_STAGE=6_final, not $(ABSTRACT_STAGE)"; exit 1; }
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*/logs
	cp $(call handoff_results,$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(call handoff_results,$*)/$*.lef $(HANDOFF)/$*/$*.lef
	for corner in slow typ fast; do \
	  cp $(call handoff_results,$*)/$*_$$corner.lib $(HANDOFF)/$*/$*_$$corner.lib || exit 1; \
	done
	cp $(call handoff_results,$*)/6_final.v $(HANDOFF)/$*/$*.v
	cp $(call handoff_results,$*)/6_final.spef $(HANDOFF)/$*/$*.spef
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,$*,$$mode) > /dev/null || { tail -n 5 $(HANDOFF)/$*/logs/views_$$mode.log; exit 1; }; \
	  tclsh scripts/port_budgets.tcl $(HANDOFF)/$*/logs/$*_$$mode.written.sdc $(HANDOFF)/$*/logs/$*_ports.txt \
	    $(HANDOFF)/$*/$*_$${mode}_budgets.csv || exit 1; \
	done
	echo '$(HANDOFF_DESIGN) design, from $(call handoff_results,$*)' > $(HANDOFF)/$*/SOURCE
	ls $(HANDOFF)/$*

# Hand-off check, budget use, and the corrected SEQ Liberty that flat timing
# and the clock tree reports read
include scripts/handoff_check.mk

# Flat timing of the whole hierarchy, from each level's full sign-off run
# (its final netlist and extracted parasitics), in both modes at the slow and
# fast corners
SIGNOFF_FULL := build/signoff-full
FLAT := build/flat
FLAT_ECO := build/flat-eco

flat_timing = mkdir -p $(1) && \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_RUNS=$(SIGNOFF_FULL) FLAT_SDC=constraints/garonne_gcd.sdc \
	    FLAT_ROW_RUN=$(2) FLAT_TOP_RUN=$(3) FLAT_REPORT=$(1)/$$mode-$$corner.txt FLOW_HOME=$(FLOW_HOME) FLAT_SEQ_LIBERTY=$(SEQ_LIBERTY) \
	    sta -no_splash -exit scripts/flat_timing.tcl > $(1)/$$mode-$$corner.log 2>&1 || \
	    { tail -n 3 $(1)/$$mode-$$corner.log; exit 1; }; \
	  done; \
	done

.PHONY: flat-timing flat-timing-eco
flat-timing: $(SEQ_LIBERTY_FILES)
	$(call flat_timing,$(FLAT),gcd_row,garonne_gcd)

# The late ECO's row in all four places, under the top's ECO run
flat-timing-eco: $(SEQ_LIBERTY_FILES)
	$(call flat_timing,$(FLAT_ECO),gcd_row_eco,garonne_gcd_eco)

# Clock arrival and skew from the same runs, at SS, TT and FF, in
# build/clock-tree/LEVEL-CORNER.txt
CLOCK_TREE := build/clock-tree
CLOCK_TREE_CORNERS := SS TT FF

clock_tree = for corner in $(CLOCK_TREE_CORNERS); do \
	  CLOCK_TREE_DESIGN=$(2) CLOCK_TREE_RUN=$(SIGNOFF_FULL)/$(3) CLOCK_TREE_ROW_RUN=$(SIGNOFF_FULL)/$(4) \
	  CLOCK_TREE_OUTER_RUN=$(SIGNOFF_FULL)/gcd_outer CLOCK_TREE_CORNER=$$corner \
	  CLOCK_TREE_REPORT=$(CLOCK_TREE)/$(1)-$$corner.txt FLOW_HOME=$(FLOW_HOME) FLAT_SEQ_LIBERTY=$(SEQ_LIBERTY) \
	  sta -no_splash -exit scripts/clock_tree.tcl > $(CLOCK_TREE)/$(1)-$$corner.log 2>&1 || \
	  { grep '^clock_tree:' $(CLOCK_TREE)/$(1)-$$corner.log; exit 1; }; \
	done

.PHONY: clock-tree clock-tree-eco
clock-tree: $(SEQ_LIBERTY_FILES)
	mkdir -p $(CLOCK_TREE)
	$(call clock_tree,gcd_row,gcd_row,gcd_row,gcd_row)
	$(call clock_tree,gcd_outer,gcd_outer,gcd_outer,gcd_row)
	$(call clock_tree,garonne_gcd,garonne_gcd,garonne_gcd,gcd_row)

clock-tree-eco: $(SEQ_LIBERTY_FILES)
	mkdir -p $(CLOCK_TREE)
	$(call clock_tree,gcd_row_eco,gcd_row,gcd_row_eco,gcd_row_eco)
	$(call clock_tree,garonne_gcd_eco,garonne_gcd,garonne_gcd_eco,gcd_row_eco)

# Full sign-off of each level, partitions first. Each run renews its
# level's figures in runs/signoff.csv, which is then committed. The release
# run (make signoff) gives --release instead: the release bars, nothing
# open, and each level's figures within 2% of its row in runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
.PHONY: signoff-full
signoff-full: $(LEVELS:%=signoff-full-%)

signoff-full-gcd_row: $(gcd_row_FINAL)
signoff-full-gcd_outer: $(gcd_outer_FINAL)
signoff-full-garonne_gcd: $(garonne_gcd_FINAL) signoff-full-gcd_row signoff-full-gcd_outer
$(LEVELS:%=signoff-full-%): signoff-full-%:
	-$(call memory,$(SIGNOFF_MEMORY_$*),signoff-$*) signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL)/$*

# Feed points at the top's bump sites, for sign-off's IR analysis
# Generated from the final database and committed, since sign-off's
# configuration includes the file.
.PHONY: bumps
bumps: $(garonne_gcd_FINAL)
	openroad -python -no_init -exit flow/bump_sources.py $(call results,garonne_gcd)/6_final.odb signoff/garonne_gcd.bumps.toml

# Outlines
# Fixed at RTL freeze. Until then, rerun after synthesis and commit the files.
.PHONY: outlines
outlines: $(gcd_row_SYNTH) $(gcd_outer_SYNTH)
	python3 flow/size_outline.py --top gcd_row --netlist $(call results,gcd_row)/1_2_yosys.v \
	  --lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef \
	  --out flow/gcd_row/outline.mk
	python3 flow/size_outline.py --top gcd_outer --netlist $(call results,gcd_outer)/1_2_yosys.v \
	  --lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	  --out flow/gcd_outer/outline.mk
	python3 flow/size_outline.py --top garonne_gcd \
	  --row-outline flow/gcd_row/outline.mk --outer-outline flow/gcd_outer/outline.mk \
	  --out flow/garonne_gcd/outline.mk

# Placement pictures, in build/flow/LEVEL.png
.PHONY: pictures
pictures:
	for level in gcd_row gcd_outer garonne_gcd; do \
	  odb=$(WORK)/results/asap7/$$level/base/3_place.odb; \
	  [ -f $$odb ] || continue; \
	  PICTURE_ODB=$$odb PICTURE_BOXES=$(WORK)/$$level.boxes openroad -no_init -exit -threads 1 flow/picture.tcl; \
	  klayout -zz -r flow/picture.py -rd boxes=$(WORK)/$$level.boxes -rd png=$(WORK)/$$level.png; \
	done

# Routed layout pictures from each level's GDS, metals M2 to M7, in runs/img
.PHONY: route-pictures
route-pictures:
	for level in gcd_row gcd_outer garonne_gcd; do \
	  gds=$(WORK)/results/asap7/$$level/base/6_final.gds; \
	  [ -f $$gds ] || continue; \
	  klayout -zz -r flow/route_picture.py -rd gds=$$gds -rd png=runs/img/$${level}_route.png; \
	done

# Design file lists
.PHONY: design-files
design-files:
	python3 flow/design_files.py

# Continuous integration
SIGNOFF_CI := build/signoff-ci

.PHONY: ci ci-tests ci-label-loop ci-floorplan $(LEVELS:%=ci-signoff-%) $(LEVELS:%=ci-early-%)
ci: ci-tests ci-label-loop $(LEVELS:%=ci-signoff-%) $(LEVELS:%=ci-early-%) ci-floorplan

ci-tests:
	python3 -m pytest -q tests

# Every bench run, with the label loop monitor, then its latency figures
ci-label-loop:
	scripts/bench.sh
	python3 scripts/check_label_loop.py

# mutants run on the top, whose bench reaches every partition
# Coverage joins at RTL freeze
CI_CHECKS := lock,design,bench,coverage
CI_CHECKS_garonne_gcd := lock,design,bench,coverage,mutants

$(LEVELS:%=ci-signoff-%): ci-signoff-%:
	signoff run signoff/$*.toml --only $(or $(CI_CHECKS_$*),$(CI_CHECKS)) --out $(SIGNOFF_CI)/$*

# gcd_row goes on from global placement through legalization, so that the
# floorplan check and sign-off's tap rule see a legal placement
ci-early-gcd_row: $(gcd_row_PLACE)
	signoff run signoff/gcd_row.toml --early $(call results,gcd_row)/3_place.odb --out $(SIGNOFF_CI)/gcd_row-early

ci-early-gcd_outer: $(gcd_outer_SYNTH)
	signoff run signoff/gcd_outer.toml --early $(call results,gcd_outer)/1_2_yosys.v --out $(SIGNOFF_CI)/gcd_outer-early

ci-early-garonne_gcd: $(garonne_gcd_SYNTH)
	signoff run signoff/garonne_gcd.toml --early $(call results,garonne_gcd)/1_2_yosys.v --out $(SIGNOFF_CI)/garonne_gcd-early

ci-floorplan: $(gcd_row_PLACE)
	python3 scripts/check_floorplan.py gcd_row

# Late ECO of the list selector
# The frozen RTL and testbench stay as they are. The ECO's changes are
# patches in eco/, applied to copies: build/eco holds the ECO's RTL and
# bench, build/eco-frozen the frozen RTL with the ECO's bench.
ECO_COPY := build/eco
ECO_FROZEN_COPY := build/eco-frozen
ECO_CASES := saturation hard_decision_ties list_rule
ECO_TESTS := clean workload levels novalid uncorrectable ties overflow ring backpressure \
  reset_core reset_ring reset_both $(ECO_CASES)

.PHONY: eco-rtl eco-bench eco-cases-frozen
eco-rtl:
	rm -rf $(ECO_COPY) $(ECO_FROZEN_COPY)
	mkdir -p $(ECO_COPY) $(ECO_FROZEN_COPY)
	cp -r rtl tb $(ECO_COPY)/
	cp -r rtl tb $(ECO_FROZEN_COPY)/
	patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch < eco/list_selector.patch
	patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch < eco/testbench.patch
	patch -d $(ECO_FROZEN_COPY) -p1 --no-backup-if-mismatch < eco/testbench.patch

# Every bench test on the ECO's RTL, against the ECO's expectations
eco-bench: eco-rtl
	BENCH_ROOT=$(ECO_COPY) BENCH_BUILD=build/eco-bench BENCH_EXPECT=expect_eco.hex scripts/bench.sh $(ECO_TESTS)

# The saturation and tie cases pass on the frozen RTL against the frozen
# expectations and must fail there against the ECO's.
eco-cases-frozen: eco-rtl
	BENCH_ROOT=$(ECO_FROZEN_COPY) BENCH_BUILD=build/eco-frozen-bench scripts/bench.sh $(ECO_CASES)
	BENCH_ROOT=$(ECO_FROZEN_COPY) BENCH_BUILD=build/eco-frozen-bench BENCH_EXPECT=expect_eco.hex \
	  scripts/bench.sh $(ECO_CASES) > build/eco-frozen-bench/verdicts.txt || true
	cat build/eco-frozen-bench/verdicts.txt
	for test in $(ECO_CASES); do \
	  grep -q "^$$test *FAIL" build/eco-frozen-bench/verdicts.txt || { echo "$$test does not fail on the frozen RTL"; exit 1; }; \
	done

# Late ECO on the routed row partition
include flow/eco/eco.mk

# The abstracts that the hand-off takes, built here only from this tree's
# own flow folder
ifeq ($(HANDOFF_WORK) $(ABSTRACT_STAGE),$(CURDIR)/$(WORK) 6_final)
ifeq ($(HANDOFF_DESIGN),eco)
handoff-gcd_row: $(gcd_row_eco_ABSTRACT)
handoff-garonne_gcd: $(garonne_gcd_eco_ABSTRACT)
else
handoff-gcd_row: $(gcd_row_ABSTRACT)
handoff-garonne_gcd: $(garonne_gcd_ABSTRACT)
endif
handoff-gcd_outer: $(gcd_outer_ABSTRACT)
endif

# Release: every level, the late ECO included, rebuilt to GDS and signed off
# with --release, then the project's own scripts and the hand-off views
# Every item runs whatever the others gave, with its output and exit status
# in build/release. The sign-off recipes ignore the command's exit status, so
# the summary reads each level's verdict from its report.json, and only one
# written after this run's start counts.
# The builds and sign-off runs of every level are one make call, so that
# the ECO runs beside the top under this make's -j (make -j4 signoff: the
# partitions side by side, then the ECO beside the top); it also writes the
# corrected SEQ Liberty and the top's ECO abstract, which the lanes read.
# The items that read only the RTL or the ECO's patches run beside that
# call from the start.
# Inside it run, one after another, the frozen design's items once the
# frozen top is signed off (while the late ECO is still being built), and
# the ECO design's items that need no sign-off run once the ECO's layouts
# and views are done (while the ECO row and the top with it are signed
# off); the heavy ones go through their memory shares, since sign-off runs
# and the ECO's rounds are beside them. The items that read the ECO's
# sign-off runs then run in three lanes side by side, each item on its own:
# those that call make find nothing left to build, unless the first item
# failed.
RELEASE := build/release
RELEASE_MAKE = $(MAKE) -k --no-print-directory
RELEASE_LEVELS := gcd_row gcd_outer garonne_gcd gcd_row_eco garonne_gcd_eco

release_item = ( $(2) ) > $(RELEASE)/$(1).log 2>&1; echo $$? > $(RELEASE)/$(1).status

# Memory shares of the items that run beside the builds (set before their
# peaks were measured beside a release's build)
RELEASE_MEMORY_scan := 7
RELEASE_MEMORY_flat := 10
RELEASE_MEMORY_clock := 10
RELEASE_MEMORY_markers := 12
RELEASE_MEMORY_handoff := 8
release_memory = $(call memory,$(RELEASE_MEMORY_$(1)),release-$(2))
RELEASE_FROZEN = $(foreach level,$(LEVELS),$(call release_item,scan-$(level),\
    $(call release_memory,scan,scan-$(level)) python3 scripts/scan_shift.py $(level));) \
  $(call release_item,flat-timing,$(call release_memory,flat,flat-timing) $(RELEASE_MAKE) flat-timing); \
  $(call release_item,clock-tree,$(call release_memory,clock,clock-tree) $(RELEASE_MAKE) clock-tree); \
  $(foreach level,$(LEVELS),$(call release_item,slvt-$(level),python3 scripts/check_slvt.py $(level));) \
  $(foreach level,$(LEVELS),$(call release_item,floorplan-$(level),python3 scripts/check_floorplan.py $(level));)
RELEASE_ECO_LAYOUT = $(call release_item,scan-gcd_row_eco,$(call release_memory,scan,scan-gcd_row_eco) \
    python3 scripts/scan_shift.py gcd_row --netlist $(ECO_RESULTS)/6_final.v --work build/checks/scan/gcd_row_eco); \
  $(call release_item,scan-garonne_gcd_eco,$(call release_memory,scan,scan-garonne_gcd_eco) \
    python3 scripts/scan_shift.py garonne_gcd --netlist $(ECO_TOP_RESULTS)/6_final.v \
    --partition gcd_row=$(ECO_RESULTS)/6_final.v --work build/checks/scan/garonne_gcd_eco); \
  $(call release_item,slvt-gcd_row_eco,python3 scripts/check_slvt.py gcd_row --netlist $(ECO_RESULTS)/6_final.v); \
  $(call release_item,eco-markers,$(call release_memory,markers,eco-markers) $(RELEASE_MAKE) eco-markers); \
  $(call release_item,handoff,$(call release_memory,handoff,handoff) $(RELEASE_MAKE) handoff)
RELEASE_TIMING = $(call release_item,flat-timing-eco,$(RELEASE_MAKE) flat-timing-eco); \
  $(call release_item,clock-tree-eco,$(RELEASE_MAKE) clock-tree-eco)
RELEASE_BENCH_RTL = $(call release_item,fourstate,scripts/fourstate.sh); \
  $(call release_item,label-loop,scripts/bench.sh && python3 scripts/check_label_loop.py)
# The ECO's bench items read only the patches and the RTL, so they run from
# the start, beside the build, in copies of their own: the build's ECO
# synthesis reads build/eco, which their eco-rtl would lay anew.
RELEASE_ECO_COPIES := ECO_COPY=build/release-eco ECO_FROZEN_COPY=build/release-eco-frozen
RELEASE_BENCH_ECO = $(call release_item,eco-bench,$(RELEASE_MAKE) eco-bench $(RELEASE_ECO_COPIES)); \
  $(call release_item,eco-cases-frozen,$(RELEASE_MAKE) eco-cases-frozen $(RELEASE_ECO_COPIES))

RELEASE_ITEMS := build-signoff eco-markers \
  $(LEVELS:%=scan-%) scan-gcd_row_eco scan-garonne_gcd_eco \
  clock-tree clock-tree-eco $(LEVELS:%=slvt-%) slvt-gcd_row_eco $(LEVELS:%=floorplan-%) handoff handoff-check budget-use \
  fourstate label-loop eco-bench eco-cases-frozen

# Items inside the release's build call only
.PHONY: release-frozen release-eco-layout
release-frozen: signoff-full-garonne_gcd $(SEQ_LIBERTY_FILES)
	@test -f $(RELEASE)/start || { echo "$@: only make signoff runs it"; exit 1; }
	$(RELEASE_FROZEN)

release-eco-layout: $(gcd_row_eco_FINAL) $(gcd_row_eco_HOLD) $(gcd_row_eco_FROZEN_MARKERS) $(garonne_gcd_eco_FINAL) \
  $(gcd_row_eco_ABSTRACT) $(garonne_gcd_eco_ABSTRACT) $(gcd_outer_ABSTRACT)
	@test -f $(RELEASE)/start || { echo "$@: only make signoff runs it"; exit 1; }
	$(RELEASE_ECO_LAYOUT)

.PHONY: signoff
signoff:
	rm -rf $(RELEASE) $(MEMORY)
	mkdir -p $(RELEASE)
	touch $(RELEASE)/start
	( $(RELEASE_BENCH_RTL); $(RELEASE_BENCH_ECO) ) & \
	( $(call release_item,build-signoff,$(RELEASE_MAKE) SIGNOFF_FLAGS=--release \
	  signoff-full-garonne_gcd signoff-full-garonne_gcd_eco seq-liberty garonne_gcd_eco-abstract \
	  release-frozen release-eco-layout) ) & wait
	( $(RELEASE_TIMING) ) & ( $(call release_item,handoff-check,$(RELEASE_MAKE) handoff-check) ) & \
	  ( $(call release_item,budget-use,$(RELEASE_MAKE) budget-use) ) & wait
	-grep -H '^peak\|^wall\|^waited' $(MEMORY)/*.txt > $(RELEASE)/memory.txt
	python3 scripts/release_summary.py $(RELEASE) $(RELEASE_ITEMS:%=--item %) \
	  $(RELEASE_LEVELS:%=--signoff $(SIGNOFF_FULL)/%) --flat flat-timing=$(FLAT) --flat flat-timing-eco=$(FLAT_ECO)

# A variable's value, for scripts
print-%:
	@echo '$($*)'
