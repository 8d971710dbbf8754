# Check of the placed top against its floorplan: tile ring, channels, pins, layers and scan.
# Run in OpenROAD with DEF, SETUP, TECH_LEF, SC_LEFS, MACRO_LEFS and BLOCK_LEFS set; exits 1 on any miss.

set want_channel_min 8.0
set want_channel_max 10.0
set want_strip_height 40.0
set want_strip_tolerance 2.0
set want_top_layer M7
set want_supply_layers {M8 M9}
set want_supply_pin_layer M9
set want_partition_pin_layer M6
set want_stream_reach_x 30.0
set want_stream_reach 100.0
# Cells between a stream pin and its register: the input buffer, and on the
# finished layout the hold delay cells
set want_stream_levels 12
set want_top_chains {4 5}
set want_tile_chains {0 1 2 3}
set want_tile_count 8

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
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
set die [$block getDieArea]

# Tiles by master and index
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::partition_master && [regexp $::tile_name_regexp [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set expected {}
for {set index 0} {$index < $want_tile_count} {incr index} {
  lappend expected $index
}
if {[lsort -integer [dict keys $tiles]] ne $expected} {
  miss "tiles found with indices [lsort -integer [dict keys $tiles]], expected $expected"
  puts "check_top_floorplan: $misses misses"
  exit 1
}

# Rows of the folded ring: 0 to 3 west to east in R0, 7 to 4 west to east in MY above them
set columns [expr {$want_tile_count / 2}]
set rows [list [lrange $expected 0 [expr {$columns - 1}]] [lreverse [lrange $expected $columns end]]]
set row_orients {R0 MY}
set row_bottoms {}
set misses_before $misses
set channels {}
foreach row $rows orient $row_orients row_index {0 1} {
  set bottom [[[dict get $tiles [lindex $row 0]] getBBox] yMin]
  lappend row_bottoms $bottom
  set previous ""
  foreach index $row {
    set inst [dict get $tiles $index]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      miss "tile $index is [$inst getOrient], expected $orient in row $row_index"
    }
    if {[$box yMin] != $bottom} {
      miss "tile $index is not level with its row ($row_index)"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      lappend channels $gap
      if {$gap < $want_channel_min || $gap > $want_channel_max} {
        miss [format "channel west of tile %d is %.3f um, expected %.0f to %.0f" $index $gap $want_channel_min $want_channel_max]
      }
    }
    set previous $inst
  }
}
set row_gap [um [expr {[lindex $row_bottoms 1] - [[[dict get $tiles 0] getBBox] yMax]}]]
lappend channels $row_gap
if {$row_gap < $want_channel_min || $row_gap > $want_channel_max} {
  miss [format "channel between the rows is %.3f um, expected %.0f to %.0f" $row_gap $want_channel_min $want_channel_max]
}
for {set column 0} {$column < $columns} {incr column} {
  set lower [[dict get $tiles [lindex $rows 0 $column]] getBBox]
  set upper [[dict get $tiles [lindex $rows 1 $column]] getBBox]
  if {abs([$lower xMin] - [$upper xMin]) > 0.1 * $dbu} {
    miss "column $column: tiles [lindex $rows 0 $column] and [lindex $rows 1 $column] are not stacked"
  }
}
if {$misses == $misses_before} {
  pass [format "tiles 0 to 3 in R0 and 7 to 4 in MY, channels %s um" \
    [join [lmap gap [lsort -real -unique $channels] {format %.3f $gap}] ", "]]
}

# Ring hops: out of tile t faces in of tile t+1, across a channel in a row, on one side at a fold
proc pin_center {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return ""
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set hop_misses 0
for {set index 0} {$index < $want_tile_count} {incr index} {
  set next [expr {($index + 1) % $want_tile_count}]
  set from [dict get $tiles $index]
  set to [dict get $tiles $next]
  foreach bit {valid data[0] data[63]} {
    set out [pin_center $from "ring_out_$bit"]
    set in [pin_center $to "ring_in_$bit"]
    if {$out eq "" || $in eq ""} {
      miss "tile $index or $next lacks ring_*_$bit"
      incr hop_misses
      continue
    }
    lassign $out out_x out_y
    lassign $in in_x in_y
    set fold [expr {$index == $columns - 1 || $index == $want_tile_count - 1}]
    if {$fold} {
      set side_from [expr {$out_x > ([[$from getBBox] xMin] + [[$from getBBox] xMax]) / 2.0 ? "east" : "west"}]
      set side_to [expr {$in_x > ([[$to getBBox] xMin] + [[$to getBBox] xMax]) / 2.0 ? "east" : "west"}]
      set want_side [expr {$index == $columns - 1 ? "east" : "west"}]
      if {$side_from ne $want_side || $side_to ne $want_side} {
        miss "fold $index to $next: ring_out_$bit on the $side_from side, ring_in_$bit on the $side_to side, expected $want_side"
        incr hop_misses
      }
    } else {
      set run [expr {$index < $columns ? "east" : "west"}]
      set dx [um [expr {$in_x - $out_x}]]
      if {$out_y != $in_y || ($run eq "east" ? $dx <= 0 : $dx >= 0) || abs($dx) > $want_channel_max + 0.1} {
        miss [format "hop %d to %d: ring_out_%s and ring_in_%s are %.3f um apart in x and %.3f in y" \
          $index $next $bit $bit $dx [um [expr {$in_y - $out_y}]]]
        incr hop_misses
      }
    }
  }
}
if {$hop_misses == 0} {
  pass "ring runs east in row 0, west in row 1, and folds at the east (3 to 4) and west (7 to 0) ends"
}

# Strip: rows below tile row 0, cells in the strip or in a channel
set strip_top [$die yMin]
set strip_bottom [$die yMax]
# Rows in the channel between the tile rows hold repeaters and are not strip
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > [lindex $row_bottoms 0]} {
    continue
  }
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
  set strip_bottom [expr {min($strip_bottom, [[$row getBBox] yMin])}]
}
set strip_height [um [expr {$strip_top - $strip_bottom}]]
if {abs($strip_height - $want_strip_height) > $want_strip_tolerance} {
  miss [format "strip of rows is %.2f um tall, expected about %.0f" $strip_height $want_strip_height]
} elseif {$strip_top > [lindex $row_bottoms 0]} {
  miss "the strip's rows reach under tile row 0"
} else {
  pass [format "strip %.2f um tall, %.2f um below tile row 0" $strip_height [um [expr {[lindex $row_bottoms 0] - $strip_top}]]]
}
set over_tiles 0
set outside 0
set in_channels 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach tile [dict values $tiles] {
    set tile_box [$tile getBBox]
    if {[$box xMax] > [$tile_box xMin] && [$box xMin] < [$tile_box xMax] \
        && [$box yMax] > [$tile_box yMin] && [$box yMin] < [$tile_box yMax]} {
      incr over_tiles
    }
  }
  if {[$box yMax] > $strip_top} {
    incr in_channels
  }
  if {![$inst isPlaced]} {
    incr outside
  }
}
if {$over_tiles > 0 || $outside > 0} {
  miss "$over_tiles cells over a tile, $outside cells not placed"
} else {
  pass "every cell placed clear of the tiles, $in_channels of them above the strip"
}

