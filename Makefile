SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

# TOOLS AND SETTINGS
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
THREADS ?= 8
CULL_PIPES ?= 2
RTL_DIR ?= rtl

BUILD := build/mfe
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SDC_FUNC := sdc/mfe.func.sdc
SDC_SHIFT := sdc/mfe.shift.sdc

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export THREADS CULL_PIPES RTL_DIR SDC_FUNC SDC_SHIFT
export CLOCK_PERIOD_PS := 941

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
SETTINGS = THREADS=$(THREADS) CULL_PIPES=$(CULL_PIPES) RTL_DIR=$(RTL_DIR)
OPENROAD_RUN = $(OPENROAD) -no_init -exit

# FLOW STAGES
# A stage runs again only when the content of one of its inputs or the settings change. Its stamp holds the hash
# of both, and every stage lists the previous stage's output among its inputs. Each run of a stage adds its wall time
# and the peak memory of its largest process to stage_times.txt.
# stage NAME, INPUTS, OUTPUT, COMMAND
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$( { echo "$(SETTINGS) $(4)"; sha256sum $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(1); \
		echo "$(1): running, log in $(LOGS)/$(1).log"; \
		if ! /usr/bin/time -f "$(1) %e s %M kB" -a -o $(LOGS)/stage_times.txt bash -c '$(4)' > $(LOGS)/$(1).log 2>&1; then \
			tail -n 40 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
		echo "$$hash" > $(STAMPS)/$(1); \
		grep -E '^(SYNTH|FLOORPLAN|MACRO|SCAN|PLACE|CTS|ROUTE|FINISH|VIEWS) ' $(LOGS)/$(1).log | head -n 20 || true; \
	fi
endef

.PHONY: synth floorplan pdn scan global_place place stitch cts groute route eco finish views

synth:
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl,$(BUILD)/1_synth.v,$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl,$(BUILD)/2_floorplan.odb,$(OPENROAD_RUN) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl,$(BUILD)/3_pdn.odb,$(OPENROAD_RUN) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(BUILD)/3_pdn.odb $(BUILD)/1_synth_synchronisers.txt flow/setup.tcl flow/scan.tcl,$(BUILD)/4_scan.odb,$(OPENROAD_RUN) flow/scan.tcl)

global_place: scan
	$(call stage,global_place,$(BUILD)/4_scan.odb $(SDC_FUNC) flow/setup.tcl flow/global_place.tcl,$(BUILD)/5_1_global_place.odb,$(OPENROAD_RUN) flow/global_place.tcl)

# The picture is drawn offscreen, since the machine has no display.
place: global_place
	$(call stage,place,$(BUILD)/5_1_global_place.odb $(SDC_FUNC) flow/setup.tcl flow/place.tcl,$(BUILD)/5_place.odb,QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/place.tcl)

# The chains are stitched by location on the placed design, and scan_en is buffered there.
stitch: place
	$(call stage,stitch,$(BUILD)/5_place.odb $(BUILD)/1_synth_synchronisers.txt $(SDC_FUNC) flow/setup.tcl flow/scan_stitch.tcl,$(BUILD)/6_stitch.odb,$(OPENROAD_RUN) flow/scan_stitch.tcl)

cts: stitch
	$(call stage,cts,$(BUILD)/6_stitch.odb $(SDC_FUNC) flow/setup.tcl flow/hold_repair.tcl flow/port_registers.tcl flow/cts.tcl,$(BUILD)/7_cts.odb,$(OPENROAD_RUN) flow/cts.tcl)

# Global and detailed routing are stages of their own, so that a detailed route starts again from the guides.
groute: cts
	$(call stage,groute,$(BUILD)/7_cts.odb $(SDC_FUNC) flow/setup.tcl flow/hold_repair.tcl flow/groute.tcl,$(BUILD)/8_1_groute.odb,$(OPENROAD_RUN) flow/groute.tcl)

route: groute
	$(call stage,route,$(BUILD)/8_1_groute.odb flow/setup.tcl flow/droute.tcl,$(BUILD)/8_route.odb,$(OPENROAD_RUN) flow/droute.tcl)

# The last timing misses are repaired on the routed database, with parasitics extracted in a session of their own.
# flow/eco.tcl runs the edit, the detailed route and the report as sessions of their own. The repair stays off by
# default (ECO_REPAIR=0: the stage reports the routed timing and passes the database on) because its detailed route
# has not converged: in run 7 it passed DRT-1231 on its second attempt and still had 1,209 markers two passes later
# (runs/fifth_route.rst). ECO_REPAIR=1 runs it.
ECO_REPAIR ?= 0
ECO_RUN = ( EXTRACT_ODB=$(BUILD)/8_route.odb EXTRACT_SPEF=$(BUILD)/8_route.spef $(OPENROAD_RUN) flow/extract.tcl \
	&& ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD_RUN) flow/eco.tcl )
