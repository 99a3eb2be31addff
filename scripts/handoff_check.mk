# Checks of the hand-off against flat timing, read from finished folders only:
# the hand-off views in HANDOFF and the full sign-off runs in SIGNOFF_FULL.
# Neither target depends on the flow's stamps, so both can run while the
# flow rebuilds.
HANDOFF_CHECK ?= build/handoff-check
BUDGET_USE ?= build/budget-use
HANDOFF_CHECK_MODES ?= func shift
HANDOFF_CHECK_CORNERS ?= slow fast

# Flat timing of the design that was handed off: the late ECO's row and top
# runs, or the frozen ones with HANDOFF_DESIGN = frozen
HANDOFF_CHECK_ROW_RUN ?= $(if $(filter frozen,$(HANDOFF_DESIGN)),gcd_row,gcd_row_eco)
HANDOFF_CHECK_TOP_RUN ?= $(if $(filter frozen,$(HANDOFF_DESIGN)),garonne_gcd,garonne_gcd_eco)

# SEQ Liberty for sta
# The kit puts a condition on the clock gates' clock arc, and with scan_en
# held high sta then loses the rising clock edge at every gate. Flat timing,
# the clock tree report and these checks read copies without it, as the
# sign-off command does with its own copies.
SEQ_LIBERTY ?= build/liberty
SEQ_LIBERTY_KIT := $(foreach vt,L R SL,$(foreach corner,SS TT FF,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
SEQ_LIBERTY_FILES := $(patsubst $(FLOW_HOME)/platforms/asap7/lib/NLDM/%,$(SEQ_LIBERTY)/%,$(SEQ_LIBERTY_KIT))

$(SEQ_LIBERTY_FILES) &: scripts/seq_liberty.py $(SEQ_LIBERTY_KIT)
	python3 scripts/seq_liberty.py --out $(SEQ_LIBERTY) $(SEQ_LIBERTY_KIT)

.PHONY: seq-liberty
seq-liberty: $(SEQ_LIBERTY_FILES)

# One sta session: output folder, view, extra settings
handoff_check_session = HANDOFF_CHECK_VIEW=$(2) HANDOFF_CHECK_MODE=$$mode HANDOFF_CHECK_CORNER=$$corner \
	  HANDOFF_CHECK_HANDOFF=$(HANDOFF) HANDOFF_CHECK_RUNS=$(SIGNOFF_FULL) \
	  HANDOFF_CHECK_ROW_RUN=$(HANDOFF_CHECK_ROW_RUN) HANDOFF_CHECK_TOP_RUN=$(HANDOFF_CHECK_TOP_RUN) \
	  HANDOFF_CHECK_OUT=$(1) FLOW_HOME=$(FLOW_HOME) FLAT_SEQ_LIBERTY=$(SEQ_LIBERTY) $(3) \
	  /usr/bin/time -v -o $(1)/$(2)-$$mode-$$corner.time sta -no_splash -threads 1 -exit scripts/handoff_check.tcl \
	  > $(1)/$(2)-$$mode-$$corner.log 2>&1 || \
	  { grep -h '^handoff_check:\|^Error' $(1)/$(2)-$$mode-$$corner.log | tail -n 3; exit 1; }

# Each mode and corner times the top through the partitions' Liberty models,
# then flat, where it names the paths at the pins that the models view
# shows most optimistic.
.PHONY: handoff-check
handoff-check: $(SEQ_LIBERTY_FILES)
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	for mode in $(HANDOFF_CHECK_MODES); do \
	  for corner in $(HANDOFF_CHECK_CORNERS); do \
	    $(call handoff_check_session,$(HANDOFF_CHECK),models) && \
	    $(call handoff_check_session,$(HANDOFF_CHECK),flat,HANDOFF_CHECK_MODELS=$(HANDOFF_CHECK)/models-$$mode-$$corner.csv) || exit 1; \
	  done; \
	done
	python3 scripts/handoff_check.py --tables $(HANDOFF_CHECK) --handoff $(HANDOFF) --runs $(SIGNOFF_FULL) \
	  --row-run $(HANDOFF_CHECK_ROW_RUN) --top-run $(HANDOFF_CHECK_TOP_RUN) \
	  --modes $(HANDOFF_CHECK_MODES) --corners $(HANDOFF_CHECK_CORNERS)

# Port budgets of the partitions against what the top uses in flat timing
.PHONY: budget-use
budget-use: $(SEQ_LIBERTY_FILES)
	rm -rf $(BUDGET_USE)
	mkdir -p $(BUDGET_USE)
	for mode in $(HANDOFF_CHECK_MODES); do \
	  for corner in $(HANDOFF_CHECK_CORNERS); do \
	    $(call handoff_check_session,$(BUDGET_USE),flat) || exit 1; \
	  done; \
	done
	python3 scripts/budget_use.py --tables $(BUDGET_USE) --handoff $(HANDOFF) \
	  --modes $(HANDOFF_CHECK_MODES) --corners $(HANDOFF_CHECK_CORNERS)
