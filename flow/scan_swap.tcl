# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Map each plain flop to its scan twin
# Every twin is LVT, as the timing plan counts flops, whatever flavour synthesis chose. ASAP7's scan flop has only
# QN, like these plain flops, so no register changes polarity.
set twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_L
}
set twin_masters [dict create]
dict for {plain scan} $twins {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan swap: no master $scan"
  }
  dict set twin_masters $plain $master
}

# Find the scan enable
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# Sort the flops
# A synchroniser's first stage stays a plain flop, because it samples an asynchronous level.
set swaps {}
set kept {}
set orphans [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {[string match *first_stage* [$inst getName]]} {
    lappend kept $inst
  } elseif {[dict exists $twin_masters $master_name]} {
    lappend swaps $inst
  } else {
    dict incr orphans $master_name
  }
}

# Stop on a flop that has no scan twin
if {[dict size $orphans] > 0} {
  dict for {master_name count} $orphans {
    puts "scan swap: $count flops of $master_name have no scan twin"
  }
  error "scan swap: bar these masters in synthesis"
}

# Swap each flop for its twin under the same name
# swapMaster needs equal pins, so the twin is a new instance that takes over the old one's nets. SI stays open
# until the chains are stitched.
set swapped [dict create]
foreach inst $swaps {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  set scan [dict get $twin_masters $plain]
  set twin [odb::dbInst_create $block $scan "${name}.scan_twin"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr swapped "$plain -> [$scan getName]"
}

# Report the swap
dict for {pair count} $swapped {
  puts "scan swap: $count $pair"
}
puts "scan swap: [llength $swaps] flops swapped, [llength $kept] synchroniser first stages kept plain"
foreach inst $kept {
  puts "scan swap: plain [$inst getName]"
}

# Join the test enable of every inferred clock gate
# Synthesis ties the test enable of the gates it infers low, so in shift mode their flops would get no clock.
# The wrappers' gates already carry the design's test enable, scan_en or scan_mode; the inferred ones take it
# over here.
set test_enable_net NULL
set tied_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    lappend tied_gates $inst
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    lappend tied_gates $inst
  } elseif {[string match *u_icg.u_cell [$inst getName]]} {
    set test_enable_net $net
  }
}
if {$test_enable_net eq "NULL"} {
  error "scan swap: no wrapper clock gate shows the test enable"
}
set freed_ties {}
foreach inst $tied_gates {
  set pin [$inst findITerm SE]
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $test_enable_net
  if {$old_net ne "NULL"} {
    lappend freed_ties $old_net
  }
}
puts "scan swap: [llength $tied_gates] inferred clock gates joined to test enable net [$test_enable_net getName]"

# Remove the tie cells that drove only those test enables, since they would
# otherwise be placed and routed with nothing to drive.
set removed 0
foreach net [lsort -unique $freed_ties] {
  set ties {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [$net getBTerms] eq ""} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $removed tie cells removed with nothing left to drive"
