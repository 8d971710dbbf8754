# Scan: flop swap after the floorplan, chains stitched by location after global placement

proc scan_flop_name {master_name} {
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

# The scan flop has two more pins than DFFHQN, so odb cannot swap the master in
# place: each flop is rebuilt under its own name with its nets and group carried over.
proc swap_scan_flops {exclude_regexp} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set scan_name [scan_flop_name [[$inst getMaster] getName]]
    if {$scan_name eq ""} {
      continue
    }
    set name [$inst getName]
    if {[regexp $exclude_regexp $name]} {
      lappend kept $name
      continue
    }
    set master [$db findMaster $scan_name]
    if {$master eq "NULL"} {
      error "no scan flop $scan_name for $name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr swapped
  }
  connect_supplies
  puts "scan swap: $swapped flops, [llength $kept] kept"
  foreach name $kept {
    puts "scan swap: kept $name"
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    return [to_um [[$bpin getBBox] xMin]]
  }
  error "port $name is not placed"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Drive an output port from a flop's output net. The tie cell that held the
# port low goes with its net.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL"} {
    return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Flops are cut into equal strips by x, one chain a strip in the order of the
# scan pins. Each chain runs north through the west half of its strip and back
# south through the east half, so both ends sit near the south edge.
proc stitch_scan_chains {chain_count} {
  set flops {}
  foreach inst [scan_flops] {
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "$total scan flops for $chain_count chains"
  }

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [list $chain [port_x "scan_in\[$chain\]"]]
  }
  set chains [lsort -real -index 1 $chains]

  set scan_enable [port_net scan_en]
  set strip 0
  foreach entry $chains {
    set chain [lindex $entry 0]
    set first [expr {$strip * $total / $chain_count}]
    set last [expr {($strip + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -real -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 2 [lrange $members $half end]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [output_net [$inst findITerm QN]]
    }
    drive_port "scan_out\[$chain\]" $previous
    puts [format "scan chain %d: %d flops, from %s to %s" $chain [llength $order] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    incr strip
  }
}
