# Lampanga-IMD build

DESIGN_JSON ?= design.json
BUILD ?= build
VIEWS ?= views
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
KIT_DIR = $(FLOW_HOME)/platforms/asap7
TIME = /usr/bin/time -f "%e s, %M kB"

TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

MACROS = fakeram7_256x32 fakeram7_128x64 sram2clk_128x64
MACRO_LEFS = $(KIT_DIR)/lef/fakeram7_256x32.lef $(KIT_DIR)/lef/fakeram7_128x64.lef $(abspath $(VIEWS))/sram2clk_128x64.lef
MACRO_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib $(abspath $(VIEWS))/sram2clk_128x64.lib

CELLS_DIR = $(BUILD)/cells
APPROVED = $(CELLS_DIR)/approved.txt
DONT_USE = $(CELLS_DIR)/dont_use.txt
FLOW_SDC = constraints/lampanga_imd.sdc
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_DIR = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/base
PLACED_DEF = $(FLOW_DIR)/$(TOP)_place.def
PICTURE = $(FLOW_DIR)/$(TOP)_place.png
FINAL_DEF = $(FLOW_DIR)/final/$(TOP).def
FINAL_GDS = $(FLOW_DIR)/final/$(TOP).gds
FLOW_HOOKS = $(addprefix flow/,floorplan.tcl pins.tcl macros.tcl taps.tcl power.tcl power_after.tcl layer_rc.tcl scan_swap.tcl scan_stitch.tcl \
	place_repair.tcl slvt_share.tcl route_eco.tcl)
PICTURE_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

.PHONY: all cells synth floorplan place cts route final picture-final check-routed-slack check-routed-slack-bad check-floorplan check-cells check-cells-bad check-placed-slack early picture bench ci
all: place

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage is redone after an edit and
# not after a checkout or a touch that leaves the files as they were.
STAMPS = $(BUILD)/stamps
STAMP_synth = $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(MACRO_LIBS) scripts/cell_list.py
STAMP_floorplan = $(FLOW_SDC) $(FLOW_HOOKS) flow/config.mk
STAMP_cts = flow/cts_repair.tcl

.PHONY: stamp-force
$(STAMPS)/%.sha: stamp-force
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

include tools/tools.mk

# The flow reads the netlist and the constraints as they stand, so it never synthesizes again.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(THREADS) $(FLOW_TOOLS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) PROJECT_SDC=$(abspath $(FLOW_SDC)) \
	MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$$(tr '\n' ' ' < $(abspath $(DONT_USE)))" \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# Approved cells
cells: $(APPROVED)

$(APPROVED) $(DONT_USE): scripts/cell_list.py
	python3 scripts/cell_list.py derive --out $(CELLS_DIR)

check-cells: $(APPROVED) $(SYNTH_NETLIST) $(PLACED_DEF)
	python3 scripts/cell_list.py check --table $(CELLS_DIR)/cells.tsv $(SYNTH_NETLIST) $(PLACED_DEF)

# The bad netlist must fail the check.
check-cells-bad: $(APPROVED)
	@if python3 scripts/cell_list.py check --table $(CELLS_DIR)/cells.tsv tests/cases/cell_list_bad/bad.v; then \
		echo "check-cells-bad: the bad netlist passed"; exit 1; \
	else \
		echo "check-cells-bad: the bad netlist failed, as it must"; \
	fi

# Synthesis
synth: $(SYNTH_NETLIST)

# Floorplan, macros, taps and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(DONT_USE) $(STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) floorplan

# Global and detailed placement
place: $(PLACED_DEF)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) place
	$(FLOW_MAKE) elapsed

# Clock tree, with timing repaired after it
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(FLOW_MAKE) cts
	$(FLOW_MAKE) elapsed

# Global and detailed routing
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) route
	$(FLOW_MAKE) elapsed

# Fill, final reports and the GDS, and the layout as DEF for sign-off
final: $(FINAL_DEF) $(FINAL_GDS)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) finish
	$(FLOW_MAKE) elapsed

$(FINAL_DEF): $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	$(FLOW_MAKE) 6_final.odb.def
	cp $(FLOW_RESULTS)/6_final.odb.def $@

$(FINAL_GDS): $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	$(FLOW_MAKE) gds
	cp $(FLOW_RESULTS)/6_final.gds $@

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --scan --pending signoff/pending --def $(PLACED_DEF) --config flow/config.mk \
		--lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(MACRO_LEFS) $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Layout picture
picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)
	@echo "picture: $@"

# Picture of the final layout
FINAL_PICTURE = $(FLOW_DIR)/$(TOP)_final.png
picture-final: $(FINAL_PICTURE)

$(FINAL_PICTURE): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=900 PICTURE_LEFS="$(PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_final.log; exit 1)
	@echo "picture: $@"

# Testbench
bench:
	bash scripts/bench.sh

# Throughput of the workload at two to six lanes, two threads a build
.PHONY: bench-lanes
bench-lanes:
	bash scripts/bench_lanes.sh --jobs $$(( ($(THREADS) + 1) / 2 ))

