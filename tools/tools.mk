# Lampanga-IMD tool invocations

# Synthesis
SYNTH_EXE ?= gatesyn

# Place and route takes the flow's OpenROAD scripts
PNR_EXE ?= /usr/local/bin/laypnr

SYNTH_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*)))
SYNTH_LEFS = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha $(DONT_USE)
	@test -n "$(TOP)" || (echo "synth: $(DESIGN_JSON) is missing or names no top"; exit 1)
	@echo "synth: $(TOP) from $(DESIGN_JSON) into $(SYNTH_DIR)"
	@mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_MACROS="$(MACROS)" \
	SYNTH_TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE=$(DONT_USE) SYNTH_SDC=$(FLOW_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	$(TIME) $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040" $(SYNTH_DIR)/synth.log
	@echo "synth: $$(tail -1 $(SYNTH_DIR)/synth.log)"

# The flow's make, run by the router, with its own options for placement repair and the clock tree
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE) PRE_RESIZE_TCL=$(CURDIR)/tools/place_options.tcl PRE_CTS_TCL=$(CURDIR)/tools/cts_options.tcl
FLOW_HOOKS += tools/place_options.tcl
STAMP_cts += tools/cts_options.tcl

# Read a placed layout back as DEF, since the viewer can't read the router's database
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) 3_place.odb.def
	cp $(FLOW_RESULTS)/3_place.odb.def $@
