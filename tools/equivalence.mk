# Equivalence of the netlists with the RTL

# Checker and budget
EQUIVALENCE_EXE ?= eqcheck
EQUIVALENCE_WALL ?= 1200

# Cap the checker at 4 threads whatever the flow takes, since each job also holds about 5 GB.
EQUIVALENCE_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))

# Folders and netlists
EQUIVALENCE_DIR = $(BUILD)/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_ODB = $(FLOW_RESULTS)/6_final.odb
EQUIVALENCE_ROUTED = $(EQUIVALENCE_DIR)/$(TOP)_final.v

# Clocks and libraries
EQUIVALENCE_CLOCKS := $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON) 2>/dev/null)
EQUIVALENCE_LIBS = $(SYNTH_CELL_LIBS) $(MACRO_LIBS)

# Scan is inserted after synthesis, so the layout is checked in functional mode without the scan outputs.
EQUIVALENCE_SCAN_CONSTANTS = scan_en: 0, scan_mode: 0
EQUIVALENCE_SCAN_OUTPUTS = scan_out

# Cells without function
EQUIVALENCE_PHYSICAL_CELLS = TAPCELL FILLER DECAP

# Turn the output buffer of rank_valid into an inverter for equivalence-bad
EQUIVALENCE_BAD_CHANGE = rank_valid BUF INV

.PHONY: equivalence equivalence-synth equivalence-bad

# Quote words as a list of the job
equivalence_comma := ,
equivalence_quoted = $(subst ' ','$(equivalence_comma) ',$(patsubst %,'%',$(1)))

# Write the RTL as the reference, one copy without the scan outputs
define equivalence_reference
	@mkdir -p $(@D)
	@echo "equivalence: writing the RTL of $(TOP) to $@"
	@$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix --blackbox ,$(MACROS)) --all-boxes \
		$(1) --findings $(@:.v=.findings) -o $@ $(RTL_FILES) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)
endef

$(EQUIVALENCE_INPUTS)/rtl.v: $(RTL_FILES) $(MACRO_LIBS) $(DESIGN_JSON) tools/equivalence.mk
	$(call equivalence_reference,)

$(EQUIVALENCE_INPUTS)/rtl_functional.v: $(RTL_FILES) $(MACRO_LIBS) $(DESIGN_JSON) tools/equivalence.mk
	$(call equivalence_reference,$(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS)))

# Copy the synthesized netlist below the checker's folder
$(EQUIVALENCE_INPUTS)/synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# Write the routed netlist from the router's database
$(EQUIVALENCE_ROUTED): $(EQUIVALENCE_ODB)
	@mkdir -p $(@D)
	@echo "equivalence: writing $@ from $<"
	@ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@) $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_verilog.tcl \
		> $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)

# Copy it without tap cells, fill cells and scan outputs
$(EQUIVALENCE_INPUTS)/routed.v: $(EQUIVALENCE_ROUTED) tools/equivalence_copy.py tools/equivalence.mk
	@mkdir -p $(@D)
	python3 tools/equivalence_copy.py $< $@ --top $(TOP) $(addprefix --drop ,$(EQUIVALENCE_PHYSICAL_CELLS)) \
		$(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS))

# Change one gate of that copy
$(EQUIVALENCE_INPUTS)/bad.v: $(EQUIVALENCE_INPUTS)/routed.v tools/equivalence_copy.py tools/equivalence.mk
	python3 tools/equivalence_copy.py $< $@ --top $(TOP) --change-driver $(EQUIVALENCE_BAD_CHANGE)

# Run one job and print its verdict and time
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the physical
# folder with the inputs one level below. Only exit 0 is a proof. A fault often ends as exit 2 (no answer) rather
# than 1, because with free registers the checker must show that no power-up state of the RTL explains the netlist.
# Where the reference holds x (undriven bits, reads past an end), the netlist may take any value there.
# Arguments: job name, reference, constants, what is checked, the exits that pass.
define equivalence_run
	@echo "$@: checking the $(4) against the RTL on $(EQUIVALENCE_THREADS) threads, for at most $(EQUIVALENCE_WALL) s"
	@if grep -qE "^(x|undriven|full_case|parallel_case) " $(EQUIVALENCE_INPUTS)/$(basename $(2)).findings; then \
		golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@GOLDEN@|inputs/$(2)|g" -e "s|@CANDIDATE@|inputs/$(1).v|" -e "s|@TOP@|$(TOP)|g" \
		-e "s|@LIBERTY@|$(call equivalence_quoted,$(realpath $(EQUIVALENCE_LIBS)))|" \
		-e "s|@CLOCKS@|$(call equivalence_quoted,$(EQUIVALENCE_CLOCKS))|" -e "s|@CONSTANTS@|$(3)|" \
		-e "s|@GOLDEN_X@|$$golden_x|" -e "s|@HINTS@|$(realpath $(SYNTH_DIR)/hints)|" -e "s|@WALL@|$(EQUIVALENCE_WALL)|" \
		-e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@NAME@|$(1)|g" tools/equivalence.yaml.in > $(EQUIVALENCE_DIR)/$(1).yaml
	@cd -P $(EQUIVALENCE_DIR) && rm -f $(1).log $(1).json $(1).exit && start=$$(date +%s) && \
	{ $(EQUIVALENCE_EXE) --config $(1).yaml; echo $$? > $(1).exit; } 2>&1 | tee $(1).out | grep --line-buffered "^eqcheck:"; \
	status=$$(cat $(1).exit); \
	seconds=$$(( $$(date +%s) - start )); \
	case $$status in \
		0) verdict="equal to the RTL" ;; \
		1) verdict="NOT equal to the RTL" ;; \
		2) verdict="NOT proved, no answer within the budget" ;; \
		*) verdict="NOT checked, the job was refused or the checker could not run" ;; \
	esac; \
	if [ "$$status" != 0 ]; then grep -E "Verdict|differ|refus|rror" $(1).out | tail -12; fi; \
	case " $(5) " in *" $$status "*) passed=yes ;; *) passed=no ;; esac; \
	if [ $$passed = yes ] && [ "$$status" != 0 ]; then verdict="$$verdict, as it must be"; fi; \
	unchecked="glitches and clock crossings unchecked (control_rule off)"; \
	if grep -q "^golden_x: dont_care" $(1).yaml; then unchecked="$$unchecked and x of the RTL taken as don't care"; fi; \
	echo "$@: the $(4) is $$verdict (exit $$status, $$seconds s), with $$unchecked"; \
	test $$passed = yes
endef

# Prove the synthesized netlist, scan ports included
equivalence-synth: $(EQUIVALENCE_INPUTS)/rtl.v $(EQUIVALENCE_INPUTS)/synth.v
	$(call equivalence_run,synth,rtl.v,,synthesized netlist,0)

# Prove the routed netlist, scan flops, chains, clock tree and repairs included
equivalence: $(EQUIVALENCE_INPUTS)/rtl_functional.v $(EQUIVALENCE_INPUTS)/routed.v $(SYNTH_NETLIST)
	$(call equivalence_run,routed,rtl_functional.v,$(EQUIVALENCE_SCAN_CONSTANTS),routed netlist in functional mode,0)

# The routed netlist with one gate changed must fail, by a difference or by no answer
equivalence-bad: $(EQUIVALENCE_INPUTS)/rtl_functional.v $(EQUIVALENCE_INPUTS)/bad.v $(SYNTH_NETLIST)
	$(call equivalence_run,bad,rtl_functional.v,$(EQUIVALENCE_SCAN_CONSTANTS),routed netlist with one changed gate,1 2)
