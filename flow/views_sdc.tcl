# Stand-alone constraints

# Read one setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "views: $name is not set"
}

# Clock arrival at a register pin, early and late, for the rising edge
proc pin_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "views: no arrival of $clock at $pin"
    }
    return [list $early $late]
}

# Arrival at an input or required time at an output, early and late, by clock
proc port_times {port kind} {
    set command [expr {$kind eq "input" ? "report_arrival" : "report_required"}]
    with_output_to_variable text [list $command -digits 6 $port]
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        lappend found [list $clock $early $late]
    }
    return $found
}

# Load one corner
puts "views: corner [setting VIEWS_CORNER], mode [setting VIEWS_MODE]"
foreach library [setting VIEWS_LIBS] {
    if {![file readable $library]} { error "views: no Liberty at $library" }
    read_liberty $library
}
read_db [setting VIEWS_DB]
read_spef [setting VIEWS_PARASITICS]

# Read the constraints
# The project's constraints place the port budgets on the built tree only when told that the tree exists.
set constraints [setting VIEWS_SDC]
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Resolve the port delays
# write_sdc keeps each reference pin, so the pin's clock arrival is put into the number. An input's late arrival
# goes with its -max delay and its early arrival with -min; an output takes the early arrival for -max and the late
# one for -min, as the timer does. Common path pessimism between the reference pin and the register is not kept.
set resolved [setting VIEWS_RESOLVED none]
if {$resolved ne "none"} {
    set written "$resolved.written"
    write_sdc -digits 6 $written
    set input [open $written]
    set lines [split [read $input] "\n"]
    close $input
    set arrivals {}
    set count 0
    set output [open $resolved w]
    puts $output "# Lampanga-IMD [setting VIEWS_MODE] mode at [string toupper [setting VIEWS_CORNER]]"
    puts $output "# Port delays count from the clock arrival of the routed layout's register nearest the mean."
    foreach line $lines {
        if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} continue
        if {![regexp {^(set_(input|output)_delay) (-?[\d.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> command kind delay before pin after]} {
            puts $output $line
            continue
        }
        if {![regexp {\[get_clocks \{([^\}]+)\}\]} $before -> clock]} { error "views: no clock in: $line" }
        if {![dict exists $arrivals $pin]} { dict set arrivals $pin [pin_arrival $pin $clock] }
        lassign [dict get $arrivals $pin] early late
        set side [expr {[string match "* -max*" " $before"] ? "max" : [string match "* -min*" " $before"] ? "min" : ""}]
        if {$side eq ""} { error "views: no -min or -max in: $line" }
        if {$kind eq "input"} {
            set shift [expr {$side eq "max" ? $late : $early}]
        } else {
            set shift [expr {$side eq "max" ? -$early : -$late}]
        }
        puts $output [format "%s %.6f %s %s" $command [expr {$delay + $shift}] $before $after]
        incr count
    }
    close $output
    file delete $written
    dict for {pin times} $arrivals { puts "views: reference $pin early [lindex $times 0] late [lindex $times 1]" }
    puts "views: $count port delays resolved in $resolved"
}

# Measure the port times
proc all_port_times {} {
    set found {}
    foreach kind {input output} {
        set list [expr {$kind eq "input" ? [all_inputs] : [all_outputs]}]
        foreach port [lsort [lmap port $list { get_full_name $port }]] {
            foreach entry [port_times [get_ports $port] $kind] {
                lappend found [concat [list $port $kind] $entry]
            }
        }
    }
    return $found
}

# Measure the credit of common path pessimism removal
# The resolved constraints can't carry it, so the largest credit that an output's required time loses is reported.
if {$resolved ne "none"} {
    set credited {}
    foreach entry [all_port_times] { dict set credited [lrange $entry 0 2] [lrange $entry 3 4] }
}

# Record the port times
# Pessimism removal is switched off, so that the times rest on the port delays alone and the resolved constraints
# must give the same figures.
set ::sta_crpr_enabled 0
set entries [all_port_times]
set times [open [setting VIEWS_PORT_TIMES] w]
puts $times "port\tkind\tclock\tearly\tlate"
foreach entry $entries { puts $times [join $entry "\t"] }
close $times
puts "views: [llength $entries] port times in [setting VIEWS_PORT_TIMES]"

if {$resolved ne "none"} {
    set credit 0.0
    set where none
    foreach entry $entries {
        set key [lrange $entry 0 2]
        if {![dict exists $credited $key]} continue
        foreach before [dict get $credited $key] after [lrange $entry 3 4] {
            if {abs($before - $after) > $credit} {
                set credit [expr {abs($before - $after)}]
                set where [lindex $entry 0]
            }
        }
    }
    puts [format "views: pessimism removal credit at the ports up to %.1f (%s), not kept in %s" $credit $where \
        [file tail $resolved]]
}
