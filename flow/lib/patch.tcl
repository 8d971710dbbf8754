# Stage 6: functional patch of the finished layout. The D cones of the changed
# registers come from a new netlist (PATCH_CONES, written by scripts/eco_cones.py),
# the old cones are swept, and only the touched nets are routed again.

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl
if {[file exists $flow_dir/[stage_env BLOCK]/route.tcl]} {
  source $flow_dir/[stage_env BLOCK]/route.tcl
}
source $flow_dir/lib/power_grid.tcl
source $flow_dir/lib/corners.tcl

read_physical_views
read_both_corners
read_db [stage_env BUILD]/5_finish.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

source [stage_env PATCH_CONES]
if {[llength $patch_cones] == 0} {
  error "patch: [stage_env PATCH_CONES] lists no register"
}

# Instances by base name, the part before the synthesis suffix at the first $
set by_base [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  dict lappend by_base [lindex [split $plain \$] 0] $inst
}

proc find_by_base {name} {
  set found {}
  if {[dict exists $::by_base $name]} {
    set found [dict get $::by_base $name]
  }
  if {[llength $found] == 0} {
    error "patch: no instance in the layout has the base name $name"
  }
  if {[llength $found] > 1} {
    error "patch: [llength $found] instances in the layout share the base name $name"
  }
  return [lindex $found 0]
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "patch: the layout already has a net $name"
  }
  lappend ::changed_nets $name
  return [odb::dbNet_create $block $name]
}

proc new_inst {name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "patch: the layout already has an instance $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend ::added $inst
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "patch: [[$inst getMaster] getName] has no output"
}

# A leaf's net in the layout
proc leaf_net {key kind source pin} {
  set block [ord::get_db_block]
  switch -- $kind {
    register - clock_gate - sequential - macro - tile {
      set inst [find_by_base $source]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        error "patch: $source ([[$inst getMaster] getName]) has no output $pin for leaf $key"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net patch_$key]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $source]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        error "patch: no input port $source for leaf $key"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        error "patch: input port $source is not connected"
      }
      # Sign-off wants a port to drive its own buffer alone, so the cone
      # takes the buffer's output
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
      }
    }
    constant {
      set master [expr {$source eq "1" ? [setting tie_high_cell TIEHIx1_ASAP7_75t_L] \
        : [setting tie_low_cell TIELOx1_ASAP7_75t_L]}]
      set tie [new_inst patch_$key $master]
      set net [new_net patch_$key]
      [output_iterm $tie] connect $net
    }
    default {
      error "patch: leaf $key has an unknown kind $kind"
    }
  }
  return $net
}

# The copy of a signal nearest to a point: the net itself or one that
# buffers and pairs of inverters drive from it, so that a leaf taps the
# distribution that the layout already has and loads no distant net
proc nearest_copy {net point} {
  lassign $point x y
  set best $net
  set best_distance inf
  set seen [dict create [$net getName] 0]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {!$inverted} {
      foreach driver [net_drivers $current] {
        if {[string match *dbITerm* $driver]} {
          set box [$driver getBBox]
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) \
            + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
          if {$distance < $best_distance} {
            set best $current
            set best_distance $distance
          }
        }
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next $inverted
      } elseif {[string match INV* $master]} {
        set next [expr {!$inverted}]
      } else {
        continue
      }
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
        dict set seen [$output getName] $next
        lappend queue [list $output $next]
      }
    }
  }
  return $best
}

# Cone cells and D connections
set added {}
set changed_nets {}
set registers {}
set sweep {}
global_route -start_incremental

foreach cone $patch_cones {
  set register [dict get $cone register]
  set flop [find_by_base $register]
  lassign [$flop getLocation] flop_x flop_y
  set nets [dict create]
  foreach leaf [dict get $cone leaves] {
    lassign $leaf key kind source pin
    set net [leaf_net $key $kind $source $pin]
    if {$kind ne "constant"} {
      set net [nearest_copy $net [list $flop_x $flop_y]]
    }
    lappend changed_nets [$net getName]
    dict set nets $key $net
  }

  foreach cell [dict get $cone cells] {
    lassign $cell name master_name pins
    set inst [new_inst patch_$name $master_name]
    foreach {pin key} $pins {
      if {![dict exists $nets $key]} {
        dict set nets $key [new_net patch_$key]
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: $master_name has no pin $pin"
      }
      $iterm connect [dict get $nets $key]
    }
  }

  set d_pin [$flop findITerm D]
  if {$d_pin eq "NULL"} {
    error "patch: $register ([[$flop getMaster] getName]) has no D pin"
  }
  set d_net [dict get $cone d_net]
  if {![dict exists $nets $d_net]} {
    error "patch: the D net $d_net of $register is not in its cone"
  }
  set old [$d_pin getNet]
  if {$old ne "NULL"} {
    foreach driver [net_drivers $old] {
      if {[string match *dbITerm* $driver]} {
        lappend sweep [[$driver getInst] getName]
      }
    }
    lappend changed_nets [$old getName]
    $d_pin disconnect
  }
  $d_pin connect [dict get $nets $d_net]
  lappend registers $flop
}

# Every D pin must have exactly one driver
proc check_d_pins {registers} {
  foreach flop $registers {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL" || [llength [net_drivers $net]] != 1} {
      error "patch: the D pin of [$flop getName] is not driven by one driver"
    }
  }
}

