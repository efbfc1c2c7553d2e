# Clock tree check

# Read one setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "clock_check: $name is not set"
}

# Settings
set database [setting CLOCK_DB]
set sdc_file [setting CLOCK_SDC]
set parasitics [setting CLOCK_PARASITICS]
set corner [string tolower [setting CLOCK_CORNER]]
if {$corner ni {ss tt ff}} { error "clock_check: CLOCK_CORNER is $corner, not ss, tt or ff" }
set kit_dir [setting CLOCK_KIT_DIR]
set macro_libs [setting CLOCK_MACRO_LIBS]
set report_file [setting CLOCK_REPORT]
set limits [setting CLOCK_LIMITS {
    core_clk {insertion {ss 380} skew {ss 60} port_spread {ss 25 tt 25 ff 25}}
    fabric_clk {skew {ss 60} port_spread {ss 25 tt 25 ff 25}}
}]

# Remove an old report, so that a run that stops early leaves none behind
file mkdir [file dirname $report_file]
file delete -force $report_file

set lines {}
set failures 0

# Add one line to the report. A missing value always fails.
proc figure {clock name value {limit ""} {bound max}} {
    global corner lines failures
    if {$value eq ""} {
        set status FAIL
        set value -
    } elseif {$limit eq ""} {
        set status INFO
    } elseif {($bound eq "max" && $value <= $limit) || ($bound eq "min" && $value >= $limit)} {
        set status PASS
    } else {
        set status FAIL
    }
    if {$status eq "FAIL"} { incr failures }
    set shown [expr {$limit eq "" ? "-" : ($bound eq "max" ? "<=$limit" : ">=$limit")}]
    if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.1f $value] }
    set line [format "%-10s %-3s %-18s %10s %8s %s" $clock $corner $name $value $shown $status]
    lappend lines $line
    puts "clock_check: $line"
}

# Limit on one figure of a clock at this corner, empty where none is set
proc limit {clock name} {
    global limits corner
    if {[dict exists $limits $clock $name $corner]} { return [dict get $limits $clock $name $corner] }
    return ""
}

# Arrival of a clock's rising edge at a pin, as {early late}, whichever way the pin switches; empty where the
# clock does not reach it
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach line [split $text "\n"] {
        if {[scan $line "(%s ^) r %\[^:]:%s f %\[^:]:%s" name rise_early rise_late fall_early fall_late] != 5} continue
        if {$name ne $clock} continue
        if {[string is double -strict $rise_late]} { return [list $rise_early $rise_late] }
        if {[string is double -strict $fall_late]} { return [list $fall_early $fall_late] }
    }
    return {}
}

# Libraries of one corner
# Only the platform's release of each cell library is read, because the SIMPLE_RVT_FF set has a newer second file.
set corner_tag [string toupper $corner]
puts "clock_check: corner $corner, database $database"
foreach family {AO INVBUF OA SEQ SIMPLE} release {211120 220122 211120 220123 211120} {
    foreach flavour {LVT RVT SLVT} {
        set found [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_${release}.lib*]
        if {[llength $found] != 1} { error "clock_check: no single $family $flavour library for $corner_tag in $kit_dir" }
        read_liberty [lindex $found 0]
    }
}

# The SRAM views are typical only and serve every corner.
foreach library $macro_libs { read_liberty $library }

read_db $database
set block [[ord::get_db] getChip]
if {$block eq "NULL"} { error "clock_check: $database holds no design" }
set block [$block getBlock]

# Parasitics
# The placement estimate serves a database that is not yet routed. Its report says so, and the routing of the
# clock nets is then only counted, not judged.
switch -- $parasitics {
    extract {
        extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    }
    placement {
        source [setting CLOCK_LAYER_RC $kit_dir/setRC.tcl]
        estimate_parasitics -placement
    }
    default {
        if {![file readable $parasitics]} { error "clock_check: no SPEF at $parasitics" }
        read_spef $parasitics
    }
}
puts "clock_check: parasitics from $parasitics"

# Constraints, with the port delays counted from the tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Time the bare tree
# The constraints' early and late derates are removed, so that early and late arrivals are the tree's own delay
# at this corner. The late arrival is the one measured.
set_propagated_clock [all_clocks]
unset_timing_derate
set picoseconds [sta::time_sta_ui 1e-12]

# Collect the sinks
# Registers and every clock pin of an SRAM are sinks; clock gates are part of the tree.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_clock_gate]} continue
    dict set sinks [get_full_name $pin] register
}
foreach instance [concat [get_cells -quiet -filter is_memory *] [get_cells -quiet -filter is_macro *]] {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property [get_property $pin liberty_port] is_clock]} { dict set sinks [get_full_name $pin] sram }
    }
}
puts "clock_check: [dict size $sinks] sink pins in the design"

# Find the drivers that have no parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne ""} { dict set unannotated $name 1 }
}
puts "clock_check: [dict size $unannotated] drivers in the design have no parasitics"

# Find the port registers
# Ports without a delay (the clocks, the resets and the test controls) start no port path.
set clock_ports {}
foreach clock [all_clocks] { foreach source [$clock sources] { lappend clock_ports [get_full_name $source] } }
set inputs {}
set skipped {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports || [get_property $port clock_domains] eq ""} {
        lappend skipped [get_full_name $port]
    } else {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    set required [get_property $port required_max]
    if {[string is double -strict $required] && abs($required) < 1e12} {
        lappend outputs $port
    } else {
        lappend skipped [get_full_name $port]
    }
}
puts "clock_check: [llength $inputs] inputs and [llength $outputs] outputs have a port delay"
puts "clock_check: ports without one: [lsort -dictionary $skipped]"

