# Check of the placed tile against its floorplan and scan targets.
# Run in OpenROAD with DEF, SETUP, TECH_LEF, SC_LEFS and MACRO_LEFS set; exits 1 on any miss.

set want_utilization 0.48
set want_utilization_tolerance 0.04
set want_keepout_x 2.0
set want_keepout_y 1.0
set want_top_layer M6
set want_chains 4
set want_tap_reach 30.0
set want_scan_en_fanout 32

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}
proc pass {text} {
  puts "ok   $text"
}

source $::env(SETUP)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]

# A DEF keeps no core box: take the rows and macros together
set core_x0 [$die xMax]
set core_y0 [$die yMax]
set core_x1 [$die xMin]
set core_y1 [$die yMin]
set core_boxes {}
foreach row [$block getRows] {
  lappend core_boxes [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend core_boxes [$inst getBBox]
  }
}
foreach box $core_boxes {
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Utilization
set cells 0.0
set taps 0.0
set macros 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {($cells + $taps + $macros) / $core_area}]
# The tree and hold repair still add about a sixth of the cell area, so the
# placed tile sits below the routed target (which make check-targets holds)
set placed_low [expr {$want_utilization - 2 * $want_utilization_tolerance}]
set text [format "utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f over core %.0f um2), placed between %.0f%% and %.0f%%" \
  [expr {100 * $utilization}] $cells $taps $macros $core_area \
  [expr {100 * $placed_low}] [expr {100 * $want_utilization}]]
if {$utilization < $placed_low || $utilization > $want_utilization} {
  miss $text
} else {
  pass $text
}
if {abs($::target_utilization - $want_utilization) > 1e-6} {
  miss "flow settings aim at utilization $::target_utilization"
}
if {$unplaced > 0} {
  miss "$unplaced instances are not placed"
}

# Macros: coupling macros by master and index, and the state macro
set coupling {}
set state {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $::coupling_master} {
    set index [lindex [regexp -all -inline $::coupling_index_regexp [$inst getName]] end]
    dict set coupling $index $inst
  } elseif {$name eq $::state_master} {
    lappend state $inst
  }
}
if {[lsort -integer [dict keys $coupling]] ne {0 1 2 3 4 5 6 7}} {
  miss "coupling macros found with indices [dict keys $coupling]"
}
if {[llength $state] != 1} {
  miss "[llength $state] state macros"
}

# Side of a macro on which its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count > $middle ? "east" : "west"}]
}

set band_left $core_x0
set band_right $core_x1
set previous_y {}
dict for {index inst} $coupling {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set side [pin_side $inst]
  set column [expr {$index < 4 ? "west" : "east"}]
  set facing [expr {$index < 4 ? "east" : "west"}]
  set ok 1
  if {$column eq "west" && [$box xMin] != $core_x0} {
    miss "macro $index is not flush with the west core edge"
    set ok 0
  }
  if {$column eq "east" && [$box xMax] != $core_x1} {
    miss "macro $index is not flush with the east core edge"
    set ok 0
  }
  if {$side ne $facing} {
    miss "macro $index ($orient) has its pins facing $side, expected $facing"
    set ok 0
  }
  if {$column eq "west"} {
    set band_left [expr {max($band_left, [$box xMax])}]
  } else {
    set band_right [expr {min($band_right, [$box xMin])}]
  }
  set slot [expr {$index % 4}]
  if {$slot > 0 && [$box yMin] <= [dict get $previous_y [expr {$index - 1}]]} {
    miss "macro $index is not north of macro [expr {$index - 1}]"
    set ok 0
  }
  dict set previous_y $index [$box yMin]
  if {$ok} {
    pass [format "macro %d %s column, %s, pins face %s, at (%.3f, %.3f)" \
      $index $column $orient $side [um [$box xMin]] [um [$box yMin]]]
  }
}
foreach inst $state {
  set box [$inst getBBox]
  if {[$box xMin] < $band_left || [$box xMax] > $band_right} {
    miss "state macro lies outside the center band"
  } else {
    pass [format "state macro in the center band at (%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]]]
  }
}

# Keep-outs around every macro
set intruders 0
set keepout_dx [expr {round($want_keepout_x * $dbu) - 1}]
set keepout_dy [expr {round($want_keepout_y * $dbu) - 1}]
foreach macro [concat [dict values $coupling] $state] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keepout_dx}]
  set y0 [expr {[$box yMin] - $keepout_dy}]
  set x1 [expr {[$box xMax] + $keepout_dx}]
  set y1 [expr {[$box yMax] + $keepout_dy}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] within the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 0} {
  miss "$intruders cells inside the macro keep-outs ($want_keepout_x um x, $want_keepout_y um y)"
} else {
  pass "no cell inside the macro keep-outs ($want_keepout_x um x, $want_keepout_y um y)"
}