# Sweep of the old cones
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
while {[llength $sweep] > 0} {
  set sweep [lassign $sweep name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst isDoNotTouch]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || ![drives_nothing $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  lappend removed "$name ([$master getName])"
  odb::dbInst_destroy $inst
  foreach net $outputs {
    lappend changed_nets [$net getName]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    lappend changed_nets [$net getName]
    foreach driver [net_drivers $net] {
      if {[string match *dbITerm* $driver]} {
        lappend sweep [[$driver getInst] getName]
      }
    }
  }
}
check_d_pins $registers

# Placement at the centroid of each new cell's drivers and loads
proc neighbour_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal]} {
        lappend pins $other
      }
    }
    foreach bterm [$net getBTerms] {
      if {([$bterm getIoType] eq "INPUT") != [$iterm isOutputSignal]} {
        lappend pins $bterm
      }
    }
  }
  return $pins
}

proc centroid {pins placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach pin $pins {
    if {[string match *dbITerm* $pin] && [lsearch -exact $placed [$pin getInst]] < 0} {
      continue
    }
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set fixed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend fixed $inst
  }
}

# A new cell with pins of the old layout as neighbours sits at their centroid,
# so that an existing net, maybe a critical one, gets only a short stub. The
# cells between new cells are then spread evenly along their chains.
set placed $fixed
set floating {}
foreach inst $added {
  set point [centroid [neighbour_pins $inst] $fixed]
  if {$point eq ""} {
    lappend floating $inst
  } else {
    place_at $inst $point
    lappend placed $inst
  }
}
set waiting $floating
while {[llength $waiting] > 0} {
  set points {}
  foreach inst $waiting {
    lappend points [centroid [neighbour_pins $inst] $placed]
  }
  set still {}
  foreach inst $waiting point $points {
    if {$point eq ""} {
      lappend still $inst
    } else {
      place_at $inst $point
      lappend placed $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    error "patch: no placed neighbour for [lmap inst $still {$inst getName}]"
  }
  set waiting $still
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $floating {
    place_at $inst [centroid [neighbour_pins $inst] $placed]
  }
}

# Fill under and beside each new cell makes room for it; the gaps are filled
# again after routing
proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}
set fill_removed 0
foreach inst $added {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set margin [expr {2 * [$master getWidth]}]
  set x_low [expr {$x - $margin}]
  set x_high [expr {$x + [$master getWidth] + $margin}]
  set y_low [expr {$y - [$master getHeight]}]
  set y_high [expr {$y + 2 * [$master getHeight]}]
  foreach other [$block getInsts] {
    if {[lsearch -exact $added $other] >= 0 || ![is_fill $other]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      odb::dbInst_destroy $other
      incr fill_removed
    }
  }
}
puts "patch: $fill_removed fill cells taken out around the new cells"

# Legalize the new cells alone
set fixed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend fixed $inst
  }
}
set locked {}
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
connect_supplies

set added_names {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend added_names [format "%s (%s at %.3f %.3f)" [$inst getName] [[$inst getMaster] getName] [to_um $x] [to_um $y]]
}
puts "patch: [llength $added] cells added: [join $added_names {, }]"
puts "patch: [llength $removed] cells removed: [join $removed {, }]"

# Route the changed nets again
set changed_nets [lsort -unique $changed_nets]
set rerouted 0
set gone 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr gone
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "patch: [llength $changed_nets] nets changed, $rerouted routed again, $gone removed: [join $changed_nets {, }]"

global_route -end_incremental
detailed_route \
  -output_drc [stage_env BUILD]/6_patch_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
set ::markers -1
run_hook route_end
if {$::markers < 0} {
  set ::markers 0
  if {[file exists [stage_env BUILD]/6_patch_drc.rpt]} {
    set stream [open [stage_env BUILD]/6_patch_drc.rpt]
    set ::markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
}
puts "router: $::markers markers left"
if {$::markers > 0} {
  error "the patched layout has $::markers router markers"
}

# fill
filler_placement [setting fill_cells {}]
connect_supplies
check_placement -verbose
check_supply_grid

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
lassign [area_summary] cells taps macros
puts [format "fill: rows %.1f um2, cells and fill %.1f um2, taps %.1f um2, %.1f um2 left open" \
  $row_area $cells $taps [expr {$row_area - $cells - $taps}]]
if {$row_area - $cells - $taps > 0.01} {
  error "the rows are not filled"
}

# final checks
set report [stage_env BUILD]/6_patch_final_drc.rpt
file delete $report
detailed_route -check_only -output_drc $report
set markers 0
if {[file exists $report]} {
  set stream [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "router: $markers markers after fill"
set ::faults 0
run_hook finish_checks
set faults $::faults
puts "wiring: $faults faults"
if {$markers > 0 || $faults > 0} {
  error "the patched layout has $markers router markers and $faults wiring faults"
}
check_d_pins $registers

save_stage 6_patch

# Timing with extracted wires, as the ECO stage reads it
source [stage_env PLATFORM_DIR]/setRC.tcl
extract_parasitics -ext_model_file [stage_env PLATFORM_DIR]/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc [stage_env SDC_FUNC]
set_propagated_clock [all_clocks]
constrain_ports_per_corner
unset_case_analysis [get_ports scan_en]
puts [format "patch: worst slack max %.1f, min %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach flop $registers {
  set pin [get_pins [$flop getName]/D]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -to $pin -path_delay $delay]
    if {[llength $paths] == 0} {
      lappend slacks none
    } else {
      lappend slacks [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
    }
  }
  puts "patch: [$flop getName]/D slack max [lindex $slacks 0], min [lindex $slacks 1]"
}

report_elapsed 6_patch $stage_start