# Pin sides and layers
set channel_bottom [[[dict get $tiles 0] getBBox] yMax]
set channel_top [lindex $row_bottoms 1]
proc pin_edge {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}
set pin_misses 0
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {$supply} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne $want_supply_pin_layer} {
      miss "supply pin $name on [lsort -unique $layers], expected $want_supply_pin_layer only"
      incr pin_misses
    }
    continue
  }
  if {[regexp {^(ahb_|hclk$|hresetn$|scan_out\[[0-3]\]$)} $name]} {
    set wanted west
  } elseif {[regexp {^(s_axis_|m_axis_|irq_done$|clk$|rst_n$|scan_)} $name]} {
    set wanted south
  } else {
    set wanted unknown
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set edge [pin_edge $box]
      set layer [[$box getTechLayer] getName]
      dict incr sides $edge
      if {$edge ne $wanted} {
        miss "pin $name on the $edge edge, expected $wanted"
        incr pin_misses
      }
      if {[level $layer] > [level $want_top_layer]} {
        miss "pin $name on $layer, above $want_top_layer"
        incr pin_misses
      }
      if {[regexp {^scan_out} $name]} {
        if {$edge eq "west" && ([$box yMin] < $channel_bottom || [$box yMax] > $channel_top)} {
          miss "pin $name lies outside the channel between the tile rows"
          incr pin_misses
        }
      } elseif {$wanted eq "west" && [$box yMax] > $strip_top} {
        miss "pin $name lies above the strip"
        incr pin_misses
      }
    }
  }
  if {$boxes == 0} {
    miss "pin $name is not placed"
    incr pin_misses
  }
}
if {$pin_misses == 0} {
  pass "pins: [join [lmap {edge count} $sides {format "%d %s" $count $edge}] ", "], AHB at the strip, tile chains' scan outputs between the tile rows, supply pins on $want_supply_pin_layer"
}

