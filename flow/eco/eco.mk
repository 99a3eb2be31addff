# Late ECO on the routed row partition, included by the Makefile
#
# The frozen RTL and flow stay as they are. The patched RTL (ECO_RTL_DIR,
# made by the rule that applies eco/*.patch to a copy) is synthesized as
# variant eco of gcd_row with the frozen synthesis settings; flow/eco/cones.py
# turns the changed registers' fan-in cones into a patch of the frozen
# routed database, and flow/eco/row_eco.tcl applies it, places the new cells
# with every start cell locked and routes the touched nets alone. The
# variant's final stage then writes its GDS and reports.

ECO_VARIANT := eco
ECO_RESULTS := $(WORK)/results/asap7/gcd_row/$(ECO_VARIANT)
ECO_LOGS := $(WORK)/logs/asap7/gcd_row/$(ECO_VARIANT)

# Patched RTL: build/eco/rtl from the Makefile's eco-rtl, redone when the
# content of the patches or of the frozen RTL changes (the stamp's name is
# their digest; their dates, new in each checkout, do not count)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# The patches on rtl/: eco/testbench.patch changes only the bench, so it
# does not count for synthesis and the layout
ECO_RTL_PATCHES := $(filter-out eco/testbench.patch,$(ECO_PATCHES))
ECO_RTL_DIR := $(ECO_COPY)/rtl
ECO_RTL_STAMP := $(STAMPS)/eco-rtl-$(call digest,$(ECO_PATCHES) $(TOP_RTL),patch)

$(ECO_RTL_STAMP):
	$(MAKE) --no-print-directory eco-rtl
	@mkdir -p $(@D) && touch $@

