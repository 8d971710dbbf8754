# Tile floorplan: macro columns on the west and east edges, logic in the band between

proc coupling_macros {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::coupling_master} {
      continue
    }
    set indices [regexp -all -inline $::coupling_index_regexp [$inst getName]]
    if {$indices eq ""} {
      error "no macro index in [$inst getName]"
    }
    set index [lindex $indices end]
    if {[dict exists $found $index]} {
      error "two coupling macros with index $index"
    }
    dict set found $index $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
    error "coupling macros found: [dict keys $found], expected 0 to 7"
  }
  return $found
}

proc state_macro {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::state_master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $::state_master, found [llength $found]"
  }
  return [lindex $found 0]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# The height is set by the macro column and the strap pitch; the width by the cell area.
proc make_outline {} {
  lassign [area_summary] cells taps macros
  set row_height 0
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::site_name]
    if {$site ne "NULL"} {
      set row_height [to_um [$site getHeight]]
    }
  }
  set core_height [expr {$::die_height - 2 * $::die_margin_y}]
  set rows [expr {round($core_height / $row_height)}]

  # Taps are not placed yet: allow four a row, two endcaps and up to two taps
  set tap_area [expr {[master_area [[ord::get_db] findMaster $::tap_master]] * $rows * 4}]
  set needed [expr {$macros + (1.0 + $::cell_growth) * $cells + $tap_area}]
  set core_width [round_up [expr {$needed / ($::target_utilization * $core_height)}] $::width_step]
  set die_width [expr {$core_width + 2 * $::die_margin_x}]
  if {$die_width > $::max_die_width + 1e-6} {
    puts [format "outline: %.3f um wanted, held at the outline goal's %.3f um" $die_width $::max_die_width]
    set die_width $::max_die_width
    set core_width [expr {$die_width - 2 * $::die_margin_x}]
  }

  puts [format "outline: cells %.1f um2 (+%.0f%%), taps about %.1f um2, macros %.1f um2" \
    $cells [expr {100 * $::cell_growth}] $tap_area $macros]
  puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $::die_height]

  initialize_floorplan \
    -die_area [list 0 0 $die_width $::die_height] \
    -core_area [list $::die_margin_x $::die_margin_y \
      [expr {$die_width - $::die_margin_x}] [expr {$::die_height - $::die_margin_y}]] \
    -site $::site_name
}

# Band between the macro columns, in microns
proc center_band {} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [master_size $::coupling_master] macro_width
  set left [expr {[to_um [$core xMin]] + $macro_width + $::macro_halo_x}]
  set right [expr {[to_um [$core xMax]] - $macro_width - $::macro_halo_x}]
  return [list $left [to_um [$core yMin]] $right [to_um [$core yMax]]]
}

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Macros 0 to 3 on the west edge with their pins facing east (MY), 4 to 7 on the
# east edge facing west (R0), each column stacked from south to north.
proc place_block_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_left [to_um [$core xMin]]
  set core_right [to_um [$core xMax]]
  set core_bottom [to_um [$core yMin]]
  set core_height [to_um [$core dy]]
  lassign [master_size $::coupling_master] macro_width macro_height
  set column_height [expr {4 * $macro_height + 3 * $::macro_gap}]
  if {$column_height > $core_height} {
    error "macro column of $column_height um does not fit a core of $core_height um"
  }
  set column_bottom [expr {$core_bottom + ($core_height - $column_height) / 2}]

  dict for {index inst} [coupling_macros] {
    set y [expr {$column_bottom + ($index % 4) * ($macro_height + $::macro_gap)}]
    if {$index < 4} {
      fix_macro $inst $core_left $y MY
    } else {
      fix_macro $inst [expr {$core_right - $macro_width}] $y R0
    }
  }

  # State macro centred across the band, beside the update unit. Its height is
  # moved to the nearest M6 VSS and VDD pair, so that both straps cross it and
  # its current climbs straight from the M4 bars to M6.
  lassign [center_band] left bottom right top
  lassign [master_size $::state_master] state_width state_height
  set x [expr {($left + $right - $state_width) / 2}]
  set target [expr {$bottom + $::state_macro_height * ($top - $bottom)}]
  set pair_center [expr {$::m6_strap_offset + ($::m6_strap_width + $::m6_strap_spacing) / 2}]
  set period [expr {round(($target - $bottom - $pair_center) / $::m6_strap_pitch)}]
  set y [expr {$bottom + $pair_center + $period * $::m6_strap_pitch - $state_height / 2}]
  fix_macro [state_macro] $x $y R0

  guide_t1_groups
}

