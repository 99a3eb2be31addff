# Row partition unit test: make -C tests/unit/row
REPO := $(abspath ../../..)
WORK ?= $(REPO)/build/unit/row
LANE ?= $(REPO)/rtl/row/gcd_chase_lane.sv

SOURCES := $(REPO)/rtl/common/gcd_pkg.sv \
           $(REPO)/rtl/row/gcd_gf7_pkg.sv \
           $(filter-out %/gcd_pkg.sv, $(wildcard $(REPO)/rtl/common/*.sv)) \
           $(wildcard $(REPO)/rtl/models/*.sv) \
           $(REPO)/tb/models/ICGx1_ASAP7_75t_R.sv \
           $(filter-out %/gcd_chase_lane.sv %/gcd_gf7_pkg.sv, $(wildcard $(REPO)/rtl/row/*.sv)) \
           $(LANE) \
           tb_gcd_row.sv

# name:partition:seed:ready_low:fast
RUNS := busy0:0:11:10:0 busy3:3:12:30:0 busy1:1:13:5:0 stream2:2:14:0:1

.PHONY: all build clean
all: $(foreach run, $(RUNS), $(WORK)/$(word 1, $(subst :, ,$(run))).log)
	@grep -h -E "^(PASS|FAIL|CYCLES|COVER)" $^
	@! grep -q -E "^FAIL|ERROR|%Error" $^

build: $(WORK)/obj/Vtb_gcd_row

$(WORK)/obj/Vtb_gcd_row: $(SOURCES)
	mkdir -p $(WORK)
	verilator --binary --timing -j 2 --top-module tb_gcd_row -Wno-fatal -Wno-WIDTH -Wno-UNOPTFLAT \
		--Mdir $(WORK)/obj $(SOURCES)

define run_rule
$(WORK)/$(1).log: $(WORK)/obj/Vtb_gcd_row gen_row.py
	python3 gen_row.py --seed $(3) --partition $(2) --out $(WORK)/$(1) > $(WORK)/$(1).cover
	$(WORK)/obj/Vtb_gcd_row +dir=$(WORK)/$(1) +partition=$(2) +seed=$(3) +ready_low=$(4) +fast=$(5) > $$@
endef

$(foreach run, $(RUNS), $(eval $(call run_rule,$(word 1, $(subst :, ,$(run))),$(word 2, $(subst :, ,$(run))),$(word 3, $(subst :, ,$(run))),$(word 4, $(subst :, ,$(run))),$(word 5, $(subst :, ,$(run))))))

clean:
	rm -rf $(WORK)
