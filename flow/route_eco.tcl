# Setup ECO on the routed layout

# Time the routed wires by the extraction rules, as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
puts "route eco: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Keep the routed database as it was, to restart from
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# Swap the logic cells of every path under the margin to SLVT. Every flavour of a cell has the same outline and
# pins, so the routes stand. Registers, clock gates and the clock tree keep their flavour, since the cell list bars
# sequential SLVT and the tree is balanced as built.
set margin 5.0
set swapped 0
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set round_swaps 0
  foreach path $paths {
    foreach point [$path points] {
      set inst [[$point pin] instance]
      if {$inst == "NULL"} {
        continue
      }
      set master [$inst cell]
      set name [get_name $master]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
        continue
      }
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|SDFH|ASYNC)} $base] || [string match "clk*" [get_name $inst]]} {
        continue
      }
      set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $target] == 0} {
        continue
      }
      replace_cell [get_name $inst] [lindex $target 0]
      incr round_swaps
    }
  }
  incr swapped $round_swaps
  puts "route eco: round $round, [llength $paths] paths under $margin ps, $round_swaps cells to SLVT"
  if {$round_swaps == 0} {
    break
  }
}

# Stop if the swaps left setup or cost hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "route eco: after $swapped swaps, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
  error "route eco: setup or hold still missed after the threshold swaps"
}