# Group of coupling macro m in the T1 stage: its group sum register, its 16 sign
# select bits and, in the local block, its self mask bits
proc t1_group {name} {
  if {[regexp {^u_field_tree\.group_sum_q\\\[(\d+)\\\]} $name -> group]} {
    return $group
  }
  if {[regexp {^(u_sign_store\.select_signs|u_field_tree\.self_mask)\\\[(\d+)\\\]} $name -> register bit]} {
    return [expr {$bit / 16}]
  }
  return ""
}

# The T1 registers are held in a strip beside their macro. Left free, the placer
# pulls the group sum registers toward the half sums near the south pins, which
# stretches the read path by up to 80 um; in the strip the long wires fall in
# T2, which has most of a cycle to spare.
proc guide_t1_groups {} {
  set block [ord::get_db_block]
  lassign [center_band] left bottom right top
  set groups {}
  dict for {index macro} [coupling_macros] {
    set box [$macro getBBox]
    if {$index < 4} {
      set x0 [to_dbu $left]
      set x1 [to_dbu [expr {$left + $::t1_guide_width}]]
    } else {
      set x0 [to_dbu [expr {$right - $::t1_guide_width}]]
      set x1 [to_dbu $right]
    }
    set region [odb::dbRegion_create $block t1_guide_$index]
    odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
    dict set groups $index [odb::dbGroup_create $region t1_group_$index]
  }
  set members 0
  foreach inst [$block getInsts] {
    set group [t1_group [$inst getName]]
    if {$group ne "" && [dict exists $groups $group]} {
      [dict get $groups $group] addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no T1 register found for the guides"
  }
  puts "t1 guides: $members registers in [dict size $groups] strips"
}

# Supply strap shapes on one layer, as {bottom top} in microns
proc strap_spans {layer_name} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [to_um [$box yMin]] [to_um [$box yMax]]]
        }
      }
    }
  }
  return $spans
}

# Tracks of the ring pin layer that keep clear of the supply straps
proc free_ring_tracks {bottom top} {
  set layer [[[ord::get_db] getTech] findLayer $::ring_pin_layer]
  set clear [expr {[to_um [$layer getSpacing]] + [to_um [$layer getWidth]] / 2 + [to_um [$layer getPitch]]}]
  set straps [strap_spans $::ring_pin_layer]
  set tracks {}
  foreach y [[[ord::get_db_block] findTrackGrid $layer] getGridY] {
    set y [to_um $y]
    if {$y < $bottom || $y > $top} {
      continue
    }
    set free 1
    foreach span $straps {
      lassign $span low high
      if {$y > $low - $clear && $y < $high + $clear} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $y
    }
  }
  return $tracks
}

# Ring pins face each other across the channel: in[i] on the west edge and out[i]
# on the east edge share a height, in a few strap periods around the middle.
proc place_ring_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [to_um [$die dx]]
  set middle [expr {[to_um [$die dy]] / 2}]
  set half_span [expr {$::ring_pin_periods * $::m6_strap_pitch / 2}]
  set tracks [free_ring_tracks [expr {$middle - $half_span}] [expr {$middle + $half_span}]]

  set names [list valid]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "data\[$bit\]"
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  if {$step < 2} {
    error "[llength $tracks] free M6 tracks for [llength $names] ring pins"
  }
  set position 0
  foreach name $names {
    set y [lindex $tracks [expr {int($position * $step)}]]
    place_pin -pin_name ring_in_$name -layer $::ring_pin_layer -location [list 0 $y] \
      -force_to_die_boundary
    place_pin -pin_name ring_out_$name -layer $::ring_pin_layer -location [list $die_width $y] \
      -force_to_die_boundary
    incr position
  }
}

# Scan pins sit below the strip of the band that their chain covers
proc place_scan_pins {} {
  lassign [center_band] left bottom right top
  set strip [expr {($right - $left) / $::scan_chain_count}]
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set x [expr {$left + ($chain + 0.5) * $strip}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $::south_pin_layer \
      -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $::south_pin_layer \
      -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
  }
}

# All other pins on the south edge of the band
proc place_block_pins {} {
  place_ring_pins
  place_scan_pins
  foreach {name x} $::south_pin_places {
    place_pin -pin_name $name -layer $::south_pin_layer -location [list $x 0] \
      -force_to_die_boundary
  }
  set open 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      incr open
    }
  }
  if {$open == 0} {
    return
  }
  lassign [center_band] left bottom right top
  set die [[ord::get_db_block] getDieArea]
  set die_width [to_um [$die dx]]
  place_pins \
    -hor_layers $::side_pin_layer \
    -ver_layers $::south_pin_layer \
    -corner_avoidance 0 \
    -exclude left:* \
    -exclude right:* \
    -exclude top:* \
    -exclude bottom:0-[format %.3f $left] \
    -exclude bottom:[format %.3f $right]-[format %.3f $die_width]
}