# Placed setup slack by clock, against the open items
check-placed-slack: $(PLACED_DEF)
	python3 scripts/check_slack.py --report $(FLOW_DIR)/reports/asap7/$(TOP)/base/3_detailed_place.rpt --pending signoff/pending

# Routed setup and hold by clock, and router violations, against the open items
ROUTE_REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/base
check-routed-slack: $(FINAL_DEF)
	python3 scripts/check_slack.py --stage routed --report $(ROUTE_REPORTS)/6_finish.rpt --drc $(ROUTE_REPORTS)/5_route_drc.rpt \
		--pending signoff/pending

# A violation report with one short must fail the check
check-routed-slack-bad: $(FINAL_DEF)
	@if python3 scripts/check_slack.py --stage routed --report $(ROUTE_REPORTS)/6_finish.rpt \
			--drc tests/cases/route_bad/route_drc.rpt --pending signoff/pending; then \
		echo "check-routed-slack-bad: the bad report passed"; exit 1; \
	else \
		echo "check-routed-slack-bad: the bad report failed, as it must"; \
	fi

# Constraints and taps of the placed layout, in both modes
early: $(PLACED_DEF)
	signoff run signoff/lampanga_imd.toml --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# The final netlist, as the router wrote it
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS = $(FLOW_RESULTS)/scan_chains.txt
FLOORPLAN_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(MACRO_LEFS) $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: scan-shift xcheck-final check-cells-final check-floorplan-final check-own signoff

# Flush a pattern through every chain of the final netlist
scan-shift: $(FINAL_DEF)
	python3 scripts/scan_shift_sim.py $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --out $(BUILD)/scan/final --jobs $(THREADS)

# No control output unknown after each reset, on the RTL and the final netlist
xcheck-final: $(FINAL_DEF)
	bash scripts/reset_xcheck.sh --rtl --netlist $(FINAL_NETLIST)

# Approved cells and SLVT share of every netlist and layout
check-cells-final: $(APPROVED) $(PLACED_DEF) $(FINAL_DEF)
	python3 scripts/cell_list.py check --table $(CELLS_DIR)/cells.tsv $(SYNTH_NETLIST) $(PLACED_DEF) $(FINAL_NETLIST) $(FINAL_DEF)

# Outline, utilisation, pins, macros, chains and layers of the final layout
check-floorplan-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --scan --pending signoff/pending --def $(FINAL_DEF) --config flow/config.mk --lef $(FLOORPLAN_LEFS)

# Clock tree of the routed layout with its extracted parasitics, one corner a session
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
CLOCK_DIR = $(BUILD)/clock
clock_run = CLOCK_DB=$(1) CLOCK_PARASITICS=$(2) CLOCK_CORNER=$(3) CLOCK_SDC=constraints/func.sdc CLOCK_KIT_DIR=$(KIT_DIR) \
	CLOCK_MACRO_LIBS="$(MACRO_LIBS)" CLOCK_LAYER_RC=flow/layer_rc.tcl PLATFORM_DIR=$(KIT_DIR) CLOCK_REPORT=$(CLOCK_DIR)/$(4).rpt \
	$(PNR_EXE) -exit scripts/clock_check.tcl > $(CLOCK_DIR)/$(4).log 2>&1

.PHONY: clock-check clock-check-bad
clock-check: $(FINAL_DEF)
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for corner in ss tt ff; do \
		$(call clock_run,$(FINAL_ODB),$(FINAL_SPEF),$$corner,clock_$$corner) || failed=1; \
		cat $(CLOCK_DIR)/clock_$$corner.rpt 2>/dev/null || echo "clock check: no report at $$corner"; \
	done; \
	exit $$failed

# The placed layout has no clock tree, so the check must fail there
clock-check-bad: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(CLOCK_DIR)
	@if $(call clock_run,$(FLOW_RESULTS)/3_place.odb,placement,ss,clock_bad); then \
		echo "clock-check-bad: the placed layout passed"; exit 1; \
	else \
		grep FAIL $(CLOCK_DIR)/clock_bad.log | head -n 5; echo "clock-check-bad: the placed layout failed, as it must"; \
	fi

# The project's own checks of the final layout, each run even if an earlier one fails
check-own:
	@failed=""; \
	for target in scan-shift xcheck-final clock-check check-cells-final check-floorplan-final bench-lanes; do \
		echo "own checks: $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAILED:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Power feed points of the sign-off configuration, from the final layout's M9 straps
.PHONY: power-sources
power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) --config signoff/lampanga_imd.toml

# Whole sign-off of the final layout, then the project's own checks
SIGNOFF_JOBS ?= 8
signoff: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/lampanga_imd.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/full; \
	status=$$?; \
	$(MAKE) --no-print-directory check-own; \
	own=$$?; \
	test $$status -eq 0 -a $$own -eq 0

# Continuous integration
ci:
	bash scripts/ci.sh
include tools/equivalence.mk
include tools/views.mk