eco: route
	$(call stage,eco,$(BUILD)/8_route.odb $(SDC_FUNC) $(SDC_SHIFT) flow/setup.tcl flow/hold_repair.tcl flow/extract.tcl flow/eco.tcl flow/port_registers.tcl,$(BUILD)/8_2_eco.odb,$(ECO_RUN))

finish: eco
	$(call stage,finish,$(BUILD)/8_2_eco.odb flow/setup.tcl flow/finish.tcl,$(BUILD)/9_final.gds,$(OPENROAD_RUN) flow/finish.tcl)

# The routed picture in runs/ is drawn offscreen from the final database and reduced with ImageMagick.
.PHONY: picture
picture: finish
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	convert $(BUILD)/9_final.png -resize 400x -colors 64 runs/route.png

# HOLD LOSS
# How much hold slack at the fast corner each endpoint lost from the global route to the routed extraction, read
# from the global-route and routed databases of the last run (runs/sixth_route.rst). hold-loss-bad shows that the
# comparison fails on a report line it cannot read.
.PHONY: hold-loss hold-loss-bad
hold-loss:
	@mkdir -p $(LOGS)
	HOLD_ODB=$(BUILD)/8_1_groute.odb HOLD_SPEF= HOLD_REPORT=$(BUILD)/reports/hold_groute.txt \
		$(OPENROAD_RUN) flow/hold_loss.tcl > $(LOGS)/hold_loss_groute.log 2>&1 & first=$$!; \
	HOLD_ODB=$(BUILD)/8_route.odb HOLD_SPEF=$(BUILD)/8_route.spef HOLD_REPORT=$(BUILD)/reports/hold_route.txt \
		$(OPENROAD_RUN) flow/hold_loss.tcl > $(LOGS)/hold_loss_route.log 2>&1 & second=$$!; \
	wait $$first && wait $$second || { grep -h FAIL $(LOGS)/hold_loss_*.log; exit 1; }
	python3 flow/hold_loss.py $(BUILD)/reports/hold_groute.txt $(BUILD)/reports/hold_route.txt \
		| tee $(BUILD)/reports/hold_loss.txt

hold-loss-bad:
	@mkdir -p build/hold_loss_bad
	sed '8s/)$$/) extra/' $(BUILD)/reports/hold_route.txt > build/hold_loss_bad/hold_route.txt
	! python3 flow/hold_loss.py $(BUILD)/reports/hold_groute.txt build/hold_loss_bad/hold_route.txt

# POWER BY GROUP
# Sign-off's power check writes each instance's power on the workload at the typical corner. The table sums it by
# clock tree, clock gates, registers, hold buffers, macros and the other cells of the final database. Its total is
# the sum of the instance table. Sign-off's power_mw is larger by the macro power of the limits (power.macro_mw),
# which it adds to what the macros' Liberty gives. power-groups-bad breaks one line of the table and must fail.
POWER_ODB ?= $(BUILD)/9_final.odb
POWER_INSTANCES ?= build/signoff/mfe/power/instances.tsv
POWER_BAD := $(BUILD)/power_groups_bad

.PHONY: power-groups power-groups-bad
power-groups:
	@mkdir -p $(LOGS) $(BUILD)/reports
	POWER_ODB=$(POWER_ODB) POWER_INSTANCES=$(POWER_INSTANCES) POWER_REPORT=$(BUILD)/reports/power_groups.txt \
		$(OPENROAD_RUN) flow/power_groups.tcl > $(LOGS)/power_groups.log 2>&1 \
		|| { tail -n 5 $(LOGS)/power_groups.log; exit 1; }
	@cat $(BUILD)/reports/power_groups.txt

