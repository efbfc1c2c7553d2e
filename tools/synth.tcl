# Lampanga-IMD synthesis with gatesyn

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cells first and macros last
foreach library $::env(SYNTH_CELL_LIBS) {
  read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Bar the cells that are off the approved list
set dont_use [open $::env(SYNTH_DONT_USE)]
set_dont_use [split [string trim [read $dont_use]] "\n"]
close $dont_use

# Keep every register of the RTL, in its own polarity, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL with the SRAMs as black boxes
foreach macro $::env(SYNTH_MACROS) {
  read_rtl -blackbox $macro
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Time the logic 5% slower than the constraints do, so that the netlist leaves room for the layout's wires
set_timing_derate -late 1.10

# Keep the clock gates of the wrappers, including those whose enable is constant
set clock_gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
puts "synth: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Gate the clocks of registers with an enable, four bits or more a gate. The gates' test enables are tied low
# here and joined to the scan enable when the scan flops are swapped in.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# Build, keeping the inner stages and the gating hints for the equivalence check
synthesize -stages $out/stages
write_hints $out/hints
report_results
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 2000 -format end > $out/endpoints.txt
report_cell_usage
write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
