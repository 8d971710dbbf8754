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

# The instance that drives a scan input, traced back through buffers: a scan
# flop's QN, a lockup latch's Q or a scan input port (returned as port:NAME)
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return $inst
  }
  error "scan net ends without a driver"
}

# The leaf of a clock pin: the instance that drives its net
proc clock_leaf {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "the clock pin of [$inst getName] has no driver"
  }
  return [[$driver getInst] getName]
}

# Nearest-neighbour order of members {inst x y ...} from a point
proc nearest_order {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set gap -1
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$gap < 0 || $distance < $gap} {
        set best $index
        set gap $distance
      }
      incr index
    }
    set member [lindex $members $best]
    lappend order $member
    set members [lreplace $members $best $best]
    set x [lindex $member 1]
    set y [lindex $member 2]
  }
  return $order
}

# A part of a chain in one clock, ordered leaf by leaf. The part keeps its
# first and last flop as stitched, whose port paths and lockup latch were
# closed with them. The leaves between follow the strip order of their centres
# (chain_order), from the end nearer to the first flop, the first flop's leaf
# first; each leaf's flops follow in nearest-neighbour order from where the
# last leaf ended. A hop within a leaf then shares its whole clock path, and
# only the hops between leaves see skew.
proc leaf_order {part} {
  set first [lindex $part 0]
  set final [lindex $part end]
  if {[llength $part] < 3} {
    return [list $part [llength [lsort -unique [lmap member $part {clock_leaf [lindex $member 0]}]]]]
  }
  set leaves [dict create]
  foreach member [lrange $part 1 end-1] {
    dict lappend leaves [clock_leaf [lindex $member 0]] $member
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  if {[llength $centres] > 2} {
    set centres [chain_order $centres]
  }
  lassign $first inst x y
  set head [lindex $centres 0]
  set tail [lindex $centres end]
  if {abs([lindex $tail 1] - $x) + abs([lindex $tail 2] - $y) <
      abs([lindex $head 1] - $x) + abs([lindex $head 2] - $y)} {
    set centres [lreverse $centres]
  }
  set index [lsearch -exact -index 0 $centres [clock_leaf $inst]]
  if {$index > 0} {
    set centres [concat [list [lindex $centres $index]] [lreplace $centres $index $index]]
  }
  set order [list $first]
  foreach centre $centres {
    lappend order {*}[nearest_order [dict get $leaves [lindex $centre 0]] $x $y]
    set x [lindex $order end 1]
    set y [lindex $order end 2]
  }
  lappend order $final
  set count [llength [lsort -unique [lmap member $order {clock_leaf [lindex $member 0]}]]]
  return [list $order $count]
}

# Chains ordered again once the clock tree is built. Each chain keeps its
# flops, scan ports and lockup latches, and each part between latches its first
# and last flop, so the chain still ends where end_exclude_regexp allowed; the
# rest of each part is ordered leaf by leaf.
proc restitch_scan_chains_by_leaf {chain_count first_chain} {
  set block [ord::get_db_block]
  # predecessor of every scan flop and latch on the chains
  set previous [dict create]
  set elements {}
  foreach inst [scan_flops] {
    set source [scan_source [[$inst findITerm SI] getNet]]
    dict set previous [$inst getName] $source
  }
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      dict set previous [$inst getName] [scan_source [[$inst findITerm D] getNet]]
    }
  }
  set next [dict create]
  dict for {name source} $previous {
    set key [expr {[string match port:* $source] ? $source : [$source getName]}]
    if {[dict exists $next $key]} {
      error "both [dict get $next $key] and $name follow $key on the scan chains"
    }
    dict set next $key $name
  }

  set stale {}
  set visited 0
  set total_leaves 0
  set total_hops 0
  set total_crossings_before 0
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    # the chain as stitched, split at its lockup latches
    set parts {}
    set part {}
    set latches {}
    set key "port:scan_in\[$chain\]"
    set length 0
    set before_leaf ""
    while {[dict exists $next $key]} {
      set name [dict get $next $key]
      set inst [$block findInst $name]
      if {[string match scan_lockup_* $name]} {
        lappend parts $part
        lappend latches $inst
        set part {}
      } else {
        lassign [inst_center $inst] x y
        lappend part [list $inst $x $y]
        set leaf [clock_leaf $inst]
        if {$before_leaf ne "" && $leaf ne $before_leaf} {
          incr total_crossings_before
        }
        set before_leaf $leaf
        incr length
      }
      set key $name
      incr visited
    }
    lappend parts $part
    if {$length == 0} {
      error "scan chain $chain has no flops"
    }
    # the walk must end at the chain's scan output
    if {[scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $inst} {
      error "scan chain $chain: the walk from scan_in ends at $name, which does not drive scan_out\[$chain\]"
    }

    # order each part leaf by leaf and connect it anew
    set source_net [port_net "scan_in\[$chain\]"]
    set order {}
    set leaves 0
    set index 0
    foreach part $parts {
      if {$index > 0} {
        set latch [lindex $latches [expr {$index - 1}]]
        lappend stale [[[$latch findITerm D] getNet] getName]
        [$latch findITerm D] disconnect
        [$latch findITerm D] connect $source_net
        set source_net [output_net [$latch findITerm Q]]
      }
      lassign [leaf_order $part] part_order part_leaves
      foreach member $part_order {
        set inst [lindex $member 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne $source_net} {
          lappend stale [[$si getNet] getName]
          $si disconnect
          $si connect $source_net
        }
        set source_net [output_net [$inst findITerm QN]]
      }
      lappend order {*}$part_order
      incr leaves $part_leaves
      incr index
    }
    drive_port "scan_out\[$chain\]" $source_net
    set crossings 0
    set before_leaf ""
    foreach member $order {
      set leaf [clock_leaf [lindex $member 0]]
      if {$before_leaf ne "" && $leaf ne $before_leaf} {
        incr crossings
      }
      set before_leaf $leaf
    }
    incr total_leaves $leaves
    incr total_hops $crossings
    puts [format "scan chain %d: %d flops, %d leaves, %d hops between leaves, %s, from %s to %s" \
      $chain [llength $order] $leaves $crossings \
      [expr {[llength $latches] > 0 ? "lockup latch [join [lmap latch $latches {$latch getName}] {, }]" : "no lockup latch"}] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
  # every flop and latch that follows another on the chains was reached
  if {$visited != [dict size $previous]} {
    error "the scan chains reach $visited flops and latches of the [dict size $previous] on them"
  }

  # scan nets and their buffers that nothing reads any more
  set dropped 0
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      drop_unread_net $net
      incr dropped
    }
  }
  connect_supplies
  puts "scan order by leaf: $total_hops hops between leaves, $total_crossings_before before, $dropped unread scan nets dropped"
}