power-groups-bad:
	@mkdir -p $(LOGS) $(POWER_BAD)
	sed '100s/\t/ /' $(POWER_INSTANCES) > $(POWER_BAD)/instances.tsv
	@if POWER_ODB=$(POWER_ODB) POWER_INSTANCES=$(POWER_BAD)/instances.tsv POWER_REPORT=$(POWER_BAD)/power_groups.txt \
		$(OPENROAD_RUN) flow/power_groups.tcl > $(LOGS)/power_groups_bad.log 2>&1; then \
		echo "power_groups passed the bad case in $(POWER_BAD)"; exit 1; \
	fi
	@grep -E '^FAIL' $(LOGS)/power_groups_bad.log
	@grep -q '^FAIL power_groups: .* line 100: cannot read' $(LOGS)/power_groups_bad.log
	@echo "power_groups failed on the bad case, as it must"

# HOLD BUFFERS BY CLASS
# The hold buffers of the final database, counted by where their chains end and what feeds them, from the netlist
# alone without timing.
# hold-classes-bad reads the stitched database, which has no hold buffers yet, and must fail.
HOLD_CLASSES_REPORT ?= $(BUILD)/reports/hold_classes.txt
.PHONY: hold-classes hold-classes-bad
hold-classes:
	@mkdir -p $(dir $(HOLD_CLASSES_REPORT))
	HOLD_CLASSES_ODB=$(BUILD)/9_final.odb HOLD_CLASSES_REPORT=$(HOLD_CLASSES_REPORT) $(OPENROAD_RUN) flow/hold_classes.tcl

hold-classes-bad:
	@mkdir -p $(LOGS) build/hold_classes_bad
	@if HOLD_CLASSES_ODB=$(BUILD)/6_stitch.odb HOLD_CLASSES_REPORT=build/hold_classes_bad/hold_classes.txt \
		$(OPENROAD_RUN) flow/hold_classes.tcl > $(LOGS)/hold_classes_bad.log 2>&1; then \
		echo "hold_classes passed a database without hold buffers"; exit 1; \
	fi
	@grep -E '^FAIL' $(LOGS)/hold_classes_bad.log
	@echo "hold_classes failed on the bad case, as it must"

# CELLS BY UNIT
# A hierarchical synthesis of the same RTL gives each unit's share of the cells, for the size estimate in runs/.
.PHONY: unit-cells
unit-cells:
	mkdir -p build/unit_cells
	UNIT_CELLS_DIR=build/unit_cells $(YOSYS) -c flow/unit_cells.tcl > build/unit_cells/unit_cells.log 2>&1
	python3 flow/unit_cells.py build/unit_cells/unit_stat.txt runs/unit_cells.txt

# HAND-OFF VIEWS
# Each corner's views are written in a session of their own, so that the fast model carries only fast timing. The
# constraints of each mode and corner are written with plain numbers from the source SDC on the final design, then
# read in a fresh sta session on the hand-off netlist and parasitics, which must give the same slack at every port.
# The read-back of the views runs last, and the committed bad case breaks the LEF and the FF Liberty, on which it must
# fail.
VIEWS := build/views
VIEWS_BAD := build/views_bad
STA ?= sta
PYTHON_EXE ?= python3
VIEW_INPUTS = $(BUILD)/9_final.odb $(BUILD)/9_final.gds $(BUILD)/pin_order.txt $(SDC_FUNC) $(SDC_SHIFT) flow/views.tcl
VIEW_SDC_INPUTS = $(BUILD)/9_final.odb $(VIEWS)/mfe.v $(SDC_FUNC) $(SDC_SHIFT) flow/views_sdc.tcl
# view_sdc CORNER, MODE
view_sdc = VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC_STEP=write $(OPENROAD_RUN) flow/views_sdc.tcl \
	&& VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC_STEP=check $(STA) -no_init -exit flow/views_sdc.tcl