# Stream registers under their pins, through the gates and buffers at the port
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < $::want_stream_levels} {incr level} {
    set found {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          lappend found $inst
          continue
        }
        foreach pin [$inst getITerms] {
          set onward [expr {$input ? [$pin isOutputSignal] : [$pin isInputSignal]}]
          if {$onward && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    if {[llength $found] > 0} {
      return [lsort -unique $found]
    }
    set nets $next
  }
  return {}
}
set stream_count 0
set stream_misses 0
set worst_x 0.0
set worst 0.0
foreach bterm [$block getBTerms] {
  if {![regexp {^(s|m)_axis_tdata\[} [$bterm getName]]} {
    continue
  }
  incr stream_count
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set registers [port_registers $bterm]
  if {[llength $registers] == 0} {
    miss "no register found at [$bterm getName]"
    incr stream_misses
    continue
  }
  foreach inst $registers {
    set box [$inst getBBox]
    set dx [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x)}]]
    set dy [um [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]]
    set worst_x [expr {max($worst_x, $dx)}]
    set worst [expr {max($worst, $dx + $dy)}]
    if {$dx > $want_stream_reach_x || $dx + $dy > $want_stream_reach} {
      miss [format "%s is %.1f um across and %.1f um up from its pin %s" [$inst getName] $dx $dy [$bterm getName]]
      incr stream_misses
    }
  }
}
if {$stream_count == 0} {
  miss "no stream data pins"
} elseif {$stream_misses == 0} {
  pass [format "%d stream data registers within %.1f um across (%.1f um path) of their pins" \
    $stream_count $worst_x $worst]
}

# Routing layers: settings, signal shapes, and M8 and M9 for supply only
if {[level $::max_routing_layer] > [level $want_top_layer]} {
  miss "flow settings route up to $::max_routing_layer"
} else {
  pass "flow settings route $::min_routing_layer to $::max_routing_layer"
}
proc shape_level {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$box getTechLayer] getRoutingLevel]
}
set supply_levels [lmap layer $want_supply_layers {level $layer}]
set high_signal 0
set supply_shapes [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape_level [shape_level $box]
      if {$shape_level > [level $want_top_layer]} {
        if {$supply} {
          dict incr supply_shapes "[$net getName] $shape_level"
        } else {
          incr high_signal
        }
      }
    }
  }
}

# Signal routing, read from the DEF's NETS section: the layer of each routed
# segment and the top layer of each via. A name that is neither a layer nor a
# via of the kit or the block is a miss, so that no line goes unread.
set routed_statements 0
set unknown_names {}
set def_file [open $::env(DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW|RECT)\s+([A-Za-z]\S*)} $line] {
    incr routed_statements
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      lappend unknown_names $layer
    } elseif {[$tech_layer getRoutingLevel] > [level $want_top_layer]} {
      incr high_signal
    }
  }
  foreach {- name} [regexp -all -inline {\)\s+([A-Za-z_]\S*)} $line] {
    if {$name in {NEW ROUTED RECT MASK VIRTUAL SHAPE FIXED COVER NOSHIELD}} {
      continue
    }
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      set via [$block findVia $name]
    }
    if {$via eq "NULL"} {
      lappend unknown_names $name
    } elseif {[[$via getTopLayer] getRoutingLevel] > [level $want_top_layer]} {
      incr high_signal
    }
  }
}
close $def_file
if {!$in_nets} {
  miss "no NETS section in $::env(DEF)"
}
if {[llength $unknown_names] > 0} {
  miss "[llength $unknown_names] names in the NETS section are no layer or via: [lrange [lsort -unique $unknown_names] 0 4]"
}
set missing_supply {}
foreach net {VDD VSS} {
  foreach shape_level $supply_levels {
    if {![dict exists $supply_shapes "$net $shape_level"]} {
      lappend missing_supply "$net level $shape_level"
    }
  }
}
if {$high_signal > 0} {
  miss "$high_signal signal shapes above $want_top_layer"
} elseif {[llength $missing_supply] > 0} {
  miss "no supply straps for [join $missing_supply {, }]"
} elseif {$routed_statements == 0} {
  pass "no signal routing in this DEF; $want_supply_layers carry VDD and VSS only"
} else {
  pass "no signal shape above $want_top_layer in $routed_statements routed segments; $want_supply_layers carry VDD and VSS only"
}