# Taps within reach along both wells
set row_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc nearest_tap {rows x} {
  set best 1e12
  foreach row $rows {
    if {![dict exists $::row_taps $row]} {
      continue
    }
    foreach tap [dict get $::row_taps $row] {
      set best [expr {min($best, abs($tap - $x))}]
    }
  }
  return $best
}
set far 0
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set height [expr {[$box yMax] - [$box yMin]}]
  set below [nearest_tap [list $y [expr {$y - $height}]] $x]
  set above [nearest_tap [list $y [expr {$y + $height}]] $x]
  set distance [um [expr {max($below, $above)}]]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $want_tap_reach} {
    incr far
  }
}
if {$far > 0} {
  miss [format "%d cells lie over %.0f um from a tap along a well (worst %.1f um)" $far $want_tap_reach $worst]
} else {
  pass [format "every cell within %.0f um of a tap along both wells (worst %.1f um)" $want_tap_reach $worst]
}

# Pins: sides, band and layers
set supply_spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend supply_spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set m6 [$tech findLayer M6]
set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set edge ""
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      }
      if {[string match ring_in* $name]} {
        set wanted west
      } elseif {[string match ring_out* $name]} {
        set wanted east
      } else {
        set wanted south
      }
      if {$edge ne $wanted} {
        miss "pin $name on the $edge edge, expected $wanted"
        incr pin_misses
      }
      if {[layer_level $layer] > [layer_level $want_top_layer]} {
        miss "pin $name on $layer"
        incr pin_misses
      }
      if {$wanted eq "south" && ([$box xMin] < $band_left || [$box xMax] > $band_right)} {
        miss "pin $name lies outside the center band"
        incr pin_misses
      }
      if {$wanted ne "south"} {
        if {$layer ne "M6"} {
          miss "ring pin $name on $layer"
          incr pin_misses
        }
        foreach span $supply_spans {
          lassign $span low high
          if {[$box yMax] + [$m6 getSpacing] > $low && [$box yMin] - [$m6 getSpacing] < $high} {
            miss "ring pin $name touches a supply strap"
            incr pin_misses
            break
          }
        }
      }
    }
  }
}
if {$pin_misses == 0} {
  pass "$pin_count pins: ring_in west and ring_out east on M6 between the straps, the rest south in the band"
}

# Routing layers
if {[layer_level $::max_routing_layer] > [layer_level $want_top_layer]} {
  miss "flow settings route up to $::max_routing_layer"
} else {
  pass "flow settings route $::min_routing_layer to $::max_routing_layer"
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [layer_level $want_top_layer]} {
        incr high_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > [layer_level $want_top_layer]} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes > 0} {
  miss "$high_shapes wire shapes above $want_top_layer"
} else {
  pass "no wire or supply shape above $want_top_layer"
}

# Scan: swapped flops, chains, scan_en tree
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs and chain ends reached from a net through buffers
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|ASYNC|SDF)} $master]} {
    lappend plain_flops $inst
  }
}
foreach inst $plain_flops {
  if {![regexp $::scan_exclude_regexp [$inst getName]]} {
    miss "flop [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  }
}
foreach inst [dict keys $scan_flops] {
  if {[regexp $::scan_exclude_regexp [$inst getName]]} {
    miss "excluded flop [$inst getName] is on a chain"
  }
}

set lengths {}
for {set chain 0} {$chain < $want_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      miss "chain $chain breaks after $length flops: [llength $loads] scan loads"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ended [$load getName]
      break
    }
    set inst [$load getInst]
    if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst] != 0} {
      miss "chain $chain reaches [$inst getName] twice or off the scan flops"
      break
    }
    dict set scan_flops $inst [expr {$chain + 1}]
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      miss "chain $chain ends at an open QN of [$inst getName]"
      break
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    if {$ended ne ""} {
      miss "chain $chain ends at $ended"
    }
    continue
  }
  if {$last ne "" && [regexp $::scan_exclude_regexp [$last getName]]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  pass "chain $chain: scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
}
set orphans 0
dict for {inst chain} $scan_flops {
  if {$chain == 0} {
    incr orphans
  }
}
if {$orphans > 0} {
  miss "$orphans scan flops on no chain"
} elseif {[llength $lengths] == $want_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    miss "chain lengths $lengths differ by more than one"
  } else {
    pass "all [dict size $scan_flops] scan flops on the $want_chains chains, lengths $lengths"
  }
}

# scan_en reaches every SE pin through buffers, none driving more than the limit
set scan_en [[$block findBTerm scan_en] getNet]
set widest 0
set reached {}
set nets [list $scan_en]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached $iterm 1
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set unreached 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && ![dict exists $reached $se]} {
    incr unreached
  }
}
if {$unreached > 0} {
  miss "$unreached SE pins are not driven from scan_en through buffers"
} elseif {$widest > $want_scan_en_fanout} {
  miss "a net of the scan_en tree drives $widest pins, over $want_scan_en_fanout"
} else {
  pass "scan_en reaches all [dict size $reached] SE pins through buffers, at most $widest pins a net"
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
