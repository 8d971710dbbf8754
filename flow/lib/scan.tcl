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

# Remove a net that nothing reads any more, with the tie cells and buffers that
# drove only it
proc drop_unread_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unread_net $input
    }
  }
  odb::dbNet_destroy $net
}

# Drive an output port from a flop's output net. Synthesis ties the port low,
# often through a buffer, and that logic goes with the old net.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    drop_unread_net $old
  }
}

# Order of a strip's flops. In a strip taller than it is wide the chain runs
# north through the west half and back south through the east half; in a wider
# one it runs east through the south half and back west through the north half.
# Either way both ends sit near the strip's pins.
proc chain_order {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set half [expr {[llength $members] / 2}]
  if {$height >= $width} {
    return [concat \
      [lsort -real -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 2 [lrange $members $half end]]]
  }
  set members [lsort -real -index 2 $members]
  return [concat \
    [lsort -real -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -real -decreasing -index 1 [lrange $members $half end]]]
}

# A chain must not end on a flop that matches end_exclude_regexp (a
# synchronizer's first stage): the last flop that does not match moves to the end.
proc keep_chain_end {order end_exclude_regexp} {
  if {$end_exclude_regexp eq ""} {
    return $order
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $end_exclude_regexp [[lindex $order $index 0] getName]]} {
      set member [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $member]]
    }
  }
  error "every flop of the chain matches $end_exclude_regexp"
}

# Flops are cut into equal strips by x, one chain a strip in the order of the
# scan pins. Chains are numbered from first_chain on. A block with more than
# one clock gives scan_domain_order and is stitched by stitch_scan_domains.
proc stitch_scan_chains {chain_count {first_chain 0} {end_exclude_regexp ""}} {
  set domain_order [setting scan_domain_order {}]
  if {[llength $domain_order] > 0} {
    stitch_scan_domains $chain_count $first_chain $end_exclude_regexp $domain_order \
      [setting scan_lockup_master ""]
    return
  }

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
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    lappend chains [list $chain [port_x "scan_in\[$chain\]"]]
  }
  set chains [lsort -real -index 1 $chains]

  set scan_enable [port_net scan_en]
  set strip 0
  foreach entry $chains {
    set chain [lindex $entry 0]
    set first [expr {$strip * $total / $chain_count}]
    set last [expr {($strip + 1) * $total / $chain_count - 1}]
    set order [keep_chain_end [chain_order [lrange $flops $first $last]] $end_exclude_regexp]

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

# Clock port of a cell, traced from its CLK pin back through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]/CLK"
}

# Lockup latch beside the flop that ends a clock domain's part of a chain,
# clocked from the same net, open while that clock is low
proc add_lockup_latch {name master_name flop input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no lockup latch master $master_name"
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $input
  lassign [$flop getLocation] x y
  $latch setOrient [$flop getOrient]
  $latch setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Flops are taken domain by domain in the order of domain_order (clock ports),
# each domain from west to east, and the sequence is cut into equal chains in
# the order of their numbers. Each domain's part of a chain is ordered as a
# strip of its own, and a lockup latch joins two parts where the chain changes
# clock, so that the hop meets hold whatever the skew between the trees.
proc stitch_scan_domains {chain_count first_chain end_exclude_regexp domain_order lockup_master} {
  if {$lockup_master eq ""} {
    error "scan_domain_order needs scan_lockup_master"
  }
  set domains [dict create]
  foreach root $domain_order {
    dict set domains $root {}
  }
  foreach inst [scan_flops] {
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from $root, which is not in scan_domain_order"
    }
    lassign [inst_center $inst] x y
    dict lappend domains $root [list $inst $x $y $root]
  }
  set flops {}
  foreach root $domain_order {
    lappend flops {*}[lsort -real -index 1 [dict get $domains $root]]
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "$total scan flops for $chain_count chains"
  }

  set scan_enable [port_net scan_en]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]

    # parts of one clock each
    set parts {}
    set part {}
    foreach member [lrange $flops $first $last] {
      if {[llength $part] > 0 && [lindex $part end 3] ne [lindex $member 3]} {
        lappend parts $part
        set part {}
      }
      lappend part $member
    }
    lappend parts $part

    set previous [port_net "scan_in\[$chain\]"]
    set order {}
    set latches {}
    set counts {}
    foreach part $parts {
      if {[llength $order] > 0} {
        set name scan_lockup_$chain
        if {[llength $latches] > 0} {
          append name _[llength $latches]
        }
        set latch [add_lockup_latch $name $lockup_master [lindex $order end 0] $previous]
        lappend latches $name
        set previous [output_net [$latch findITerm Q]]
      }
      set part_order [keep_chain_end [chain_order $part] $end_exclude_regexp]
      foreach member $part_order {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [output_net [$inst findITerm QN]]
      }
      lappend order {*}$part_order
      lappend counts "[llength $part_order] [lindex $part 0 3]"
    }
    drive_port "scan_out\[$chain\]" $previous
    puts [format "scan chain %d: %d flops (%s), %s, from %s to %s" $chain [llength $order] \
      [join $counts ", "] \
      [expr {[llength $latches] > 0 ? "lockup latch [join $latches {, }]" : "no lockup latch"}] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
  connect_supplies
}
