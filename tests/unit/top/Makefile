# Unit tests of the top's ring node with its registers, the read merge and egress
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top/unit
THREADS ?= 2
RING_PHASES ?= 0 1300 3300 5000 7700 9999

COMMON := $(ROOT)/rtl/common/gcd_pkg.sv \
          $(ROOT)/rtl/common/gcd_sync.sv \
          $(ROOT)/rtl/common/gcd_reset_sync.sv \
          $(ROOT)/rtl/common/gcd_clock_gate.sv \
          $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
             --assert --timescale 1ps/1ps -CFLAGS -O1

.PHONY: all ring merge egress clean

all: ring merge egress

$(BUILD)/ring/Vtb_ring_regs: tb_ring_regs.sv $(COMMON) $(ROOT)/rtl/top/gcd_ring.sv $(ROOT)/rtl/top/gcd_regs.sv
	mkdir -p $(BUILD)/ring
	$(VERILATOR) --Mdir $(BUILD)/ring --top-module tb_ring_regs $(COMMON) \
	  $(ROOT)/rtl/top/gcd_ring.sv $(ROOT)/rtl/top/gcd_regs.sv tb_ring_regs.sv

$(BUILD)/merge/Vtb_merge: tb_merge.sv $(COMMON) $(ROOT)/rtl/top/gcd_merge.sv
	mkdir -p $(BUILD)/merge
	$(VERILATOR) --Mdir $(BUILD)/merge --top-module tb_merge $(COMMON) \
	  $(ROOT)/rtl/common/gcd_sram_256x64.sv $(ROOT)/rtl/models/fakeram_256x64.sv \
	  $(ROOT)/rtl/top/gcd_merge.sv tb_merge.sv

$(BUILD)/egress/Vtb_egress: tb_egress.sv $(COMMON) $(ROOT)/rtl/top/gcd_egress.sv $(ROOT)/rtl/top/gcd_cw_station.sv
	mkdir -p $(BUILD)/egress
	$(VERILATOR) --Mdir $(BUILD)/egress --top-module tb_egress $(COMMON) \
	  $(ROOT)/rtl/top/gcd_cw_station.sv $(ROOT)/rtl/top/gcd_egress.sv tb_egress.sv

# one run per ring clock phase, so that the crossings land at different points
ring: $(BUILD)/ring/Vtb_ring_regs
	@for phase in $(RING_PHASES); do \
	  $(BUILD)/ring/Vtb_ring_regs +ring_phase=$$phase | tee $(BUILD)/ring/run_$$phase.log | grep -E "PASS|FAIL"; \
	  grep -q "^PASS" $(BUILD)/ring/run_$$phase.log || exit 1; \
	done

merge: $(BUILD)/merge/Vtb_merge
	@$(BUILD)/merge/Vtb_merge | tee $(BUILD)/merge/run.log | grep -E "PASS|FAIL"
	@grep -q "^PASS" $(BUILD)/merge/run.log

egress: $(BUILD)/egress/Vtb_egress
	@$(BUILD)/egress/Vtb_egress | tee $(BUILD)/egress/run.log | grep -E "PASS|FAIL"
	@grep -q "^PASS" $(BUILD)/egress/run.log

clean:
	rm -rf $(BUILD)
