BUILD ?= ../../../build/unit/seq
RTL = ../../../rtl
SOURCES = $(RTL)/mfe_tri_seq.v $(RTL)/mfe_read_xbar.v $(RTL)/mfe_tri_pack.v mfe_clock_gate.v mfe_tri_seq_tb.sv
WINDOWS = 2 3 4

# Functional runs: random ready, gaps in the row writes, fills and meshlet queue
RUNS = "+test=random +ready=60 +fill=70 +queue=80 +meshlets=150 +seed=1" \
       "+test=random +ready=100 +fill=70 +queue=80 +meshlets=150 +seed=2" \
       "+test=errors +ready=50 +fill=60 +queue=70 +meshlets=150 +seed=3" \
       "+test=full +ready=70 +meshlets=60 +seed=4" \
       "+test=grid +ready=40 +meshlets=40 +seed=5" \
       "+test=clean +ready=100 +meshlets=60 +seed=6" \
       "+test=worst +ready=100 +meshlets=60 +seed=7"

# Throughput runs: tri_ready always high, fills never limiting
RATES = "+test=full +meshlets=100" "+test=random +meshlets=100" "+test=grid +meshlets=100" "+test=clean +meshlets=100"

all: $(foreach w,$(WINDOWS),$(BUILD)/window$(w)/Vmfe_tri_seq_tb)

$(BUILD)/window%/Vmfe_tri_seq_tb: $(SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module mfe_tri_seq_tb -GWINDOW=$* -Mdir $(BUILD)/window$* $(SOURCES)

$(BUILD)/icarus.vvp: $(SOURCES)
	iverilog -g2012 -o $@ -s mfe_tri_seq_tb $(SOURCES)

test: all $(BUILD)/icarus.vvp
	@failed=0; \
	for w in $(WINDOWS); do \
	    for run in $(RUNS); do \
	        if $(BUILD)/window$$w/Vmfe_tri_seq_tb $$run | grep -q "^BENCH PASS"; then echo "pass window $$w $$run"; \
	        else echo "FAIL window $$w $$run"; failed=1; fi; \
	    done; \
	done; \
	for run in "+test=errors +ready=60 +fill=70 +queue=80 +meshlets=25" "+test=grid +ready=60 +meshlets=10"; do \
	    if vvp -n $(BUILD)/icarus.vvp $$run | grep -q "^BENCH PASS"; then echo "pass icarus $$run"; \
	    else echo "FAIL icarus $$run"; failed=1; fi; \
	done; \
	test $$failed = 0

rates: all
	@for w in $(WINDOWS); do \
	    for run in $(RATES); do \
	        echo "window $$w $$run: `$(BUILD)/window$$w/Vmfe_tri_seq_tb $$run | grep -E 'triangles per cycle|pair latency' | tr '\n' ' '`"; \
	    done; \
	done

.PHONY: all test rates