# Take the sinks behind the inputs and ahead of the outputs
# A two-clock SRAM counts only with the clock pin of the port's own clock.
set port_sinks {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set instance [$pin instance]
    if {[get_property $instance is_clock_gate]} continue
    set domains [lmap clock [get_property $pin clock_domains] { get_name $clock }]
    foreach clock_pin [get_pins -of_objects $instance] {
        set name [get_full_name $clock_pin]
        if {![dict exists $sinks $name]} continue
        set matched [expr {[llength $domains] == 0}]
        foreach clock [get_property $clock_pin clocks] {
            if {[get_name $clock] in $domains} { set matched 1 }
        }
        if {$matched} { dict set port_sinks $name 1 }
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[dict exists $sinks [get_full_name $pin]]} { dict set port_sinks [get_full_name $pin] 1 }
}
puts "clock_check: [dict size $port_sinks] sink pins on port paths"

# Measure each clock
set reached {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set source [lindex [$clock sources] 0]

    # Count from the clock port, behind the driving cell that the constraints place in front of it
    set origin [lindex [rise_arrival $source $clock_name] 1]
    if {$origin eq ""} { set origin 0.0 }

    # Walk the tree
    set buffers 0
    set gates 0
    set other_loads 0
    set missing_parasitics 0
    set unrouted 0
    set clock_sinks {}
    set kinds {register 0 sram 0}
    foreach pin [get_fanout -from $source] {
        set name [get_full_name $pin]
        if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
            if {[dict exists $unannotated $name]} { incr missing_parasitics }
            set net [get_nets -of_objects $pin]
            if {$net ne "" && [[$block findNet [get_full_name $net]] getWire] eq "NULL"} { incr unrouted }
            continue
        }
        set instance [$pin instance]
        if {[dict exists $sinks $name]} {
            lappend clock_sinks $name
            dict incr kinds [dict get $sinks $name]
            dict set reached $name 1
        } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
            incr buffers
        } elseif {[get_property $instance is_clock_gate]} {
            incr gates
        } else {
            incr other_loads
        }
    }
    puts "clock_check: $clock_name reaches [dict get $kinds register] register and [dict get $kinds sram] SRAM clock pins through $buffers buffers and inverters and $gates clock gates, with $other_loads other loads"

    # Take the arrivals
    set latencies {}
    set port_latencies {}
    set unmeasured 0
    set widest_gap 0.0
    foreach name $clock_sinks {
        set arrival [rise_arrival [get_pins $name] $clock_name]
        if {$arrival eq ""} {
            incr unmeasured
            continue
        }
        lassign $arrival early late
        set latency [expr {($late - $origin) / $picoseconds}]
        set widest_gap [expr {max($widest_gap, ($late - $early) / $picoseconds)}]
        lappend latencies $latency
        if {[dict exists $port_sinks $name]} { lappend port_latencies $latency }
    }
    puts "clock_check: $clock_name late arrivals exceed early ones by at most [format %.1f $widest_gap] ps"

    # Report the figures
    # Skew is the spread of the late arrivals over every sink of the clock, not that of launch and capture pairs.
    figure $clock_name sinks [llength $clock_sinks] 1 min
    figure $clock_name sram_sinks [dict get $kinds sram]
    figure $clock_name tree_cells $buffers 1 min
    figure $clock_name unannotated_nets $missing_parasitics 0
    figure $clock_name unrouted_nets $unrouted [expr {$parasitics eq "placement" ? "" : 0}]
    figure $clock_name unmeasured_sinks $unmeasured 0
    if {[llength $latencies]} {
        set insertion [tcl::mathfunc::max {*}$latencies]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
    } else {
        set insertion ""
        set skew ""
    }
    figure $clock_name insertion $insertion [limit $clock_name insertion]
    figure $clock_name skew $skew [limit $clock_name skew]
    figure $clock_name port_registers [llength $port_latencies] 1 min
    set spread ""
    if {[llength $port_latencies]} {
        set mean [expr {[tcl::mathop::+ {*}$port_latencies] / [llength $port_latencies]}]
        set spread [tcl::mathfunc::max {*}[lmap latency $port_latencies { expr {abs($latency - $mean)} }]]
        puts "clock_check: $clock_name port registers arrive at [format %.1f $mean] ps on average"
    }
    figure $clock_name port_spread $spread [limit $clock_name port_spread]
}

# Sinks that no clock reaches
set unclocked [expr {[dict size $sinks] - [dict size $reached]}]
figure all unclocked_sinks $unclocked 0

# A limit on a clock that the design lacks
foreach clock_name [dict keys $limits] {
    if {[llength [get_clocks -quiet $clock_name]] == 0} { figure $clock_name missing_clock "" 1 min }
}

# Write the report
set channel [open $report_file w]
puts $channel "# clock corner figure value limit status (ps; parasitics from $parasitics)"
puts $channel [join $lines "\n"]
close $channel
puts "clock_check: $failures figures failed, report in $report_file"
if {$failures} { exit 1 }