ECO_ROW_VERILOG = $(sort $(wildcard $(CURDIR)/$(ECO_RTL_DIR)/*/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(CURDIR)/$(ECO_RTL_DIR)/common/*.sv $(CURDIR)/$(ECO_RTL_DIR)/row/*.sv)))
eco_flow = $(call flow,gcd_row,$(1)) FLOW_VARIANT=$(ECO_VARIANT)

gcd_row_eco_SYNTH := $(STAMPS)/gcd_row_eco-synth-$(call digest,$(ECO_RTL_PATCHES) $(ROW_RTL) $(SYNTH_INPUTS) flow/gcd_row/config.mk constraints/gcd_row.sdc,$(SYNTH_DONT_USE))
gcd_row_eco_PATCH := $(STAMPS)/gcd_row_eco-patch-$(call digest,flow/eco/cones.py flow/eco/functions.py flow/eco/cells.tcl,$(gcd_row_eco_SYNTH) $(gcd_row_FINAL))
gcd_row_eco_ROUTE1 := $(STAMPS)/gcd_row_eco-route1-$(call digest,flow/eco/extract.tcl flow/eco/row_eco.tcl flow/eco/route_nets.py flow/eco/route_row.py,$(gcd_row_eco_PATCH))
ECO_ROUNDS_INPUTS := flow/eco/clean_rounds.sh flow/eco/stray_access.py flow/eco/check_markers.tcl flow/eco/new_markers.py \
  flow/eco/confirm_markers.tcl flow/eco/clean_db.tcl flow/eco/route_nets.py
gcd_row_eco_FROZEN_MARKERS := $(STAMPS)/gcd_row_eco-frozen_markers-$(call digest,flow/eco/check_markers.tcl,$(gcd_row_FINAL))
gcd_row_eco_HOLD := $(STAMPS)/gcd_row_eco-hold-$(call digest,$(ECO_ROUNDS_INPUTS) flow/eco/extract.tcl flow/eco/hold.tcl flow/eco/finish.tcl,$(gcd_row_eco_ROUTE1) $(gcd_row_eco_FROZEN_MARKERS))
gcd_row_eco_FINAL := $(STAMPS)/gcd_row_eco-final-$(call digest,$(FINAL_INPUTS),$(gcd_row_eco_HOLD))

.PHONY: gcd_row_eco-synth gcd_row_eco-patch gcd_row_eco-route1 gcd_row_eco-hold gcd_row_eco-final
gcd_row_eco-synth: $(gcd_row_eco_SYNTH)
gcd_row_eco-patch: $(gcd_row_eco_PATCH)
gcd_row_eco-route1: $(gcd_row_eco_ROUTE1)
gcd_row_eco-hold: $(gcd_row_eco_HOLD)
gcd_row_eco-final: $(gcd_row_eco_FINAL)

# The patched copy must exist, and is made again when a patch changes; only
# the digest above decides whether synthesis is redone
$(gcd_row_eco_SYNTH): | $(ECO_RTL_STAMP)
	$(call eco_flow,$(SYNTH_DONT_USE)) VERILOG_FILES='$(ECO_ROW_VERILOG)' do-yosys-canonicalize do-yosys
	@mkdir -p $(@D) && touch $@

# Cell functions for the patch's functional matches and its proof (the
# patched module's logic is LVT)
ECO_LIBERTY := $(foreach group,AO OA SIMPLE,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_TT_nldm_211120.lib.gz) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

# The frozen database is copied in as the start of the variant
$(gcd_row_eco_PATCH): $(gcd_row_eco_SYNTH) $(gcd_row_FINAL)
	cp $(call results,gcd_row)/6_final.odb $(ECO_RESULTS)/frozen.odb
	cp $(call results,gcd_row)/6_final.sdc $(ECO_RESULTS)/frozen.sdc
	ECO_DATABASE=$(ECO_RESULTS)/frozen.odb ECO_CELLS=$(ECO_RESULTS)/frozen_cells.txt \
	  openroad -no_init -no_splash -exit -threads 1 flow/eco/cells.tcl
	python3 flow/eco/cones.py --lef $(ECO_LEFS_gcd_row) \
	  --frozen $(call results,gcd_row)/1_2_yosys.v --patched $(ECO_RESULTS)/1_2_yosys.v \
	  --module gcd_list_sel --instance u_list_sel --database-cells $(ECO_RESULTS)/frozen_cells.txt \
	  --liberty $(ECO_LIBERTY) --work $(ECO_RESULTS)/cones \
	  --tcl $(ECO_RESULTS)/patch.tcl --summary $(ECO_RESULTS)/patch.txt
	@touch $@

# Edits and placement, then the touched nets' routing with the wires beyond
# the ECO's region held (flow/eco/route_row.py), then the hold stage: delay
# cells on the first round's extracted parasitics, and marker rounds closed
# by the router's own check over the whole row (flow/eco/clean_rounds.sh),
# then fill and timing.
# The first round keeps the nets over the new cells as routed wires, which
# the router moves where they block a new cell, and leaves the SRAMs' pins
# out of the access point checks: in trial eco-j those two routed 1,522
# kept nets again, and the ECO's own goal allows 5,000 changed nets in all.
# It ends after 21 passes (trial eco-m stood at 21 markers from its 16th)
# and may leave markers to the marker rounds, which
# route the nets of each new marker again in the database itself, with no
# wire held (flow/eco/clean_db.tcl). The router's count in its scratch copy
# misses corner-spacing markers against held wires (the 9 that sign-off
# failed in trial eco-j), so only the check over the whole row ends the
# rounds.
ECO_ROUTE_ENV = ECO_LEFS='$(ECO_LEFS_gcd_row)' ECO_THREADS=$(THREADS_ROW_ECO_ROUTE1) ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M2-M6
ECO_REPORTS := $(WORK)/reports/asap7/gcd_row/$(ECO_VARIANT)

# The router's check over the frozen row, for the marker rounds and make eco-markers
# (it needs only the frozen row, so it runs beside the first routing round)
ECO_FROZEN_MARKERS := $(ECO_REPORTS)/frozen_markers.rpt

.PHONY: gcd_row_eco-frozen_markers
gcd_row_eco-frozen_markers: $(gcd_row_eco_FROZEN_MARKERS)

$(gcd_row_eco_FROZEN_MARKERS): $(gcd_row_FINAL)
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	ECO_IN=$(call results,gcd_row)/6_final.odb ECO_OUT=$(ECO_FROZEN_MARKERS) \
	  openroad -no_init -no_splash -exit -threads 3 flow/eco/check_markers.tcl > $(ECO_LOGS)/frozen_markers.log 2>&1
	tail -n 1 $(ECO_LOGS)/frozen_markers.log | grep -qx 'check_markers: done'
	@touch $@

# First round: edits, placement and the touched nets' routing
$(gcd_row_eco_ROUTE1): $(gcd_row_eco_PATCH)
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(call eco_flow) ECO_SOURCE=frozen.odb ECO_SDC=frozen.sdc RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	tail -n 1 $(ECO_LOGS)/5_4_eco_extract.log | grep -qx 'eco: done'
	$(call eco_flow) NUM_CORES=$(THREADS_ROW_ECO_ROUTE1) RUN_SCRIPT=$(CURDIR)/flow/eco/row_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	tail -n 1 $(ECO_LOGS)/5_4_eco.log | grep -qx 'eco: done'
	$(call memory,$(ECO_MEMORY),gcd_row_eco-route1) env $(ECO_ROUTE_ENV) ECO_NEW_CELLS=$(ECO_RESULTS)/5_4_eco_cells.txt ECO_OVER_CELLS=keep ECO_END_ITER=20 ECO_MARKERS_LEFT=50 \
	  openroad -python -no_init -no_splash -exit flow/eco/route_row.py $(ECO_RESULTS)/5_4_eco_unrouted.odb \
	  $(ECO_RESULTS)/5_4_eco_unrouted.def \
	  $(ECO_RESULTS)/5_4_eco_nets.txt $(ECO_RESULTS)/5_4_eco_routed1.odb $(ECO_REPORTS)/5_4_eco_drc.rpt \
	  > $(ECO_LOGS)/5_4_eco_route.log 2>&1 || { tail -n 20 $(ECO_LOGS)/5_4_eco_route.log; exit 1; }
	@touch $@

# Hold stage and marker rounds, then fill and timing
# The stage works in ECO_HOLD, which stands as the flow's results folder
# for its three sessions: extraction of the first round's routed row, the
# delay cells (flow/eco/hold.tcl), and fill and timing (flow/eco/finish.tcl)
# after the marker rounds. The rounds start with the check over the whole
# row (ECO_FIRST_CHECK), so that round 0 routes the delay cells' nets and
# both nets of each marker that the first round left, in one routing of
# the row; later rounds clear what that check still finds. Its 5_route.odb
# and 5_route.sdc go to the variant's results for the final stage.
# Hold is judged on the first round's parasitics; the marker rounds then
# route again only the nets of the markers that it left (183 nets of some
# 47,000 in release 1.1's run).
# The checks take the stage's threads too: on trial eco-p's routed row the
# check wrote the same report at 9 threads as at 3 (2.9 against 6
# minutes, 12.7 GB at its peak).
ECO_ROUNDS_ENV = ECO_THREADS=$(THREADS_ROW_ECO_ROUNDS) ECO_CHECK_THREADS=$(THREADS_ROW_ECO_ROUNDS) \
  ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M2-M6
ECO_HOLD := $(ECO_RESULTS)/hold
ECO_HOLD_REPORTS := $(ECO_REPORTS)/hold
hold_flow = $(call eco_flow) RESULTS_DIR=$(CURDIR)/$(ECO_HOLD) REPORTS_DIR=$(CURDIR)/$(ECO_HOLD_REPORTS)

$(gcd_row_eco_HOLD): $(gcd_row_eco_ROUTE1) $(gcd_row_eco_FROZEN_MARKERS)
	rm -rf $(ECO_HOLD) $(ECO_HOLD_REPORTS)
	mkdir -p $(ECO_HOLD) $(ECO_HOLD_REPORTS)
	cp $(ECO_RESULTS)/5_4_eco_routed1.odb $(ECO_HOLD)/5_5_hold_in.odb
	cp $(ECO_RESULTS)/frozen.sdc $(ECO_RESULTS)/1_synth.sdc $(ECO_HOLD)/
	$(hold_flow) ECO_SOURCE=5_5_hold_in.odb ECO_SDC=frozen.sdc RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl RUN_LOG_NAME_STEM=5_5_hold_extract run
	tail -n 1 $(ECO_LOGS)/5_5_hold_extract.log | grep -qx 'eco: done'
	$(hold_flow) NUM_CORES=$(THREADS_ROW_ECO_ROUNDS) RUN_SCRIPT=$(CURDIR)/flow/eco/hold.tcl RUN_LOG_NAME_STEM=5_5_hold run
	tail -n 1 $(ECO_LOGS)/5_5_hold.log | grep -qx 'hold: done'
	cat $(ECO_RESULTS)/5_4_eco_nets.txt $(ECO_RESULTS)/5_4_eco_routed1_nets.txt $(ECO_HOLD)/5_5_hold_nets.txt \
	  > $(ECO_HOLD)/5_5_hold_changed_nets.txt
	$(call memory,$(ECO_MEMORY),gcd_row_eco-hold) env $(ECO_ROUNDS_ENV) ECO_FIRST_NETS=$(ECO_HOLD)/5_5_hold_nets.txt ECO_FIRST_CHECK=1 \
	  flow/eco/clean_rounds.sh \
	  $(ECO_HOLD)/5_5_hold_unrouted.odb $(ECO_FROZEN_MARKERS) $(ECO_HOLD)/5_5_hold_changed_nets.txt \
	  $(ECO_HOLD_REPORTS)/clean $(ECO_HOLD)/5_4_eco_routed.odb 3 \
	  > $(ECO_LOGS)/5_5_hold_clean.log 2>&1 || { tail -n 20 $(ECO_LOGS)/5_5_hold_clean.log; exit 1; }
	$(hold_flow) NUM_CORES=$(THREADS_ROW_ECO_ROUNDS) RUN_SCRIPT=$(CURDIR)/flow/eco/finish.tcl RUN_LOG_NAME_STEM=5_5_hold_finish run
	tail -n 1 $(ECO_LOGS)/5_5_hold_finish.log | grep -qx 'eco: done'
	cp $(ECO_HOLD)/5_route.odb $(ECO_HOLD)/5_route.sdc $(ECO_RESULTS)/
	@touch $@

$(gcd_row_eco_FINAL): $(gcd_row_eco_HOLD)
	$(call eco_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@touch $@

# Views of the ECO row for the top, one corner a session as for the frozen row
gcd_row_eco_ABSTRACT := $(STAMPS)/gcd_row_eco-abstract-$(call digest,flow/abstract_lef.py,$(gcd_row_eco_FINAL))

.PHONY: gcd_row_eco-abstract
gcd_row_eco-abstract: $(gcd_row_eco_ABSTRACT)

$(gcd_row_eco_ABSTRACT): $(gcd_row_eco_FINAL)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_abstract.odb
	cp $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final_abstract.spef
	grep -v 'set_driving_cell .*get_ports {clk}' $(ECO_RESULTS)/6_final.sdc > $(ECO_RESULTS)/6_final_abstract.sdc
	$(call eco_flow) ABSTRACT_SOURCE=6_final_abstract CORNERS=slow do-generate_abstract
	$(call eco_flow) ABSTRACT_SOURCE=6_final_abstract CORNERS=typ do-generate_abstract
	$(call eco_flow) ABSTRACT_SOURCE=6_final_abstract CORNERS=fast do-generate_abstract
	python3 flow/abstract_lef.py $(ECO_RESULTS)/gcd_row.lef
	@touch $@

# The top with the ECO row in its four places: the top's routed database
# through its final stage again, as variant eco, with the ECO row's GDS and
# views in place of the frozen row's
ECO_TOP_RESULTS := $(WORK)/results/asap7/garonne_gcd/$(ECO_VARIANT)
garonne_gcd_eco_FINAL := $(STAMPS)/garonne_gcd_eco-final-$(call digest,$(FINAL_INPUTS) flow/eco/garonne_gcd_eco.mk,$(garonne_gcd_ROUTED) $(gcd_row_eco_ABSTRACT))

.PHONY: garonne_gcd_eco-final
garonne_gcd_eco-final: $(garonne_gcd_eco_FINAL)

$(garonne_gcd_eco_FINAL): $(garonne_gcd_ROUTED) $(gcd_row_eco_ABSTRACT)
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(call results,garonne_gcd)/5_route.odb $(call results,garonne_gcd)/5_route.sdc $(ECO_TOP_RESULTS)/
	$(call flow,garonne_gcd) FLOW_VARIANT=$(ECO_VARIANT) DESIGN_CONFIG=$(CURDIR)/flow/eco/garonne_gcd_eco.mk \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@touch $@

# Views of the top with the ECO row, for the hand-off: one corner a
# session, from a copy of the final database whose SDC drops the clock
# port's driving cell, as for the frozen levels
garonne_gcd_eco_ABSTRACT := $(STAMPS)/garonne_gcd_eco-abstract-$(call digest,flow/abstract_lef.py,$(garonne_gcd_eco_FINAL))
eco_top_flow = $(call flow,garonne_gcd) FLOW_VARIANT=$(ECO_VARIANT) DESIGN_CONFIG=$(CURDIR)/flow/eco/garonne_gcd_eco.mk

.PHONY: garonne_gcd_eco-abstract
garonne_gcd_eco-abstract: $(garonne_gcd_eco_ABSTRACT)

$(garonne_gcd_eco_ABSTRACT): $(garonne_gcd_eco_FINAL)
	cp $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final_abstract.odb
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_TOP_RESULTS)/6_final_abstract.spef
	grep -v 'set_driving_cell .*get_ports {clk}' $(ECO_TOP_RESULTS)/6_final.sdc > $(ECO_TOP_RESULTS)/6_final_abstract.sdc
	$(eco_top_flow) ABSTRACT_SOURCE=6_final_abstract CORNERS=slow do-generate_abstract
	$(eco_top_flow) ABSTRACT_SOURCE=6_final_abstract CORNERS=typ do-generate_abstract
	$(eco_top_flow) ABSTRACT_SOURCE=6_final_abstract CORNERS=fast do-generate_abstract
	python3 flow/abstract_lef.py $(ECO_TOP_RESULTS)/garonne_gcd.lef
	@touch $@

# The [frozen] except list of the ECO row's configuration, from the edit
# step's list of removed gates (a generated part of a committed file)
.PHONY: gcd_row_eco-except
gcd_row_eco-except: $(gcd_row_eco_ROUTE1)
	python3 flow/eco/except_list.py $(ECO_REPORTS)/5_4_eco_removed.txt signoff/gcd_row_eco.toml --write

# Sign-off of the ECO row, then of the top with it
.PHONY: signoff-full-gcd_row_eco signoff-full-garonne_gcd_eco
signoff-full-gcd_row_eco: $(gcd_row_eco_FINAL)
	python3 flow/eco/except_list.py $(ECO_REPORTS)/5_4_eco_removed.txt signoff/gcd_row_eco.toml --check
	-$(call memory,$(SIGNOFF_MEMORY_gcd_row_eco),signoff-gcd_row_eco) signoff run signoff/gcd_row_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL)/gcd_row_eco

signoff-full-garonne_gcd_eco: $(garonne_gcd_eco_FINAL) signoff-full-gcd_row_eco
	-$(call memory,$(SIGNOFF_MEMORY_garonne_gcd_eco),signoff-garonne_gcd_eco) signoff run signoff/garonne_gcd_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL)/garonne_gcd_eco

# Picture of the change on the row (new cells red, removed cells' frozen
# places blue), for the ECO's run record: runs/img/gcd_row_eco_change.png
.PHONY: eco-picture
eco-picture: $(gcd_row_eco_HOLD)
	cat $(ECO_RESULTS)/5_4_eco_cells.txt $(ECO_HOLD)/5_5_hold_cells.txt > $(WORK)/eco-picture.cells
	ECO_DB=$(ECO_RESULTS)/5_route.odb ECO_FROZEN=$(ECO_RESULTS)/frozen.odb ECO_NEW=$(WORK)/eco-picture.cells \
	  ECO_REMOVED=$(ECO_REPORTS)/5_4_eco_removed.txt ECO_BOXES=$(WORK)/eco-picture.boxes \
	  openroad -no_init -no_splash -exit -threads 1 flow/eco/picture_boxes.tcl
	klayout -zz -r flow/eco/picture.py -rd boxes=$(WORK)/eco-picture.boxes -rd png=runs/img/gcd_row_eco_change.png

# Own check of the ECO's routing: the router's rule check over the whole of
# the ECO's routed row (flow/eco/check_markers.tcl), the markers between two
# nets that the same check of the frozen row lacks (flow/eco/new_markers.py
# --pairs), and of those the ones that a check of a box of their own finds
# again (flow/eco/confirm_markers.tcl); it fails on any that stands. The
# hold stage's marker rounds end on the same check. On trial eco-j's
# database it stood at 9 markers, the places of the 9 that sign-off failed.
ECO_MARKERS := $(WORK)/checks/eco-markers

.PHONY: eco-markers
eco-markers: $(gcd_row_eco_HOLD) $(gcd_row_eco_FROZEN_MARKERS)
	rm -rf $(ECO_MARKERS)
	mkdir -p $(ECO_MARKERS)
	ECO_IN=$(ECO_HOLD)/5_4_eco_routed.odb ECO_OUT=$(ECO_MARKERS)/eco.rpt \
	  openroad -no_init -no_splash -exit -threads 3 flow/eco/check_markers.tcl > $(ECO_MARKERS)/eco.log 2>&1
	tail -n 1 $(ECO_MARKERS)/eco.log | grep -qx 'check_markers: done'
	python3 flow/eco/new_markers.py $(ECO_MARKERS)/eco.rpt $(ECO_FROZEN_MARKERS) $(ECO_MARKERS)/found.rpt --pairs \
	  > $(ECO_MARKERS)/found.log 2>&1 || grep -q 'new markers, more than' $(ECO_MARKERS)/found.log
	cat $(ECO_MARKERS)/found.log
	ECO_IN=$(ECO_HOLD)/5_4_eco_routed.odb ECO_MARKERS=$(ECO_MARKERS)/found.rpt ECO_OUT=$(ECO_MARKERS)/new.rpt \
	  openroad -no_init -no_splash -exit -threads 3 flow/eco/confirm_markers.tcl > $(ECO_MARKERS)/confirm.log 2>&1
	tail -n 1 $(ECO_MARKERS)/confirm.log | grep -qx 'confirm_markers: done'
	grep '^confirm_markers: [0-9]* of' $(ECO_MARKERS)/confirm.log
	test ! -s $(ECO_MARKERS)/new.rpt
