# Hand-off views

VIEWS_OUT ?= $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_NETLIST = $(FLOW_RESULTS)/6_final.v
VIEWS_SDC_FILES = $(wildcard constraints/*.sdc)

# Parasitics of each corner
# The kit's extraction rules hold a single model, so the flow's one extraction stands for every corner. A rules file
# with a model for each corner only needs these three set apart.
VIEWS_SPEF = $(FLOW_RESULTS)/6_final.spef
VIEWS_SPEF_ss = $(VIEWS_SPEF)
VIEWS_SPEF_tt = $(VIEWS_SPEF)
VIEWS_SPEF_ff = $(VIEWS_SPEF)
VIEWS_SPEF_ALL = $(sort $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_$(corner))))

# The layout leaves the netlist, the parasitics and the chain file beside its final database
$(VIEWS_NETLIST) $(VIEWS_SPEF) $(FLOW_RESULTS)/scan_chains.txt: $(VIEWS_ODB) ;

# Files of the hand-off
VIEWS_LEF = $(VIEWS_OUT)/$(TOP).lef
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).lib)
VIEWS_PARASITICS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).spef)
VIEWS_MODE_CORNERS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_CONSTRAINTS = $(foreach name,$(VIEWS_MODE_CORNERS),$(VIEWS_OUT)/constraints/$(name).sdc)
VIEWS_LAYOUT = $(VIEWS_OUT)/$(TOP).gds $(VIEWS_OUT)/$(TOP).def $(VIEWS_OUT)/$(TOP).odb $(VIEWS_OUT)/$(TOP).v \
	$(VIEWS_OUT)/$(TOP)_scan_chains.txt
VIEWS_CELLS = $(addprefix $(VIEWS_OUT)/cells/,approved.txt dont_use.txt cells.tsv approved_cells.rst)
VIEWS_FILES = $(VIEWS_LAYOUT) $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_PARASITICS) $(VIEWS_CONSTRAINTS) $(VIEWS_CELLS)

# Cell libraries of one corner, by the platform's names and releases
VIEWS_TAG_ss = SS
VIEWS_TAG_tt = TT
VIEWS_TAG_ff = FF
views_cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

# Ports without a full set of arcs in functional mode
# The scan controls are held at 0 by the constraints, the resets have no hold check by the constraints, and the
# others are tied or unread in the netlist. The check confirms the last two against the final DEF.
VIEWS_HELD = scan_en scan_mode
VIEWS_NO_HOLD = core_rst_n fabric_rst_n
VIEWS_TIED = rank_data[21:24] rank_data[53:56] rank_data[85:88]
VIEWS_UNREAD = s_axis_tlast recon_info[25:26] recon_data[0:29] recon_data[40:69] recon_data[80:109]

# Pin taken out of the LEF for check-views-bad
VIEWS_BAD_PIN = rank_valid

# Layout run named in the approved-cell report, such as final-5
VIEWS_RUN ?=

.PHONY: views check-views check-views-bad cells-report

views: $(VIEWS_FILES)
	@echo "views: hand-off in $(VIEWS_OUT)"
	@ls -l $(VIEWS_OUT) $(VIEWS_OUT)/constraints $(VIEWS_OUT)/cells | sed 's/^/views: /'

# Copy the constraints without set_driving_cell
# write_timing_model has counted the input driving cell into every arc (about 25 ps), so the timing models are written
# from a copy without it. The copies keep their names, because func.sdc and shift.sdc source lampanga_imd.sdc beside them.
$(VIEWS_WORK)/sdc/func.sdc: $(VIEWS_SDC_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $(VIEWS_SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@if grep -n set_driving_cell $(@D)/*.sdc; then echo "views: set_driving_cell left in the copies"; rm -f $@; exit 1; fi
	@echo "views: constraints without set_driving_cell in $(@D)"

# Abstract
$(VIEWS_LEF): $(VIEWS_ODB) flow/views.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	@echo "views: writing $@"
	@VIEWS_DB=$(abspath $(VIEWS_ODB)) VIEWS_LEF=$(abspath $@) VIEWS_LIBERTY= \
		$(TIME) $(PNR_EXE) -threads $(THREADS) -exit flow/views.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
		|| (rm -f $@; tail -20 $(VIEWS_WORK)/lef.log; exit 1)
	@echo "views: $(notdir $@) in $$(tail -1 $(VIEWS_WORK)/lef.log)"

# Timing model of one corner
# Each corner has a session of its own with only its own libraries loaded, because with several corners the fast
# view took the slow corner's clock-to-output. The SRAM views are typical only and serve every corner.
$(VIEWS_OUT)/$(TOP)_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF_ALL) $(VIEWS_WORK)/sdc/func.sdc flow/views.tcl $(MACRO_LIBS)
	@test -n "$(VIEWS_TAG_$*)" || (echo "views: no corner $*, only $(VIEWS_CORNERS)"; exit 1)
	@mkdir -p $(@D)
	@echo "views: writing $@"
	@VIEWS_DB=$(abspath $(VIEWS_ODB)) VIEWS_CORNER=$* VIEWS_LIBS="$(call views_cell_libs,$(VIEWS_TAG_$*)) $(MACRO_LIBS)" \
		VIEWS_PARASITICS=$(abspath $(VIEWS_SPEF_$*)) VIEWS_SDC=$(abspath $(VIEWS_WORK)/sdc/func.sdc) \
		VIEWS_LIBERTY=$(abspath $@) VIEWS_LEF= \
		$(TIME) $(PNR_EXE) -threads $(THREADS) -exit flow/views.tcl > $(VIEWS_WORK)/$*.log 2>&1 \
		|| (rm -f $@; tail -20 $(VIEWS_WORK)/$*.log; exit 1)
	@grep -E "unannotated drivers|^\[WARNING|^\[ERROR" $(VIEWS_WORK)/$*.log | sed 's/^/views: $*: /'
	@echo "views: $(notdir $@) in $$(tail -1 $(VIEWS_WORK)/$*.log)"

# Stand-alone constraints of one mode and corner
# The session reads the project's constraints of the mode on the routed layout and writes them with every port delay
# as a number. It also records the port times that the check must find again with the written file.
$(VIEWS_OUT)/constraints/%.sdc: $(VIEWS_ODB) $(VIEWS_SPEF_ALL) $(VIEWS_SDC_FILES) flow/views_sdc.tcl $(MACRO_LIBS)
	@test -n "$(VIEWS_TAG_$(call views_corner,$*))" -a -f "constraints/$(call views_mode,$*).sdc" \
		|| (echo "views: $* is no MODE_CORNER of $(VIEWS_MODES) and $(VIEWS_CORNERS)"; exit 1)
	@mkdir -p $(@D) $(VIEWS_WORK)/sdc_times
	@echo "views: writing $@"
	@VIEWS_DB=$(abspath $(VIEWS_ODB)) VIEWS_CORNER=$(call views_corner,$*) VIEWS_MODE=$(call views_mode,$*) \
		VIEWS_LIBS="$(call views_cell_libs,$(VIEWS_TAG_$(call views_corner,$*))) $(MACRO_LIBS)" \
		VIEWS_PARASITICS=$(abspath $(VIEWS_SPEF_$(call views_corner,$*))) \
		VIEWS_SDC=$(abspath constraints/$(call views_mode,$*).sdc) VIEWS_RESOLVED=$(abspath $@) \
		VIEWS_PORT_TIMES=$(abspath $(VIEWS_WORK)/sdc_times/$*.tsv) \
		$(TIME) $(PNR_EXE) -threads $(THREADS) -exit flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| (rm -f $@; tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)
	@grep -E "^views: [0-9]+ port delays|^views: pessimism|^\[WARNING|^\[ERROR" $(VIEWS_WORK)/sdc_$*.log | sed 's/^views: //; s/^/views: $*: /'
	@echo "views: $(notdir $@) in $$(tail -1 $(VIEWS_WORK)/sdc_$*.log)"

# Copies of the layout, netlist, scan chains and parasitics
$(VIEWS_OUT)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(TOP).def: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(TOP).odb: $(VIEWS_ODB)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(TOP).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(TOP)_scan_chains.txt: $(FLOW_RESULTS)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(TOP)_%.spef: $(VIEWS_SPEF_ALL)
	@test -n "$(VIEWS_SPEF_$*)" || (echo "views: no parasitics for corner $*"; exit 1)
	@mkdir -p $(@D)
	cp $(VIEWS_SPEF_$*) $@

# Approved cells and their report
# The report checks every netlist and layout of the flow against the list. It is kept for reading when it fails.
$(VIEWS_OUT)/cells/approved_cells.rst: $(APPROVED) scripts/cell_list.py $(SYNTH_NETLIST) $(PLACED_DEF) $(VIEWS_ODB) $(FINAL_DEF)
	@mkdir -p $(@D)
	@python3 scripts/cell_list.py report --table $(CELLS_DIR)/cells.tsv --run "$(VIEWS_RUN)" --out $@ \
		$(SYNTH_NETLIST) $(PLACED_DEF) $(VIEWS_NETLIST) $(FINAL_DEF) || (mv $@ $@.failed; exit 1)

$(CELLS_DIR)/cells.tsv: $(APPROVED) ;

$(VIEWS_OUT)/cells/%: $(CELLS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Keep the report with the sources
cells-report: $(VIEWS_OUT)/cells/approved_cells.rst
	cp $< runs/approved_cells.rst

# Port times under each stand-alone file
# The session reads only the hand-off's own database, parasitics and constraints, so a file that still needed the
# project's procedures would stop it.
VIEWS_CHECK_TIMES = $(foreach name,$(VIEWS_MODE_CORNERS),$(VIEWS_WORK)/check/$(name).tsv)

$(VIEWS_WORK)/check/%.tsv: $(VIEWS_OUT)/constraints/%.sdc $(VIEWS_OUT)/$(TOP).odb $(VIEWS_PARASITICS) flow/views_sdc.tcl
	@mkdir -p $(@D)
	@echo "views: timing the ports under $<"
	@VIEWS_DB=$(abspath $(VIEWS_OUT)/$(TOP).odb) VIEWS_CORNER=$(call views_corner,$*) VIEWS_MODE=$(call views_mode,$*) \
		VIEWS_LIBS="$(call views_cell_libs,$(VIEWS_TAG_$(call views_corner,$*))) $(MACRO_LIBS)" \
		VIEWS_PARASITICS=$(abspath $(VIEWS_OUT)/$(TOP)_$(call views_corner,$*).spef) \
		VIEWS_SDC=$(abspath $<) VIEWS_RESOLVED= VIEWS_PORT_TIMES=$(abspath $@) \
		$(PNR_EXE) -threads $(THREADS) -exit flow/views_sdc.tcl > $(@:.tsv=.log) 2>&1 \
		|| (rm -f $@; tail -20 $(@:.tsv=.log); exit 1)

# Check the views against the final layout
views_quoted = $(foreach word,$(1),'$(word)')
views_check = python3 scripts/check_views.py --top $(TOP) --def $(FINAL_DEF) --lef $(1) \
	$(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_OUT)/$(TOP)_$(corner).lib) \
	$(foreach corner,$(VIEWS_CORNERS),--spef $(corner)=$(VIEWS_OUT)/$(TOP)_$(corner).spef) \
	--netlist $(VIEWS_OUT)/$(TOP).v --gds $(VIEWS_OUT)/$(TOP).gds \
	$(foreach name,$(VIEWS_MODE_CORNERS),--sdc $(name)=$(VIEWS_OUT)/constraints/$(name).sdc) \
	$(foreach name,$(VIEWS_MODE_CORNERS),--times $(name)=$(VIEWS_WORK)/sdc_times/$(name).tsv,$(VIEWS_WORK)/check/$(name).tsv) \
	--held $(call views_quoted,$(VIEWS_HELD)) --no-hold $(call views_quoted,$(VIEWS_NO_HOLD)) \
	--tied $(call views_quoted,$(VIEWS_TIED)) --unread $(call views_quoted,$(VIEWS_UNREAD)) --present $(VIEWS_FILES)

check-views: $(VIEWS_FILES) $(VIEWS_CHECK_TIMES) $(FINAL_DEF)
	$(call views_check,$(VIEWS_LEF))

# A LEF without one pin must fail the check, on that pin
check-views-bad: $(VIEWS_FILES) $(VIEWS_CHECK_TIMES) $(FINAL_DEF)
	@mkdir -p $(VIEWS_WORK)/bad
	@awk '$$1 == "PIN" && $$2 == "$(VIEWS_BAD_PIN)" { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == "$(VIEWS_BAD_PIN)" { skip = 0 }' \
		$(VIEWS_LEF) > $(VIEWS_WORK)/bad/$(TOP).lef
	@if $(call views_check,$(VIEWS_WORK)/bad/$(TOP).lef) > $(VIEWS_WORK)/bad/check.log 2>&1; then \
		cat $(VIEWS_WORK)/bad/check.log; echo "check-views-bad: the LEF without $(VIEWS_BAD_PIN) passed"; exit 1; \
	elif ! grep -q "port $(VIEWS_BAD_PIN) of the layout is no PIN" $(VIEWS_WORK)/bad/check.log; then \
		cat $(VIEWS_WORK)/bad/check.log; echo "check-views-bad: the check failed, but not on $(VIEWS_BAD_PIN)"; exit 1; \
	else \
		grep FAIL $(VIEWS_WORK)/bad/check.log; echo "check-views-bad: the LEF without $(VIEWS_BAD_PIN) failed, as it must"; \
	fi