.PHONY: views views-check views-check-bad
views: finish
	$(call stage,views_ss,$(VIEW_INPUTS),$(VIEWS)/mfe_ss.lib,VIEWS_DIR=$(VIEWS) VIEW_CORNER=ss $(OPENROAD_RUN) flow/views.tcl)
	$(call stage,views_ff,$(VIEW_INPUTS),$(VIEWS)/mfe_ff.lib,VIEWS_DIR=$(VIEWS) VIEW_CORNER=ff $(OPENROAD_RUN) flow/views.tcl)
	$(call stage,views_sdc_ss,$(VIEW_SDC_INPUTS) $(VIEWS)/mfe_ss.spef,$(VIEWS)/mfe_shift_ss.sdc,( $(call view_sdc,ss,func) && $(call view_sdc,ss,shift) ))
	$(call stage,views_sdc_ff,$(VIEW_SDC_INPUTS) $(VIEWS)/mfe_ff.spef,$(VIEWS)/mfe_shift_ff.sdc,( $(call view_sdc,ff,func) && $(call view_sdc,ff,shift) ))
	$(MAKE) --no-print-directory views-check views-check-bad

views-check:
	$(PYTHON_EXE) flow/views_check.py $(VIEWS)

views-check-bad:
	@mkdir -p $(LOGS)
	rm -rf $(VIEWS_BAD)
	$(PYTHON_EXE) tests/cases/views/broken_views.py $(VIEWS) $(VIEWS_BAD)
	@if $(PYTHON_EXE) flow/views_check.py $(VIEWS_BAD) > $(LOGS)/views_check_bad.log 2>&1; then \
		echo "views_check passed the bad case in $(VIEWS_BAD)"; exit 1; \
	fi
	@grep -E '^VIEWS FAIL' $(LOGS)/views_check_bad.log
	@grep -q '^VIEWS FAIL lef: pin tri_valid is at' $(LOGS)/views_check_bad.log
	@grep -q '^VIEWS FAIL lib ff: netlist port wi_valid is missing' $(LOGS)/views_check_bad.log
	@echo "views_check failed on the bad case, as it must"

# SCAN SHIFT SIMULATION
# Every chain of the final netlist is flushed in Icarus. The committed bad case takes one flop out of chain 3, and the
# simulation must fail on it.
.PHONY: scan-sim scan-sim-bad

scan-sim: finish
	tests/scan/run.sh netlist $(BUILD)/9_final.v $(BUILD)/7_scan_chains.txt

scan-sim-bad: finish
	tests/scan/run.sh bad $(BUILD)/9_final.v $(BUILD)/7_scan_chains.txt

# FLOW CHECKS
# CI runs the flow through global placement and holds the result to the constraints, the macros, the supply and
# the floorplan and scan targets.
PLACED_ODB ?= $(BUILD)/5_1_global_place.odb
FLOORPLAN_CASE := tests/cases/floorplan/queue_ram_on_west_edge.tcl

.PHONY: ci-flow flow-checks check-floorplan check-floorplan-bad signoff-early

ci-flow: global_place
	$(MAKE) --no-print-directory flow-checks check-floorplan check-floorplan-bad

flow-checks:
	@mkdir -p $(LOGS)
	CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(SDC_FUNC) $(OPENROAD_RUN) flow/ci_checks.tcl > $(LOGS)/checks_func.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(LOGS)/checks_func.log; exit 1; }
	@grep -E '^(PASS|INFO func)' $(LOGS)/checks_func.log
	CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(SDC_SHIFT) $(OPENROAD_RUN) flow/ci_checks.tcl > $(LOGS)/checks_shift.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(LOGS)/checks_shift.log; exit 1; }
	@grep -E '^(PASS|INFO shift)' $(LOGS)/checks_shift.log

check-floorplan:
	@mkdir -p $(LOGS)
	CHECK_PLACED=$(PLACED_ODB) $(OPENROAD_RUN) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log

# The committed bad case moves the queue SRAM onto the west edge and turns its pins west. The check must fail on it.
check-floorplan-bad:
	@mkdir -p $(LOGS)
	@if CHECK_PLACED=$(PLACED_ODB) CHECK_EDIT=$(FLOORPLAN_CASE) $(OPENROAD_RUN) flow/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed the bad case $(FLOORPLAN_CASE)"; exit 1; \
	fi
	@grep -E '^FAIL' $(LOGS)/check_floorplan_bad.log
	@grep -q '^FAIL .*u_queue_ram' $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan failed on the bad case, as it must"

signoff-early: place
	$(SIGNOFF) run signoff/mfe.toml --early $(BUILD)/5_place.odb --out build/signoff_early

# REFERENCE MODEL AND CASES
# tests/cases/ holds generated files: `make cases` rewrites them from the model, and `make cases-check` fails when
# the committed ones differ from what the model gives.
CASE_NAMES := workload grid_patch unaligned errors dup_index slot_reuse mixed cull_edges early_beat cone_negative_zero

