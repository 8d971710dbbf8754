# Hold buffers of a routed level, each with the path that it serves, read at the
# fast corner with the level's extracted wires. For every buffer that the hold
# repair added (named hold<N>), the worst hold path through it gives the launch
# and capture points, the clock arrival at each end, the common point of their
# clock paths, the slack now and the slack without the hold buffers' own delay
# on that path. scripts/hold_causes.py sorts the lines into classes.
#
# Environment: BLOCK, BUILD, CAUSE_STAGE (the database), CAUSE_SPEF, CAUSE_LIBS,
# CAUSE_SDC, CAUSE_FILE (the table written).

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl

read_physical_views
foreach lib [concat [stage_env CAUSE_LIBS] [stage_env MACRO_LIBS]] {
  read_liberty $lib
}
read_db [stage_env BUILD]/[stage_env CAUSE_STAGE].odb
read_spef [stage_env CAUSE_SPEF]
set ::clock_tree_built 1
read_sdc [stage_env CAUSE_SDC]
set_propagated_clock [all_clocks]
# The repair saw the shift paths with scan_en free, and so does this table
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# Clock path of a clock pin: the instances from the pin back to the port,
# leaf first, through buffers, inverters and clock gates
proc clock_path {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      lappend chain "port:$port"
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $chain
}

# The clock pin of an instance: a register's or latch's CLK, a macro's clk
proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Rising-edge arrival at a clock pin, midway between early and late, in ps
array set arrival_cache {}
proc clock_arrival {pin} {
  if {[info exists ::arrival_cache($pin)]} {
    return $::arrival_cache($pin)
  }
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  set value ""
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      set value [expr {($early + $late) / 2.0}]
      break
    }
  }
  if {$value eq ""} {
    error "no rising clock arrival at $pin: $text"
  }
  set ::arrival_cache($pin) $value
  return $value
}

# The first clock gate on a clock path, or "none"
proc first_gate {chain} {
  foreach name $chain {
    if {[string match port:* $name]} {
      break
    }
    set inst [[ord::get_db_block] findInst $name]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $name
    }
  }
  return none
}

# The first instance that two clock paths share, counted from the leaves
proc common_point {launch capture} {
  foreach name $launch {
    if {$name in $capture} {
      return $name
    }
  }
  return none
}

# What one end of a path is: a port, a pin of a hardened partition, a macro
# pin, a scan input, a latch, a clock gate or a register
proc end_kind {pin} {
  set block [ord::get_db_block]
  if {[string first / $pin] < 0} {
    return port
  }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    # names with a slash in an escaped part; take the last slash
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  }
  set master [$inst getMaster]
  set term [string range $pin [expr {[string last / $pin] + 1}] end]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} {
      return macro
    }
    return partition
  }
  set name [$master getName]
  if {[string match SDFH* $name]} {
    if {$term eq "SI"} {
      return scan_in
    }
    return register
  }
  if {[string match DLL* $name] || [string match DHL* $name]} {
    return latch
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return register
}

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}

set stream [open [stage_env CAUSE_FILE] w]
puts $stream [join {buffer master delay start start_kind end end_kind launch_arrival capture_arrival \
  common_point launch_gate capture_gate launch_leaf capture_leaf slack hold_delay slack_before} \t]
set unserved 0
foreach name $hold_buffers {
  set path [find_timing_paths -through [get_pins $name/Y] -path_delay min]
  if {$path eq ""} {
    # a buffer on no timed path still costs a cell: it is listed with its ends unknown
    puts $stream [join [list $name [[[$block findInst $name] getMaster] getName] - - none - none \
      - - - - - - - - - -] \t]
    incr unserved
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]

  # delays of the hold buffers on this path, and of this one
  set hold_delay 0.0
  set own ""
  set previous_pin ""
  set previous_time ""
  set first_time ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if {$first_time eq ""} {
      set first_time $time
    }
    if {[regexp {^(hold\d+)/Y$} $pin -> buffer] && $previous_pin eq "$buffer/A"} {
      set delay [expr {$time - $previous_time}]
      set hold_delay [expr {$hold_delay + $delay}]
      if {$buffer eq $name} {
        set own $delay
      }
    }
    set previous_pin $pin
    set previous_time $time
  }
  if {$own eq ""} {
    error "the worst hold path through $name/Y does not list $name"
  }

  set start_kind [end_kind $start]
  set end_kind [end_kind $end]

  # clock ends
  set launch_chain {}
  set capture_chain {}
  if {$start_kind eq "port"} {
    # an input port launches at its delay from the reference register
    set launch_arrival $first_time
  } else {
    set launch_inst [$block findInst [file dirname $start]]
    set clock_pin [clock_iterm $launch_inst]
    set launch_chain [clock_path $clock_pin]
    set launch_arrival [clock_arrival [$launch_inst getName]/[[$clock_pin getMTerm] getName]]
  }
  if {$end_kind eq "port"} {
    # an output port is captured at its reference register, the mean arrival
    set capture_arrival [mean_clock_arrival [get_name [get_property $path endpoint_clock]]]
  } else {
    set cut [string last / $end]
    set capture_inst [$block findInst [string range $end 0 [expr {$cut - 1}]]]
    set clock_pin [clock_iterm $capture_inst]
    set capture_chain [clock_path $clock_pin]
    set capture_arrival [clock_arrival [$capture_inst getName]/[[$clock_pin getMTerm] getName]]
  }
  set common [common_point $launch_chain $capture_chain]
  puts $stream [join [list $name [[[$block findInst $name] getMaster] getName] \
    [format %.2f $own] $start $start_kind $end $end_kind \
    [format %.2f $launch_arrival] [format %.2f $capture_arrival] $common \
    [first_gate $launch_chain] [first_gate $capture_chain] \
    [expr {[llength $launch_chain] ? [lindex $launch_chain 0] : "-"}] \
    [expr {[llength $capture_chain] ? [lindex $capture_chain 0] : "-"}] \
    [format %.2f $slack] [format %.2f $hold_delay] [format %.2f [expr {$slack - $hold_delay}]]] \t]
}
close $stream
puts [format "hold causes: %d hold buffers of %s written to %s, %d on no timed path" \
  [llength $hold_buffers] [stage_env BLOCK] [stage_env CAUSE_FILE] $unserved]
report_elapsed hold_causes $stage_start