# Every M8 strap over a tile lies on a tile strap pin of its own net
proc tile_strap_centers {inst net} {
  set origin_y [lindex [$inst getLocation] 1]
  set centers {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $::want_partition_pin_layer && [$box getDX] > [$box getDY]} {
        lappend centers [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return $centers
}
set landed 0
set astray 0
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  dict for {index tile} $tiles {
    set box [$tile getBBox]
    set centers [tile_strap_centers $tile $net]
    foreach strap $straps {
      lassign $strap x0 x1 center y0 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
        continue
      }
      if {$center in $centers} {
        incr landed
      } else {
        incr astray
        if {$astray <= 5} {
          puts [format "     M8 %s strap at %.3f um over tile %d misses its straps" $net [um $center] $index]
        }
      }
    }
  }
}
if {$astray > 0 || $landed == 0} {
  miss "$astray M8 straps over tiles miss the tiles' $want_partition_pin_layer straps ($landed land)"
} else {
  pass "all $landed M8 strap crossings over tiles lie on $want_partition_pin_layer straps of their net, in both rows"
}

# Scan: top chains through the strip's flops, tile chains through the tiles in order
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc is_lockup {inst} {
  return [expr {[[$inst getMaster] getName] eq $::scan_lockup_master}]
}
# Clock port of a cell, through clock gates and buffers; empty if none is found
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
  return ""
}
# Scan inputs, lockup latches, tile scan pins and chain ends reached from a net through buffers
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
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_in* $pin] || ($pin eq "D" && [is_lockup $inst])} {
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

# Scan flops by clock port, and the lockup latches
if {![info exists scan_domain_order]} {
  set scan_domain_order {}
}
if {![info exists scan_lockup_master]} {
  set scan_lockup_master ""
}
set domain_order $scan_domain_order
set scan_flops [dict create]
set lockups [dict create]
set domain_sizes [dict create]
set root_misses 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
    set root [clock_root $inst]
    set ::flop_root($inst) $root
    if {$root eq "" || ([llength $domain_order] > 0 && $root ni $domain_order)} {
      incr root_misses
      if {$root_misses <= 5} {
        miss "scan flop [$inst getName] is clocked from '$root', not from a port of {$domain_order}"
      }
    }
    dict incr domain_sizes $root
  } elseif {[is_lockup $inst]} {
    dict set lockups $inst 0
  } elseif {[regexp {^(DFF|ASYNC)} $master] && ![regexp $::scan_exclude_regexp [$inst getName]]} {
    miss "flop [$inst getName] ($master) is neither a scan flop nor a reset synchronizer"
  }
}
if {$root_misses > 5} {
  miss "[expr {$root_misses - 5}] more scan flops without a clock port of {$domain_order}"
}

