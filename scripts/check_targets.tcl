# Targets of a finished level that sign-off does not measure: SLVT share, size,
# utilization of the routed tile, and the ring hops as register to register.
# Run in OpenROAD with BLOCK, DEF, TECH_LEF, SC_LEFS, MACRO_LEFS and BLOCK_LEFS set,
# and SIZE_OUT (tile) or TILE_SIZE (top) for the block's count; exits 1 on any miss.

set max_slvt_share 0.32
set want_utilization 0.48
set want_utilization_tolerance 0.01
set ring_ports {ring_in_valid ring_in_data ring_out_valid ring_out_data}

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}
proc pass {text} {
  puts "ok   $text"
}

foreach name {BLOCK DEF TECH_LEF SC_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)]} {
    puts "MISS the environment variable $name is not set"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $block_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}
proc pass_through {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc sequential {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# SLVT share of the logic cells
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$logic_cells == 0} {
  miss "no logic cells in $::env(DEF)"
} else {
  set share [expr {double($slvt_cells) / $logic_cells}]
  set text [format "SLVT share %.1f%% (%d of %d cells), at most %.0f%%" \
    [expr {100.0 * $share}] $slvt_cells $logic_cells [expr {100.0 * $max_slvt_share}]]
  if {$share > $max_slvt_share} {
    miss $text
  } else {
    pass $text
  }
}

# Walks from a net through buffers and inverters; returns the pins where it ends
proc loads_through_buffers {net} {
  set ends {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[pass_through [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends $bterm
      }
    }
  }
  return $ends
}

proc driver_through_buffers {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return $bterm
        }
      }
      return ""
    }
    set inst [$driver getInst]
    if {![pass_through [$inst getMaster]]} {
      return $driver
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
}

proc term_name {term} {
  if {[string match *dbITerm* $term]} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [$term getName]
}

# A register's D pin, or the enable of the clock gate that clocks the bank which
# captures the hop's data
proc register_data_pin {term} {
  if {[string match *dbBTerm* $term]} {
    return 0
  }
  set master [[$term getInst] getMaster]
  set pin [[$term getMTerm] getName]
  return [expr {([sequential $master] && $pin eq "D") \
    || ([string match ICG* [$master getName]] && $pin eq "ENA")}]
}

# A synchronous reset, or a clock gate's enable during reset, is a two-input gate
# with rst_n on its other input, in front of register data pins alone
proc reset_gate_to_registers {term} {
  if {[string match *dbBTerm* $term]} {
    return 0
  }
  set inst [$term getInst]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 2 || [llength $outputs] != 1} {
    return 0
  }
  foreach input $inputs {
    if {$input eq $term} {
      continue
    }
    set source [driver_through_buffers [$input getNet]]
    if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "rst_n"} {
      return 0
    }
  }
  set ends [loads_through_buffers [[lindex $outputs 0] getNet]]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {![register_data_pin $end]} {
      return 0
    }
  }
  return 1
}

# Size of the routed level, and for the top the whole block with its eight tiles.
# The requirements estimate about 196,000 placed cells and 72 SRAM macros; only
# the macro count and the tile count are bound.
set size [dict create cells 0 taps 0 fill 0 macros 0 tiles 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "sbe_tile"} {
    dict incr size tiles
  } elseif {[$master isBlock]} {
    dict incr size macros
  } elseif {[regexp {^TAP} $name]} {
    dict incr size taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr size fill
  } else {
    dict incr size cells
  }
}
set size_text [format "%d cells, %d taps, %d fill and decap cells, %d macros" \
  [dict get $size cells] [dict get $size taps] [dict get $size fill] [dict get $size macros]]

if {$::env(BLOCK) eq "sbe_tile"} {
  if {[dict get $size macros] != 9} {
    miss "routed tile: $size_text, 9 macros expected"
  } else {
    pass "routed tile: $size_text"
  }
  if {[info exists ::env(SIZE_OUT)]} {
    set stream [open $::env(SIZE_OUT) w]
    puts $stream $size
    close $stream
  }
} else {
  set tile_size {}
  if {![info exists ::env(TILE_SIZE)] || [catch {
    set stream [open $::env(TILE_SIZE)]
    set tile_size [read $stream]
    close $stream
  }] || ![dict exists $tile_size cells]} {
    miss "no size of the routed tile (TILE_SIZE)"
  } else {
    set tiles [dict get $size tiles]
    set block_cells [expr {[dict get $size cells] + $tiles * [dict get $tile_size cells]}]
    set block_taps [expr {[dict get $size taps] + $tiles * [dict get $tile_size taps]}]
    set block_macros [expr {[dict get $size macros] + $tiles * [dict get $tile_size macros]}]
    pass "routed top: $size_text, $tiles tiles"
    set text [format "routed block: %d cells (top %d and %d x %d), %d taps, %d SRAM macros; about 196,000 cells and 72 macros estimated" \
      $block_cells [dict get $size cells] $tiles [dict get $tile_size cells] $block_taps $block_macros]
    if {$tiles != 8 || $block_macros != 72} {
      miss "$text, 8 tiles and 72 macros expected"
    } else {
      pass $text
    }
  }
}