.PHONY: model model-bad cases cases-check

# The Murphi models run outside CI: every configuration of model/murphi/runs.txt must give its stated outcome.
model:
	sh model/murphi/run.sh build/model

# The deliberate bad runs file expects a pass where the model must find a deadlock.
model-bad:
	@if sh model/murphi/run.sh build/model_bad tests/cases/model/bad_runs.txt; then \
		echo "the model runner passed a bad expectation"; exit 1; fi
	@echo "the model runner failed on the bad expectation, as it must"

cases:
	python3 -m model.cases

cases-check:
	rm -rf build/cases
	python3 -m model.cases build/cases
	for name in $(CASE_NAMES); do diff -r build/cases/$$name tests/cases/$$name || exit 1; done

# SIGN-OFF GROUPS ON THE SOURCES
.PHONY: bench mutants coverage

bench:
	$(SIGNOFF) run signoff/mfe.toml --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	$(SIGNOFF) run signoff/mfe.toml --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) run signoff/mfe.toml --only coverage --out build/signoff/coverage -j $(THREADS)

# OWN CHECKS
# Each check has a bad input that must make it fail.
NETLIST ?= $(BUILD)/1_synth.v
VT_ODB ?= $(BUILD)/5_place.odb

.PHONY: xcheck xcheck-netlist xcheck-bad latency latency-netlist latency-bad check-vt check-vt-bad

xcheck:
	tests/xcheck/run.sh rtl

xcheck-netlist:
	tests/xcheck/run.sh netlist $(NETLIST)

xcheck-bad:
	tests/xcheck/run.sh bad

latency:
	tests/latency/run.sh rtl

latency-netlist:
	tests/latency/run.sh netlist $(NETLIST)

latency-bad:
	tests/latency/run.sh bad

check-vt:
	VT_ODB=$(VT_ODB) $(OPENROAD_RUN) flow/check_vt.tcl

# The light database passes only if fill, decaps, taps and macros are left out; the heavy one must fail.
check-vt-bad:
	mkdir -p build/vt
	VT_CASE=light VT_CASE_ODB=build/vt/slvt_light.odb $(OPENROAD_RUN) tests/cases/vt/vt_case.tcl
	VT_CASE=heavy VT_CASE_ODB=build/vt/slvt_heavy.odb $(OPENROAD_RUN) tests/cases/vt/vt_case.tcl
	VT_ODB=build/vt/slvt_light.odb $(OPENROAD_RUN) flow/check_vt.tcl
	VT_ODB=build/vt/slvt_heavy.odb $(OPENROAD_RUN) flow/check_vt.tcl > build/vt/heavy.log 2>&1; \
	status=$$?; cat build/vt/heavy.log; \
	test $$status -ne 0 && grep -q "^FAIL check_vt: SLVT is" build/vt/heavy.log

# FULL SIGN-OFF
# Rebuilds every stage to GDS and the views, then runs the sign-off command and our own scripts on the final design
# side by side, our scripts with a log of their own. The command's figures go to runs/signoff.csv. Our scripts run
# whatever its verdict, and the target fails if either does.
# RELEASE=1 runs the release bars instead of recording (nothing may be open): the command compares a release's
# figures with runs/signoff.csv and will not write the record in the same run, so a release follows a recorded run
# whose runs/signoff.csv is committed.
.PHONY: signoff
signoff: views
	status=0; \
	( $(MAKE) --no-print-directory -k xcheck xcheck-netlist NETLIST=$(BUILD)/9_final.v latency \
		latency-netlist NETLIST=$(BUILD)/9_final.v check-vt VT_ODB=$(BUILD)/9_final.odb scan-sim scan-sim-bad \
		check-floorplan PLACED_ODB=$(BUILD)/9_final.odb > $(LOGS)/own_checks.log 2>&1 ) & own=$$!; \
	$(SIGNOFF) run signoff/mfe.toml --out build/signoff/mfe -j $(THREADS) $(if $(filter 1,$(RELEASE)),--release,--record) || status=1; \
	wait $$own || { status=1; echo "own checks FAILED, see $(LOGS)/own_checks.log"; }; \
	cat $(LOGS)/own_checks.log; \
	exit $$status

# CLEAN
.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
