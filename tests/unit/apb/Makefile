ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/apb
SEEDS ?= 1 2 3 4
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique -j 4
SOURCES := $(ROOT)/rtl/mfe_apb.v $(ROOT)/rtl/mfe_cfg.v mfe_clock_gate.v
SYNCHRONISERS := $(ROOT)/rtl/mfe_sync.v $(ROOT)/rtl/mfe_reset_sync.v
JITTER_SYNCHRONISERS := jitter/mfe_sync.v jitter/mfe_reset_sync.v

.PHONY: all lint run run_jitter

all: lint run run_jitter

lint:
	verilator --lint-only -Wall --top-module mfe_cfg $(ROOT)/rtl/mfe_cfg.v $(ROOT)/rtl/mfe_sync.v mfe_clock_gate.v
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module mfe_apb $(ROOT)/rtl/mfe_apb.v $(ROOT)/rtl/mfe_sync.v

# RTL synchronisers, then synchronisers that are one edge late at random
run: $(BUILD)/bench
	@for seed in $(SEEDS); do \
		$(BUILD)/bench +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/seed$$seed.log; \
		grep -v '^-' $(BUILD)/seed$$seed.log | sed "s/^/seed $$seed: /"; \
		grep -v '^-' $(BUILD)/seed$$seed.log | tail -n 1 | grep -q "^BENCH PASS" || exit 1; \
	done

run_jitter: $(BUILD)/jitter/bench
	@for seed in $(SEEDS); do \
		$(BUILD)/jitter/bench +seed=$$seed +jitter +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/jitter/seed$$seed.log; \
		grep -v '^-' $(BUILD)/jitter/seed$$seed.log | sed "s/^/jitter seed $$seed: /"; \
		grep -v '^-' $(BUILD)/jitter/seed$$seed.log | tail -n 1 | grep -q "^BENCH PASS" || exit 1; \
	done

$(BUILD)/bench: apb_tb.sv $(SOURCES) $(SYNCHRONISERS)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module apb_tb -Mdir $(BUILD) -o bench apb_tb.sv $(SOURCES) $(SYNCHRONISERS) > $(BUILD)/build.log 2>&1 || (tail -n 30 $(BUILD)/build.log; exit 1)

$(BUILD)/jitter/bench: apb_tb.sv $(SOURCES) $(JITTER_SYNCHRONISERS)
	mkdir -p $(BUILD)/jitter
	$(VERILATOR) --top-module apb_tb -Mdir $(BUILD)/jitter -o bench apb_tb.sv $(SOURCES) $(JITTER_SYNCHRONISERS) > $(BUILD)/jitter/build.log 2>&1 || (tail -n 30 $(BUILD)/jitter/build.log; exit 1)