if {$::env(BLOCK) eq "sbe_tile"} {
  # Utilization of the routed tile
  # The core is the box that the rows and the macro columns fill together
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend x0 [$box xMin]
      lappend y0 [$box yMin]
      lappend x1 [$box xMax]
      lappend y1 [$box yMax]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend x0 [$box xMin]
    lappend y0 [$box yMin]
    lappend x1 [$box xMax]
    lappend y1 [$box yMax]
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set core_area [expr {double([tcl::mathfunc::max {*}$x1] - [tcl::mathfunc::min {*}$x0]) \
    * ([tcl::mathfunc::max {*}$y1] - [tcl::mathfunc::min {*}$y0]) / $dbu / $dbu}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[regexp {^TAP} [$master getName]]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set utilization [expr {($cells + $taps + $macros) / $core_area}]
  set text [format "utilization %.1f%% of the core (cells %.1f, taps %.1f, macros %.1f over %.1f um2), %.0f%% wanted" \
    [expr {100.0 * $utilization}] $cells $taps $macros $core_area [expr {100.0 * $want_utilization}]]
  if {abs($utilization - $want_utilization) > $want_utilization_tolerance} {
    miss $text
  } else {
    pass $text
  }

  # Each ring input ends on register data pins alone, each ring output starts at a register
  set ring_misses 0
  set ring_bits 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(ring_in|ring_out)_} $name]} {
      continue
    }
    incr ring_bits
    set net [$bterm getNet]
    if {[string match ring_in_* $name]} {
      set ends [loads_through_buffers $net]
      if {![llength $ends]} {
        miss "$name drives nothing"
        incr ring_misses
      }
      foreach end $ends {
        if {![register_data_pin $end] && ![reset_gate_to_registers $end]} {
          miss "$name reaches [term_name $end], not a register's D pin"
          incr ring_misses
        }
      }
    } else {
      set driver [driver_through_buffers $net]
      if {$driver eq "" || [string match *dbBTerm* $driver] \
          || ![sequential [[$driver getInst] getMaster]]} {
        miss "$name is not driven by a register ([expr {$driver eq "" ? "nothing" : [term_name $driver]}])"
        incr ring_misses
      }
    }
  }
  if {$ring_bits == 0} {
    miss "no ring ports"
  } elseif {$ring_misses == 0} {
    pass "$ring_bits ring ports: inputs end on register D pins, outputs start at registers"
  }
} else {
  # Each hop joins tile t's ring outputs to tile t+1's ring inputs through buffers alone
  set hop_misses 0
  set hop_bits 0
  for {set tile 0} {$tile < 8} {incr tile} {
    set next [expr {($tile + 1) % 8}]
    set source [$block findInst u_tile$tile]
    set sink [$block findInst u_tile$next]
    if {$source eq "NULL" || $sink eq "NULL"} {
      miss "no instance u_tile$tile or u_tile$next"
      incr hop_misses
      continue
    }
    foreach iterm [$source getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match ring_out_* $pin]} {
        continue
      }
      incr hop_bits
      set want [string map {ring_out_ ring_in_} $pin]
      set ends [loads_through_buffers [$iterm getNet]]
      set names [lmap end $ends {term_name $end}]
      if {$names ne [list "u_tile$next/$want"]} {
        set reached [expr {[llength $names] ? [join $names {, }] : "nothing"}]
        miss "u_tile$tile/$pin reaches $reached, expected u_tile$next/$want alone"
        incr hop_misses
      }
    }
  }
  if {$hop_bits != 8 * 65} {
    miss "$hop_bits ring output bits found, 520 expected"
  } elseif {$hop_misses == 0} {
    pass "8 ring hops of 65 bits, each from one tile's ring_out pin to the next tile's ring_in pin through buffers alone"
  }
}

if {$misses} {
  puts "check_targets: $misses misses"
  exit 1
}
puts "check_targets: all targets met"
exit 0
