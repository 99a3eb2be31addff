# Chase lane unit test: make -C tests/unit/lane
REPO := $(abspath ../../..)
WORK ?= $(REPO)/build/lane/unit
LANE ?= $(REPO)/rtl/row/gcd_chase_lane.sv

SOURCES := $(REPO)/rtl/common/gcd_pkg.sv \
           $(REPO)/rtl/row/gcd_gf7_pkg.sv \
           $(REPO)/rtl/common/gcd_clock_gate.sv \
           $(REPO)/tb/models/ICGx1_ASAP7_75t_R.sv \
           $(LANE) \
           tb_gcd_chase_lane.sv

# name:seed:patterns:gap, gap in sixteenths of a cycle between issues
RUNS := busy:1:150000:0 spaced:2:60000:6 sweep:3:0:0

.PHONY: all build clean
all: $(foreach run, $(RUNS), $(WORK)/$(word 1, $(subst :, ,$(run))).log)
	@grep -h -E "^(LANE|PASS|FAIL|MODEL|COVER)" $^
	@! grep -q -E "^FAIL|ERROR|MISMATCH|%Error|%Fatal" $^

build: $(WORK)/obj/Vtb_gcd_chase_lane

$(WORK)/obj/Vtb_gcd_chase_lane: $(SOURCES)
	mkdir -p $(WORK)
	verilator --binary --timing -j 2 --top-module tb_gcd_chase_lane -Wno-fatal \
		--Mdir $(WORK)/obj $(SOURCES)

define run_rule
$(WORK)/$(1).log: $(WORK)/obj/Vtb_gcd_chase_lane gen_lane.py
	python3 gen_lane.py --seed $(2) --patterns $(3) $(if $(filter sweep,$(1)),--sweep,--model $(REPO)/model) \
		--out $(WORK)/$(1).vec > $(WORK)/$(1).cover
	$(WORK)/obj/Vtb_gcd_chase_lane +vectors=$(WORK)/$(1).vec +gap=$(4) +verilator+seed+$(2) > $$@
	cat $(WORK)/$(1).cover >> $$@
endef

$(foreach run, $(RUNS), $(eval $(call run_rule,$(word 1, $(subst :, ,$(run))),$(word 2, $(subst :, ,$(run))),$(word 3, $(subst :, ,$(run))),$(word 4, $(subst :, ,$(run))))))

clean:
	rm -rf $(WORK)
