# Shared procedures of the layout stages

proc stage_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the environment variable $name is not set"
  }
  return $::env($name)
}

# Optional environment variable, empty when unset
proc optional_env {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Block setting with a default for blocks whose setup leaves it out
proc setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  return $default
}

# Hardened partitions come last, after the kit's cells and macros
proc read_physical_views {} {
  read_lef [stage_env TECH_LEF]
  foreach lef [concat [stage_env SC_LEFS] [stage_env MACRO_LEFS] [optional_env BLOCK_LEFS]] {
    read_lef $lef
  }
}

# A hardened partition's slow view, where the level has one, comes last
proc read_slow_corner {} {
  foreach lib [concat [stage_env LIBS_SS] [stage_env MACRO_LIBS] [optional_env BLOCK_LIBS]] {
    read_liberty $lib
  }
}

proc block_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
  return [expr {round($microns * [block_dbu])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [block_dbu]}]
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc round_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Areas by kind: logic cells, taps and endcaps, macros
proc area_summary {} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $taps $macros]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
}

proc report_utilization {} {
  lassign [area_summary] cells taps macros
  set core [core_area]
  set percent [expr {100.0 * ($cells + $taps + $macros) / $core}]
  puts [format "utilization: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, %.2f%%" \
    $cells $taps $macros $core $percent]
  return $percent
}

proc save_stage {stage} {
  set build [stage_env BUILD]
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "saved $build/$stage.odb and $stage.def"
}

proc report_elapsed {stage start} {
  puts [format "elapsed %s: %d s" $stage [expr {[clock seconds] - $start}]]
}

# Tool-specific steps live in the tool layer as hooks; a tool without the hook
# leaves the step out and the variables it would set at their defaults.
proc run_hook {name} {
  set folder [optional_env HOOK_DIR]
  if {$folder eq "" || ![file exists $folder/$name.tcl]} {
    puts "hook $name: none"
    return 0
  }
  uplevel #0 [list source $folder/$name.tcl]
  return 1
}

# Hold repair. The kit's delay cells (HOLD_CELLS) are free for this repair
# alone and barred again after it, so that setup and design rule repair never
# take them. A hook may give the repair flags of its own (hold_repair_flags).
proc repair_hold {margin} {
  set cells [optional_env HOLD_CELLS]
  set ::hold_repair_flags {}
  run_hook hold_repair
  if {$cells ne ""} {
    unset_dont_use $cells
  }
  set failed [catch {repair_timing -hold -hold_margin $margin {*}$::hold_repair_flags} message options]
  if {$cells ne ""} {
    set_dont_use $cells
  }
  if {$failed} {
    return -options $options $message
  }
}

# The technology LEF gives the cut layers no resistance, so extraction would
# leave every via at 0 ohm while sign-off extracts with the platform's figures.
# The platform's RC script has them for the estimates, in kilohms.
proc set_cut_resistance {} {
  set stream [open [stage_env PLATFORM_DIR]/setRC.tcl]
  set text [read $stream]
  close $stream
  set count 0
  foreach {match layer resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "the platform's RC script names $layer, which the technology lacks"
    }
    $cut setResistance [expr {1000.0 * $resistance}]
    incr count
  }
  if {$count == 0} {
    error "no via resistance in [stage_env PLATFORM_DIR]/setRC.tcl"
  }
}

# A buffer that is a port's only buffer: sign-off wants one at every port
proc port_buffer {inst} {
  foreach term {A Y} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Hold buffers of the hold plan, which sign-off's timer found the paths could
# spare. This tool reads those paths' hold tighter, so the nets they joined are
# held from hold repair.
proc take_planned_hold_buffers {file} {
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set block [ord::get_db_block]
  set taken 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL" || [port_buffer $inst]} {
      continue
    }
    set nets {}
    foreach term {A Y} {
      lappend nets [[[$inst findITerm $term] getNet] getName]
    }
    remove_buffers [list $name]
    foreach net_name $nets {
      lappend ::trimmed_nets $net_name
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        set_dont_touch [get_nets $net_name]
      }
    }
    incr taken
  }
  puts "eco: $taken of [llength $names] hold buffers of the hold plan taken out"
}
