ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/front
SEEDS ?= 1 2 3
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique -j 4

BENCHES := wi_in ar_arb r_in desc_fetch

.PHONY: all lint $(BENCHES)

all: lint $(BENCHES)

lint:
	for unit in $(BENCHES); do verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module mfe_$$unit $(ROOT)/rtl/mfe_$$unit.v mfe_clock_gate.v || exit 1; done

$(BENCHES): %: $(BUILD)/%/bench
	@for seed in $(SEEDS); do \
		$(BUILD)/$@/bench +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/$@/seed$$seed.log; \
		echo "$@ seed $$seed: `grep -v '^-' $(BUILD)/$@/seed$$seed.log | tail -n 2 | tr '\n' ' '`"; \
		grep -v '^-' $(BUILD)/$@/seed$$seed.log | tail -n 1 | grep -q "^BENCH PASS" || exit 1; \
	done

$(BUILD)/%/bench: %_tb.sv $(ROOT)/rtl/mfe_%.v mfe_clock_gate.v
	mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module $*_tb -Mdir $(BUILD)/$* -o bench $*_tb.sv $(ROOT)/rtl/mfe_$*.v mfe_clock_gate.v > $(BUILD)/$*/build.log 2>&1 || (tail -n 30 $(BUILD)/$*/build.log; exit 1)
