# Top floorplan: two rows of four tiles over a strip of shared logic on the south edge

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name; is its abstract read?"
  }
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

proc tile_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} {
      continue
    }
    if {![regexp $::tile_name_regexp [$inst getName] -> index]} {
      error "tile [$inst getName] does not match $::tile_name_regexp"
    }
    if {[dict exists $found $index]} {
      error "two tiles with index $index"
    }
    dict set found $index $inst
  }
  set expected {}
  for {set index 0} {$index < 2 * $::tile_columns} {incr index} {
    lappend expected $index
  }
  if {[lsort -integer [dict keys $found]] ne $expected} {
    error "tiles found: [lsort -integer [dict keys $found]], expected $expected"
  }
  return $found
}

# South edge of tile row 0, which is also the top of the strip plus its gap
proc tile_row_bottom {} {
  return [expr {$::die_margin_y + $::strip_height + $::strip_gap}]
}

# Width from the tile row, height from the strip, the two tile rows and the
# channel between them. Rows are kept in the strip and in the channel between
# the tile rows, which holds the repeaters of the wires to row 1 and of the folds.
proc make_outline {} {
  lassign [master_size $::partition_master] tile_width tile_height
  set die_width [expr {2 * $::tile_margin_x + $::tile_columns * $tile_width \
    + ($::tile_columns - 1) * $::tile_channel_x}]
  set die_height [expr {[tile_row_bottom] + 2 * $tile_height + $::tile_channel_y + $::tile_margin_north}]

  initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $::die_margin_x $::die_margin_y \
      [expr {$die_width - $::die_margin_x}] [expr {$die_height - $::die_margin_y}]] \
    -site $::site_name

  set strip_top [to_dbu [expr {$::die_margin_y + $::strip_height}]]
  set channel_bottom [to_dbu [expr {[tile_row_bottom] + $tile_height + $::macro_halo_y}]]
  set channel_top [to_dbu [expr {[tile_row_bottom] + $tile_height + $::tile_channel_y - $::macro_halo_y}]]
  set removed 0
  set channel_rows 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $strip_top} {
      continue
    }
    if {$::channel_repeater_rows && [$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
      incr channel_rows
      continue
    }
    odb::dbRow_destroy $row
    incr removed
  }
  # A blockage keeps the global placer out of the channel, so that no strip logic
  # is drawn away from the strip. The placement stage lifts it before repair.
  if {$channel_rows > 0} {
    odb::dbBlockage_create [ord::get_db_block] [to_dbu $::die_margin_x] $channel_bottom \
      [to_dbu [expr {$die_width - $::die_margin_x}]] $channel_top
  }
  set rows [expr {[llength [[ord::get_db_block] getRows]] - $channel_rows}]
  if {$rows == 0} {
    error "no row is left in the strip"
  }

  lassign [area_summary] cells taps macros
  set strip_width [expr {$die_width - 2 * $::die_margin_x}]
  puts [format "outline: die %.3f x %.3f um, tiles %.3f x %.3f um, channels %.2f and %.2f um" \
    $die_width $die_height $tile_width $tile_height $::tile_channel_x $::tile_channel_y]
  puts [format "outline: strip %.3f x %.3f um in %d rows, %d rows in the channel between the tile rows (%d removed), cells %.1f um2, %.1f%% of the strip" \
    $strip_width $::strip_height $rows $channel_rows $removed $cells \
    [expr {100.0 * $cells / ($strip_width * $::strip_height)}]]
}

# First track and pitch of a layer's preferred direction
proc track_pattern {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  return [list [to_um [lindex $tracks 0]] [to_um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]]
}

proc fix_tile {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Row 0 holds tiles 0 to 3 from west to east in R0 and row 1 holds tiles 7 to 4
# in MY, so the ring runs east in row 0, west in row 1 and folds at both ends.
# Tile origins in row 0 sit on the south pin layer's pitch, so the tile's pins
# fall on the top's tracks. A mirrored tile needs a shift of half a pitch for the
# same, because the tracks are not symmetric about the tile's middle.
proc place_block_macros {} {
  lassign [master_size $::partition_master] tile_width tile_height
  lassign [track_pattern $::south_pin_layer] track_offset track_pitch
  set step [expr {$tile_width + $::tile_channel_x}]
  set row0_y [tile_row_bottom]
  set row1_y [expr {$row0_y + $tile_height + $::tile_channel_y}]

  set grid_error [expr {fmod($::tile_margin_x + 1e-6, $track_pitch)}]
  if {$grid_error > 2e-6 || fmod($step + 1e-6, $track_pitch) > 2e-6} {
    error "tile origins miss the $::south_pin_layer pitch of $track_pitch um"
  }
  set mirror_shift [expr {fmod(2 * $track_offset - $tile_width - $::tile_margin_x, $track_pitch)}]
  if {$mirror_shift < 0} {
    set mirror_shift [expr {$mirror_shift + $track_pitch}]
  }

  dict for {index inst} [tile_instances] {
    if {$index < $::tile_columns} {
      set x [expr {$::tile_margin_x + $index * $step}]
      fix_tile $inst $x $row0_y R0
    } else {
      set column [expr {2 * $::tile_columns - 1 - $index}]
      set x [expr {$::tile_margin_x + $column * $step + $mirror_shift}]
      fix_tile $inst $x $row1_y MY
    }
    puts [format "tile %d: %s at (%.3f, %.3f) %s" $index [$inst getName] \
      {*}[lmap value [$inst getLocation] {to_um $value}] [$inst getOrient]]
  }
}

# Ports matching a pattern, by name and then by bit
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
      continue
    }
    set bit -1
    regexp {\[(\d+)\]$} $name -> bit
    lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}]
}

