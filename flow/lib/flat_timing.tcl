# Flat timing of the top with every partition as routed logic, one mode and corner a session

set session_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl
source $flow_dir/[stage_env BLOCK]/clock.tcl

set mode [stage_env FLAT_MODE]
set corner [stage_env FLAT_CORNER]
set report_file [stage_env FLAT_REPORT]
set paths_file [stage_env FLAT_PATHS]
file delete $report_file $paths_file

# The summary is written before any stop, so that a failed session still
# leaves its reason in the summary of the run
set report_lines [list "$mode mode, $corner corner"]
proc note {line} {
  lappend ::report_lines $line
  puts $line
}
proc write_report {verdict} {
  set stream [open $::report_file w]
  puts $stream "[lindex $::report_lines 0]: $verdict"
  puts $stream [join [lrange $::report_lines 1 end] \n]
  close $stream
}
proc stop {reason} {
  note "failed: $reason"
  write_report FAIL
  error $reason
}

# inputs
set top_netlist [stage_env TOP_NETLIST]
set top_spef [stage_env TOP_SPEF]
set partition_netlist [stage_env PARTITION_NETLIST]
set partition_spef [stage_env PARTITION_SPEF]
set sdc [stage_env FLAT_SDC]
set libs [stage_env FLAT_LIBS]
set missing {}
foreach file [concat $libs [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop "missing input [join $missing {, }]"
}
note "inputs: $top_netlist, $partition_netlist, $sdc"

# libraries and netlists
# Standard cells first, since the first library sets the units. No partition
# view is read, so every partition links to its netlist.
foreach lib $libs {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $design_top

set partitions [get_cells -quiet -filter "ref_name == $partition_master" *]
if {[llength $partitions] == 0} {
  stop "no instance of $partition_master in $design_top"
}
set partition_names {}
foreach cell $partitions {
  set name [get_full_name $cell]
  set leaves [llength [get_cells -quiet $name/*]]
  if {$leaves == 0} {
    stop "$name linked as an empty box, not as the netlist of $partition_master"
  }
  lappend partition_names $name
}
set partition_names [lsort -dictionary $partition_names]
note [format "linked: %d instances of %s as logic (%s)" \
  [llength $partition_names] $partition_master [join $partition_names {, }]]

# parasitics
proc spef_nets {file} {
  set stream [open $file]
  set count [regexp -all -line {^\*D_NET } [read $stream]]
  close $stream
  return $count
}
read_spef $top_spef
foreach name $partition_names {
  read_spef -path $name $partition_spef
}

proc in_partition {name} {
  foreach partition $::partition_names {
    if {[string match $partition/* $name]} {
      return 1
    }
  }
  return 0
}

# A driver with no load (an unused adder output, say) has no wire, so the
# extraction writes no net for it. Such drivers are counted apart and do not fail.
proc has_load {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  return [expr {[llength $loads] > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section unannotated
set counts [dict create top,none 0 top,loaded 0 partition,none 0 partition,loaded 0 partial 0]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {$section eq "partial"} {
      dict incr counts partial
    } else {
      set level [expr {[in_partition $pin] ? "partition" : "top"}]
      set kind [expr {[has_load $pin] ? "loaded" : "none"}]
      dict incr counts $level,$kind
      if {$kind eq "loaded" && [dict get $counts $level,$kind] <= 10} {
        note "unannotated driver with loads: $pin"
      }
    }
  }
}
set top_nets [spef_nets $top_spef]
set partition_nets [spef_nets $partition_spef]
note [format "parasitics: %d nets (%d of the top, %d of each %s); unannotated drivers without load %d in the top and %d in the tiles, with loads %d and %d; %d partly annotated" \
  [expr {$top_nets + [llength $partition_names] * $partition_nets}] $top_nets $partition_nets $partition_master \
  [dict get $counts top,none] [dict get $counts partition,none] \
  [dict get $counts top,loaded] [dict get $counts partition,loaded] [dict get $counts partial]]
set failures {}
if {[dict get $counts top,loaded] + [dict get $counts partition,loaded] + [dict get $counts partial] > 0} {
  lappend failures "nets with loads lack parasitics"
}

# constraints
# The hand-off SDC names the top register that its port budgets count from, so
# the chip and this check time the ports alike. A sign-off SDC would count them
# from the mean arrival of all registers here, the tiles' own among them.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "the clock edge"}]
    note "port budgets of [get_name $clock]: from $reference, mean arrival of all registers"
  }
} else {
  set references {}
  set stream [open $sdc]
  foreach line [split [read $stream] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $stream
  if {![dict size $references]} {
    stop "no -reference_pin in $sdc"
  }
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      if {![llength [get_pins -quiet $pin]]} {
        stop "reference pin $pin of $clock is not in the flat design"
      }
      note "port budgets of $clock: from $pin, as in [file tail $sdc]"
    }
  }
}

# slack of the whole design
proc report_number {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    error "no figure in the output of $command: $text"
  }
  return $value
}
# Judged at 1 fs, because a slack of -0.04 ps reads as -0.0 at one digit
set setup_wns [report_number {report_worst_slack -max -digits 3}]
set setup_tns [report_number {report_tns -max -digits 3}]
set hold_wns [report_number {report_worst_slack -min -digits 3}]
set hold_tns [report_number {report_tns -min -digits 3}]
proc failing_ends {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
}
note [format "setup: WNS %+.2f ps, TNS %.2f ps, %d failing ends" $setup_wns $setup_tns [failing_ends max]]
note [format "hold: WNS %+.2f ps, TNS %.2f ps, %d failing ends" $hold_wns $hold_tns [failing_ends min]]
if {$setup_wns < 0} {
  lappend failures "setup misses by [expr {-$setup_wns}] ps"
}
if {$hold_wns < 0} {
  lappend failures "hold misses by [expr {-$hold_wns}] ps"
}

# worst path of each path group
with_output_to_variable worst_setup {
  report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 1
}
with_output_to_variable worst_hold {
  report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 1
}

# paths across the partition boundaries
set strip_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![in_partition [get_full_name $pin]]} {
    lappend strip_clock_pins $pin
  }
}
set strip_data_pins {}
foreach pin [all_registers -data_pins] {
  if {![in_partition [get_full_name $pin]]} {
    lappend strip_data_pins $pin
  }
}
set partition_inputs {}
set partition_outputs {}
foreach pin [get_pins -of_objects $partitions] {
  if {[get_name $pin] eq $partition_clock_port} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend partition_inputs $pin
  } else {
    lappend partition_outputs $pin
  }
}

# Worst path of one kind as {slack startpoint endpoint}, empty where none exists
proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set crossings [list \
  "strip to tiles" [list -from $strip_clock_pins -through $partition_inputs] \
  "tiles to strip" [list -through $partition_outputs -to $strip_data_pins] \
  "ports to tiles" [list -from [all_inputs -no_clocks] -through $partition_inputs] \
  "tiles to ports" [list -through $partition_outputs -to [all_outputs]]]
# The hops of clock.tcl name each link by its ring pins
foreach {label from to} $partition_hops {
  lappend crossings "ring $label" [list -through [get_pins $to]]
}
# Every scan link from one tile to the next, as one row
set scan_inputs {}
foreach name [lrange $partition_names 1 end] {
  lappend scan_inputs {*}[get_pins $name/scan_in*]
}
lappend crossings "scan tile to tile" [list -through $scan_inputs]

note [format "%-18s %9s %9s" crossing "setup ps" "hold ps"]
set details {}
set no_path {}
foreach {label options} $crossings {
  set slacks {}
  foreach {check delay} {setup max hold min} {
    set worst [worst_path $delay {*}$options]
    if {[llength $worst] == 0} {
      lappend slacks none
      lappend no_path "$label $check"
      continue
    }
    lassign $worst slack from to
    lappend slacks [format %+.1f $slack]
    lappend details [format "%-18s %-5s %+8.1f  %s -> %s" $label $check $slack $from $to]
  }
  note [format "%-18s %9s %9s" $label {*}$slacks]
}
# Paths inside each tile, for comparison with the tile's own timing
set tile_pins {}
foreach kind {-clock_pins -data_pins} {
  foreach pin [all_registers $kind] {
    set name [get_full_name $pin]
    foreach partition $partition_names {
      if {[string match $partition/* $name]} {
        dict lappend tile_pins $partition$kind $pin
        break
      }
    }
  }
}
set inside {}
foreach {check delay} {setup max hold min} {
  set worst_inside {}
  foreach name $partition_names {
    set worst [worst_path $delay -from [dict get $tile_pins $name-clock_pins] -to [dict get $tile_pins $name-data_pins]]
    if {[llength $worst] > 0 && ([llength $worst_inside] == 0 || [lindex $worst 0] < [lindex $worst_inside 0])} {
      set worst_inside $worst
    }
  }
  if {[llength $worst_inside] == 0} {
    lappend inside none
    continue
  }
  lassign $worst_inside slack from to
  lappend inside [format %+.1f $slack]
  lappend details [format "%-18s %-5s %+8.1f  %s -> %s" "inside tiles" $check $slack $from $to]
}
note [format "%-18s %9s %9s" "inside tiles" {*}$inside]

# Ring hops exist in every mode, so a missing one means a tile is not timed through
foreach item $no_path {
  if {[string match "ring *" $item]} {
    lappend failures "no path for $item"
  }
}

set stream [open $paths_file w]
puts $stream "$mode mode, $corner corner: worst path of each crossing"
puts $stream [join $details \n]
puts $stream ""
puts $stream "$mode mode, $corner corner: worst setup path of each path group"
puts $stream $worst_setup
puts $stream "$mode mode, $corner corner: worst hold path of each path group"
puts $stream $worst_hold
close $stream

report_elapsed flat_timing_${mode}_$corner $session_start
if {[llength $failures] > 0} {
  stop [join $failures {; }]
}
write_report PASS
