# Stage 4e: timing repair on the routed block with extracted wires

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl
source $flow_dir/[stage_env BLOCK]/clock.tcl
source $flow_dir/[stage_env BLOCK]/eco.tcl
if {[file exists $flow_dir/[stage_env BLOCK]/route.tcl]} {
  source $flow_dir/[stage_env BLOCK]/route.tcl
}
source $flow_dir/lib/power_grid.tcl
source $flow_dir/lib/corners.tcl

read_physical_views
read_both_corners
read_db [stage_env BUILD]/4_route.odb
source [stage_env PLATFORM_DIR]/setRC.tcl
set_wire_rc -clock -layer $clock_net_layer
set_dont_use [stage_env DONT_USE_CELLS]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival, which the SDC finds on
# the extracted tree, so it is read again after every extraction.
proc extract_and_constrain {{spef ""}} {
  if {$spef ne ""} {
    read_spef $spef
  } else {
    extract_parasitics -ext_model_file [stage_env PLATFORM_DIR]/rcx_patterns.rules -for_timing
  }
  read_sdc [stage_env SDC_FUNC]
  set_propagated_clock [all_clocks]
  constrain_ports_per_corner
  unset_case_analysis [get_ports scan_en]
  set_max_transition $::output_max_transition [all_outputs]
  set_max_fanout $::max_fanout [current_design]
}

proc report_slacks {when} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco %s: worst slack max %.1f, min %.1f" $when $setup $hold]
  return [list $setup $hold]
}

# Hold padding on setup misses
# Hold repair in the earlier stages pads paths on estimated wires. On the
# extracted layout some input paths carry more padding than the fast corner
# needs, and it costs them setup. A hold buffer on a path that misses setup
# is taken out when every path through it keeps the hold margin without its
# delay. The nets it joined are routed again.
proc trim_hold_buffers {setup_margin hold_margin} {
  set candidates {}
  set_case_analysis 0 [get_ports scan_en]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $inst] && $inst ni $candidates} {
        lappend candidates $inst
      }
    }
  }
  unset_case_analysis [get_ports scan_en]

  set removed 0
  foreach inst $candidates {
    set hold [find_timing_paths -through [get_pins $inst/Y] -path_delay min -corner fast]
    if {$hold eq ""} {
      continue
    }
    set input ""
    set output ""
    foreach point [get_property $hold points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq "$inst/A"} {
        set input [get_property $point arrival]
      } elseif {$name eq "$inst/Y"} {
        set output [get_property $point arrival]
      }
    }
    if {$input eq "" || $output eq ""} {
      continue
    }
    if {[get_property $hold slack] - ($output - $input) < $hold_margin} {
      continue
    }
    set db_inst [[ord::get_db_block] findInst $inst]
    if {[port_buffer $db_inst]} {
      continue
    }
    foreach term {A Y} {
      lappend ::trimmed_nets [[[$db_inst findITerm $term] getNet] getName]
    }
    remove_buffers [list $inst]
    incr removed
  }
  puts "eco: $removed of [llength $candidates] hold buffers on setup misses taken out"
}

# Port buffers on setup misses
# The flow puts the smallest buffer on every port. Where a port's path still
# misses the setup margin and its buffer is still smaller than the given one,
# that size takes its place in the same threshold flavor, as long as the paths
# through it keep the hold margin, and stays so: hold repair had sized such
# buffers down again.
proc size_port_buffers {setup_margin hold_margin bigger} {
  set candidates {}
  set_case_analysis 0 [get_ports scan_en]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {([string match input* $inst] || [string match output* $inst]) && $inst ni $candidates} {
        lappend candidates $inst
      }
    }
  }
  unset_case_analysis [get_ports scan_en]

  set sized 0
  regexp {^BUFx(\d+)} $bigger -> wanted
  foreach inst $candidates {
    set master [get_property [get_cells $inst] ref_name]
    if {![regexp {^BUFx(\d+)[a-z]*_(ASAP7_75t_\w+)$} $master -> drive flavor] || $drive >= $wanted} {
      continue
    }
    set bigger_here [regsub {ASAP7_75t_\w+$} $bigger $flavor]
    set hold [find_timing_paths -through [get_pins $inst/Y] -path_delay min -corner fast]
    if {$hold ne "" && [get_property $hold slack] < $hold_margin + 5} {
      continue
    }
    replace_cell $inst $bigger_here
    set_dont_touch [get_cells $inst]
    incr sized
  }
  puts "eco: $sized of [llength $candidates] port buffers on setup misses sized up to $bigger"
}

# Each round repairs the routed layout and routes it again. A second round
# takes out the hold padding that the first round's legalizing and routing
# left on paths that still miss setup.
for {set round 1} {$round <= [setting eco_rounds 1]} {incr round} {
  if {$round == 1} {
    extract_and_constrain [stage_env BUILD]/4_route.spef
  } else {
    extract_and_constrain
  }
  lassign [report_slacks "before round $round"] setup hold
  set ::trimmed_nets {}
  if {$setup >= $eco_setup_margin && $hold >= 0 && [sta::max_slew_violation_count] == 0} {
    puts "eco: no repair needed in round $round"
    break
  }

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {$round == 1} {
    take_planned_hold_buffers [stage_env BUILD]/4_route.holdplan
  }
  if {$setup < $eco_setup_margin} {
    trim_hold_buffers $eco_setup_margin $eco_hold_margin
    size_port_buffers $eco_setup_margin $eco_hold_margin [setting eco_port_buffer BUFx4_ASAP7_75t_L]
  }
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_hold $eco_hold_margin

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  connect_supplies

  # Every net on a new, resized or moved cell is routed again
  set changed 0
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rerouted $net] < 0} {
        lappend rerouted $net
      }
    }
  }
  foreach name $::trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [lsearch -exact $rerouted $net] < 0} {
      lappend rerouted $net
    }
  }
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $changed cells new, resized or moved, [llength $rerouted] nets routed again"

  global_route -end_incremental
  detailed_route \
    -output_drc [stage_env BUILD]/4_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
  set ::markers -1
  run_hook route_end
  if {$::markers < 0} {
    set ::markers 0
    if {[file exists [stage_env BUILD]/4_eco_drc.rpt]} {
      set stream [open [stage_env BUILD]/4_eco_drc.rpt]
      set ::markers [regexp -all -line {^\s*violation type} [read $stream]]
      close $stream
    }
  }
  puts "router: $::markers markers left"
}

save_stage 4_eco

extract_and_constrain
report_slacks after
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_elapsed 4_eco $stage_start