# Strip x range left over for the south pins, east of the register file
proc south_pin_span {} {
  set core [[ord::get_db_block] getCoreArea]
  set left [expr {[to_um [$core xMin]] + $::register_file_width}]
  set right [expr {[to_um [$core xMax]] - $::stream_pin_margin}]
  return [list $left $right]
}

proc place_south_pins {names left right} {
  if {[llength $names] == 0} {
    error "no pins for the south edge between $left and $right"
  }
  set step [expr {($right - $left) / [llength $names]}]
  set x [expr {$left + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::south_pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# South edge from west to east: the tile chains' scan inputs and chain 4, the
# stream input, the clock, reset, scan enable and chain 5 in the middle, then the
# stream output and the interrupt. The AHB port and its clock and reset are on
# the west edge beside the register file, the tile chains' scan outputs on the
# west edge between the tile rows.
proc place_block_pins {} {
  lassign [south_pin_span] left right
  set middle [expr {($left + $right) / 2}]
  set pitch 0.96

  set west_scan {}
  for {set chain 0} {$chain <= 4} {incr chain} {
    lappend west_scan "scan_in\[$chain\]"
    if {$chain == 4} {
      lappend west_scan "scan_out\[$chain\]"
    }
  }
  set west_end [expr {$left + $pitch * [llength $west_scan]}]
  place_south_pins $west_scan $left $west_end

  set center [list clk rst_n scan_en "scan_in\[5\]" "scan_out\[5\]"]
  set half [expr {$pitch * [llength $center] / 2}]
  place_south_pins $center [expr {$middle - $half}] [expr {$middle + $half}]

  set stream_in [concat [ports_matching s_axis_tdata*] s_axis_tvalid s_axis_tlast s_axis_tready]
  place_south_pins $stream_in [expr {$west_end + $::stream_pin_margin}] \
    [expr {$middle - $half - $::stream_pin_margin}]

  set stream_out [concat m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready irq_done [ports_matching m_axis_tdata*]]
  place_south_pins $stream_out [expr {$middle + $half + $::stream_pin_margin}] $right

  # The tile chains end in tile 7, the west tile of the upper row, so their
  # scan outputs leave on the west edge in the channel between the tile rows.
  # From the south edge they would cross tile 0 in one hop of about 230 um.
  lassign [master_size $::partition_master] tile_width tile_height
  set channel_bottom [expr {[tile_row_bottom] + $tile_height}]
  set step [expr {$::tile_channel_y / 4}]
  set y [expr {$channel_bottom + $step / 2}]
  for {set chain 0} {$chain < 4} {incr chain} {
    place_pin -pin_name "scan_out\[$chain\]" -layer $::west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }

  set core [[ord::get_db_block] getCoreArea]
  set bottom [expr {[to_um [$core yMin]] + 1.0}]
  set top [expr {$::die_margin_y + $::strip_height - 1.0}]
  set west [concat hclk hresetn [ports_matching ahb_h*]]
  set step [expr {($top - $bottom) / [llength $west]}]
  set y [expr {$bottom + $step / 2}]
  foreach name $west {
    place_pin -pin_name $name -layer $::west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }

  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
  }
  guide_registers
}

# Flops within two cells of a port: its loads for an input, its driver for an output
proc port_registers {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set registers {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match *DFF* [[$inst getMaster] getName]]} {
          lappend registers $inst
          continue
        }
        foreach pin [$inst getITerms] {
          set onward [expr {$input ? [$pin isOutputSignal] : [$pin isInputSignal]}]
          if {$onward && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    if {[llength $registers] > 0} {
      return [lsort -unique $registers]
    }
    set nets $next
  }
  return {}
}

proc guide_region {name x0 y0 x1 y1 members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# The stream data registers are held in slices along the south edge, each under
# the pins of its 32 bits, and the register file at the west end under the AHB
# pins. Left free, the placer draws the port registers toward the loader and
# result logic in the middle of the strip, away from their pins.
proc guide_registers {} {
  set core [[ord::get_db_block] getCoreArea]
  set bottom [to_um [$core yMin]]
  set top [expr {$bottom + $::stream_register_height}]

  set guided 0
  foreach pattern {s_axis_tdata m_axis_tdata} {
    set ports [ports_matching $pattern*]
    for {set slice 0} {$slice * 32 < [llength $ports]} {incr slice} {
      set names [lrange $ports [expr {$slice * 32}] [expr {$slice * 32 + 31}]]
      set xs [lmap name $names {port_x $name}]
      set members {}
      foreach name $names {
        lappend members {*}[port_registers $name]
      }
      if {[llength $members] == 0} {
        error "no registers found at the pins of $pattern slice $slice"
      }
      set members [lsort -unique $members]
      guide_region ${pattern}_guide_$slice [expr {[tcl::mathfunc::min {*}$xs] - 1.0}] $bottom \
        [expr {[tcl::mathfunc::max {*}$xs] + 1.0}] $top $members
      incr guided [llength $members]
    }
  }

  set register_file {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_regs.* [$inst getName]]} {
      lappend register_file $inst
    }
  }
  if {[llength $register_file] == 0} {
    error "no register file flops (u_regs.*)"
  }
  set x0 [to_um [$core xMin]]
  guide_region register_file_guide $x0 $bottom [expr {$x0 + $::register_file_width}] \
    [expr {$::die_margin_y + $::strip_height}] $register_file
  puts "register guides: $guided stream registers under their pins, [llength $register_file] register file flops"
}