# Walk of each chain
set top_domains {}
foreach chain [concat $want_tile_chains $want_top_chains] {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set tiles_seen {}
  set last ""
  set ended ""
  set roots {}
  set names {}
  set latches {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      miss "chain $chain breaks after $length flops and tiles {$tiles_seen}: [llength $loads] scan loads"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ended [$load getName]
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp $::tile_name_regexp [$inst getName] -> index
      lappend tiles_seen $index
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      set last ""
    } elseif {[is_lockup $inst]} {
      if {[dict get $lockups $inst] != 0} {
        miss "chain $chain reaches the lockup latch [$inst getName] twice"
        break
      }
      dict set lockups $inst [expr {$chain + 1}]
      # After the clock tree the two sit on different leaf nets of the same clock
      if {$last eq "" || [clock_root $inst] ne $::flop_root($last)} {
        miss "lockup latch [$inst getName] in chain $chain is not clocked from the clock of the flop before it"
      }
      lappend latches [list $length [$inst getName]]
      set net [[$inst findITerm Q] getNet]
    } else {
      if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst] != 0} {
        miss "chain $chain reaches [$inst getName] twice or off the scan flops"
        break
      }
      dict set scan_flops $inst [expr {$chain + 1}]
      incr length
      set last $inst
      lappend roots $::flop_root($inst)
      lappend names [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      miss "chain $chain ends at an open output after $length flops"
      break
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    if {$ended ne ""} {
      miss "chain $chain ends at $ended"
    }
    continue
  }
  if {$chain in $want_tile_chains} {
    if {$tiles_seen ne $expected || $length > 0} {
      miss "tile chain $chain runs through tiles {$tiles_seen} and $length top flops"
    } else {
      pass "chain $chain: scan_in\[$chain\] through tiles $tiles_seen to scan_out\[$chain\]"
    }
    continue
  }
  lappend top_domains $chain $roots

  # A top chain changes clock only through a lockup latch, and has a latch only there
  set chain_misses 0
  set changes {}
  set parts {}
  set run 1
  for {set index 1} {$index <= [llength $roots]} {incr index} {
    if {$index < [llength $roots] && [lindex $roots $index] eq [lindex $roots $index-1]} {
      incr run
      continue
    }
    lappend parts "$run [lindex $roots $index-1]"
    set run 1
    if {$index < [llength $roots]} {
      lappend changes $index
    }
  }
  set latch_places [lmap entry $latches {lindex $entry 0}]
  set bare {}
  foreach place $changes {
    if {$place ni $latch_places} {
      lappend bare $place
    }
  }
  if {[llength $bare] > 0} {
    set place [lindex $bare 0]
    miss [format "chain %d changes clock %d times without a lockup latch, first after flop %d (%s, %s to %s)" \
      $chain [llength $bare] $place [lindex $names $place-1] [lindex $roots $place-1] [lindex $roots $place]]
    incr chain_misses
  }
  foreach entry $latches {
    lassign $entry place name
    if {$place ni $changes} {
      miss "lockup latch $name in chain $chain follows flop $place, where the chain keeps its clock"
      incr chain_misses
    }
  }
  if {[llength $tiles_seen] > 0} {
    miss "top chain $chain runs through tiles $tiles_seen"
  } elseif {$last ne "" && [regexp $::scan_end_exclude_regexp [$last getName]]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  } elseif {$chain_misses == 0} {
    set description {}
    foreach part $parts latch [concat [lmap entry $latches {lindex $entry 1}] {""}] {
      lappend description "[lindex $part 0] [lindex $part 1] flops"
      if {$latch ne ""} {
        lappend description "lockup latch $latch"
      }
    }
    pass "chain $chain: scan_in\[$chain\] through [join $description {, }] to scan_out\[$chain\], ending on [$last getName]"
  }
}

# The first top chain takes every flop of the first clock, then each later
# clock in order, and the chains after it go on in the same order
if {[llength $domain_order] > 1} {
  set sequence {}
  foreach {chain roots} $top_domains {
    lappend sequence {*}$roots
  }
  set ranks [lmap root $sequence {lsearch -exact $domain_order $root}]
  set first_domain [lindex $domain_order 0]
  set first_size [expr {[dict exists $domain_sizes $first_domain] ? [dict get $domain_sizes $first_domain] : 0}]
  set first_chain_roots [lindex $top_domains 1]
  set leading 0
  foreach root $first_chain_roots {
    if {$root ne $first_domain} {
      break
    }
    incr leading
  }
  set out_of_order 0
  for {set index 1} {$index < [llength $ranks]} {incr index} {
    if {[lindex $ranks $index] < [lindex $ranks $index-1]} {
      incr out_of_order
    }
  }
  set first_chain_domains [lsort -unique $first_chain_roots]
  if {$first_size == 0 || $leading != $first_size} {
    miss "chain [lindex $top_domains 0] starts with $leading $first_domain flops of $first_size"
  } elseif {$out_of_order > 0} {
    miss "the top chains return to an earlier clock of {$domain_order} $out_of_order times"
  } elseif {[llength $first_chain_domains] != [llength $domain_order]} {
    miss "chain [lindex $top_domains 0] holds flops of {$first_chain_domains}, expected {$domain_order}"
  } else {
    pass "chain [lindex $top_domains 0] starts with all $first_size $first_domain flops, and the top chains follow the clock order {$domain_order}"
  }
}

set orphans 0
dict for {inst chain} $scan_flops {
  if {$chain == 0} {
    incr orphans
  }
}
set stray_latches 0
dict for {inst chain} $lockups {
  if {$chain == 0} {
    incr stray_latches
  }
}
if {$orphans > 0} {
  miss "$orphans scan flops on no chain"
} elseif {$stray_latches > 0} {
  miss "$stray_latches lockup latches on no chain"
} else {
  pass "all [dict size $scan_flops] scan flops and [dict size $lockups] lockup latches of the top on chains [join $want_top_chains { and }]"
}

if {$misses > 0} {
  puts "check_top_floorplan: $misses misses"
  exit 1
}
puts "check_top_floorplan: all targets met"
exit 0
