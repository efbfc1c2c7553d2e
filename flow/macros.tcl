# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Round x to the site grid and y to a grid of eight rows
# Eight rows (2.16 um) are also 45 pitches of the M4 tracks. Every SRAM pin sits on M4 at a whole number of
# track pitches above the macro's origin, so a macro on this grid has its pins on tracks, and the router can
# reach them; the rows also end cleanly at the macros.
set macro_grid [expr {8 * $row_height}]
proc to_site {x} {
  global core_left site_width
  expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}
}
proc to_row {y} {
  global macro_grid
  expr {floor($y / $macro_grid + 1e-6) * $macro_grid}
}
proc grid_up {length} {
  global macro_grid
  expr {ceil($length / $macro_grid - 1e-6) * $macro_grid}
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Place a macro by its lower left corner with the same keep-out halo on every macro, and return its
# left, bottom, right and top as placed, since mirrored macros are moved onto the tracks
proc put_macro {inst x y orientation} {
  global dbu halo_x halo_y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  set box [$inst getBBox]
  set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  puts [format "macros: %-34s %-16s %-2s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    $orientation {*}[lrange $placed 0 1]]
  return $placed
}

# Keep the cells out of a routing channel
proc block_channel {left bottom right top} {
  global block dbu
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  puts [format "macros: channel %8.3f %8.3f to %8.3f %8.3f" $left $bottom $right $top]
}

# Find the SRAMs by master and instance name
set original {}
set above {}
set recon {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {orig_bank(\d)_half(\d)_slice(\d)} $name -> bank half slice]} {
    dict set original $bank "$half $slice" $inst
  } elseif {[regexp {(luma|chroma)_above(\d)} $name -> kind index]} {
    dict set above $index $kind $inst
  } elseif {[regexp {luma_frontier(\d)} $name -> index]} {
    dict set recon [list 0 $index] $inst
  } elseif {[regexp {chroma_frontier(\d)} $name -> index]} {
    dict set recon [list 1 $index] $inst
  } else {
    error "macros: $name ([[$inst getMaster] getName]) belongs to no group of the floorplan"
  }
}
puts "macros: [dict size $original] original banks, [dict size $above] above-line pairs, [dict size $recon] recon stores"

# Spacing
# Every macro keeps cells 2.16 um off its sides for pin access and 1.08 um off its top and bottom. A channel
# where the pins of two macros face each other is kept free of cells, and so are the rows in it. Where pins
# face logic, 4.32 um are left to the next macro.
set ingest_channel 20.0
set pin_channel 6.48
set pin_gap 4.32
set least_pair_channel 5.4
set halo_x 2.16
set halo_y 1.08

# Original ping-pong: one column a bank at the west, write pins west and read pins east
lassign [macro_size [lindex [dict values [dict get $original 0]] 0]] orig_width orig_height
set per_column [dict size [dict get $original 0]]
set orig_gap [expr {($core_height - $per_column * $orig_height) / ($per_column - 1)}]
if {$orig_gap < 0} {
  error [format "macros: %d original SRAMs of %.2f um do not fit in a core of %.2f um" \
    $per_column $orig_height $core_height]
}
set orig_step [expr {floor(($core_height - $orig_height - $macro_grid) / ($per_column - 1) / $macro_grid) * $macro_grid}]
if {$orig_step < $orig_height + 2 * $halo_y} {
  error [format "macros: original SRAMs %.2f um apart, less than their height and halos" $orig_step]
}
set x [to_site [expr {$core_left + $ingest_channel}]]
set previous_right {}

# Close the gaps between the SRAMs of a column with their halos, so that no rows and cells are left there. The
# gaps carry the ingest's write data to the second column and the first column's read pins, and the router
# overflowed and left spacing faults there while cells stood in them.
set halo_y [expr {max($halo_y, ($orig_step - $orig_height) / 2.0)}]
foreach bank [lsort [dict keys $original]] {
  set y [to_row [expr {$core_top - $orig_height}]]
  foreach key [lsort [dict keys [dict get $original $bank]]] {
    lassign [put_macro [dict get $original $bank $key] $x $y R0] left bottom right
    set y [expr {$y - $orig_step}]
  }
  if {$previous_right ne ""} {
    block_channel $previous_right $bottom $left $core_top
  }
  set previous_right $right
  set x [to_site [expr {$right + $pin_channel}]]
}
set halo_y 1.08
set west_end [expr {$previous_right + $pin_gap}]

# Recon stores: columns from the east edge inward, pins west, each stacked from the top
set columns {}
set column {}
set used 0.0
foreach key [lsort [dict keys $recon]] {
  set inst [dict get $recon $key]
  lassign [macro_size $inst] width height
  if {$used + $height + $macro_grid > $core_height} {
    lappend columns $column
    set column {}
    set used 0.0
  }
  lappend column $inst
  set used [expr {$used + [grid_up [expr {$height + $row_height}]]}]
}
lappend columns $column
set right $core_right
set previous_left {}
foreach column $columns {
  set column_width [tcl::mathfunc::max {*}[lmap inst $column { lindex [macro_size $inst] 0 }]]
  set x [to_site [expr {$right - $column_width}]]
  set y $core_top
  foreach inst $column {
    set height [lindex [macro_size $inst] 1]
    set y [to_row [expr {$y - $height}]]
    lassign [put_macro $inst $x $y R0] left bottom
    set y [expr {$y - $row_height}]
  }

  # The channel runs down as far as both columns do, and below that the outer pins face open logic
  if {$previous_left ne ""} {
    block_channel [expr {$left + $column_width}] [expr {max($bottom, $previous_bottom)}] $previous_left $core_top
  }
  set previous_left $left
  set previous_bottom $bottom
  set right [expr {$left - $pin_channel}]
}
set east_end [expr {$previous_left - $pin_gap}]

# Above line: pairs along the north, FN then N, both facing the channel between them
set slot [expr {($east_end - $west_end) / [dict size $above]}]
set index 0
foreach pair [lsort [dict keys $above]] {
  set west_macro [dict get $above $pair chroma]
  set east_macro [dict get $above $pair luma]
  lassign [macro_size $west_macro] width height
  set channel [expr {min(2 * $pin_channel, $slot - 2 * $width - 2 * $halo_x)}]
  if {$channel < $least_pair_channel} {
    error [format "macros: above-line pairs get %.2f um of channel, less than %.2f" $channel $least_pair_channel]
  }
  set x [to_site [expr {$west_end + $index * $slot + ($slot - 2 * $width - $channel) / 2}]]
  set y [to_row [expr {$core_top - $height}]]
  lassign [put_macro $west_macro $x $y MY] left bottom channel_left top
  lassign [put_macro $east_macro [to_site [expr {$channel_left + $channel}]] $y R0] channel_right
  block_channel $channel_left $bottom $channel_right $core_top
  incr index
}
