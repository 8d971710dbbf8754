# Clock arrival of hardened partitions against the level's own registers

# Mean insertion delay of a partition's clock pin in one timing view: midway
# between its earliest and latest register, for a rising edge of 20 ps
proc partition_insertion {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type\s*:\s*%s\s*;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> values]} {
      error "$lib has no $kind arc"
    }
    lappend delays [lindex [split $values ,] 3]
  }
  if {![regexp {index_1\("0,5,10,20,} $text]} {
    error "$lib does not have the slew index 0, 5, 10, 20 ps that the insertion is read at"
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Rising clock arrival at a pin, midway between early and late
proc clock_pin_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the partitions, as {instance pin} pairs
proc partition_clock_pins {masters clock_port} {
  set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq $clock_port} {
        lappend pins $inst [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# Offsets of each partition's registers from the mean of the level's own
# registers, by corner: {scene {pin offset}}
proc partition_offsets {pins clock insertions means} {
  set offsets {}
  foreach {inst pin} $pins {
    dict for {scene insertion} $insertions {
      set arrival [clock_pin_arrival $pin $scene $clock]
      dict set offsets $scene $pin [expr {$arrival + $insertion - [dict get $means $scene]}]
    }
  }
  return $offsets
}

proc pin_balance_cost {offsets pin} {
  set cost 0.0
  dict for {scene pins} $offsets {
    set cost [expr {max($cost, abs([dict get $pins $pin]))}]
  }
  return $cost
}

# The tree builder balances a partition's pin against the latest of its
# registers, so the partitions come out early against the mean of the level.
# Each partition pin gets buffers in front of it, one at a time, while that
# brings its registers nearer the mean at the worse of the two corners.
proc balance_partition_clocks {masters clock clock_port buffer_cell max_buffers} {
  set insertions [dict create slow [partition_insertion [lindex [stage_env BLOCK_LIBS] 0]] \
    fast [partition_insertion [lindex [stage_env BLOCK_LIBS_FAST] 0]]]
  estimate_parasitics -placement
  set means {}
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    dict set means $scene [::clock_arrival::mean $pins]
  }
  set pins [partition_clock_pins $masters $clock_port]
  set block [ord::get_db_block]
  set added 0
  foreach {inst pin} $pins {
    set offsets [partition_offsets [list $inst $pin] $clock $insertions $means]
    set cost [pin_balance_cost $offsets $pin]
    set box [$inst getBBox]
    set pin_box [[$inst findITerm [lindex [split $pin /] end]] getBBox]
    set x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    # The pins are on the partition's south edge, so the buffers go into the rows below it
    set y [expr {[to_um [$box yMin]] - 1.0}]
    for {set count 0} {$count < $max_buffers} {incr count} {
      set name [string map {u_ {}} [$inst getName]]_$count
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
        -buffer_name clkbuf_${name} -net_name clknet_${name}]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      estimate_parasitics -placement
      set trial [partition_offsets [list $inst $pin] $clock $insertions $means]
      set trial_cost [pin_balance_cost $trial $pin]
      if {$trial_cost >= $cost} {
        remove_buffers [list $buffer]
        estimate_parasitics -placement
        break
      }
      set_dont_touch $buffer
      set offsets $trial
      set cost $trial_cost
      incr added
    }
    puts [format "clock balance: %s %d buffers, registers %+.1f ps from the mean at slow, %+.1f ps at fast" \
      $pin $count [dict get $offsets slow $pin] [dict get $offsets fast $pin]]
  }
  puts "clock balance: $added buffers in front of [expr {[llength $pins] / 2}] partition clock pins"
}

# Latency figures of the level's registers, the partitions' registers and the
# port registers, by corner
proc report_partition_clocks {masters clock clock_port} {
  set insertions [dict create slow [partition_insertion [lindex [stage_env BLOCK_LIBS] 0]] \
    fast [partition_insertion [lindex [stage_env BLOCK_LIBS_FAST] 0]]]
  set sinks [::clock_arrival::sinks $clock]
  set means {}
  dict for {scene pins} $sinks {
    dict set means $scene [::clock_arrival::mean $pins]
  }

  set port_cells {}
  set ports [get_ports -quiet {s_axis_* m_axis_* irq_done}]
  foreach cell [concat [get_fanout -from $ports -endpoints_only -only_cells] \
      [get_fanin -to $ports -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }

  set offsets [partition_offsets [partition_clock_pins $masters $clock_port] $clock $insertions $means]
  dict for {scene insertion} $insertions {
    set pins [dict get $sinks $scene]
    set mean [dict get $means $scene]
    set values [lsort -real [dict values $pins]]
    set worst_port 0.0
    set port_count 0
    dict for {pin latency} $pins {
      if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
        set worst_port [expr {max($worst_port, abs($latency - $mean))}]
        incr port_count
      }
    }
    set tiles [dict values [dict get $offsets $scene]]
    puts [format "clock latency %s: %d registers, mean %.1f ps, %.1f to %.1f ps; %d port registers at most %.1f ps from the mean" \
      $scene [llength $values] $mean [lindex $values 0] [lindex $values end] $port_count $worst_port]
    puts [format "clock latency %s: partition registers %+.1f to %+.1f ps from the mean, insertion %.1f ps" \
      $scene [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] $insertion]
  }
}

# Worst setup slack at the slow corner and hold slack at the fast corner of
# the paths through each named pair of pin groups
proc report_hop_slacks {hops} {
  foreach {label from to} $hops {
    set slacks {}
    foreach {delay scene} {max slow min fast} {
      with_output_to_variable text {
        report_checks -through [get_pins $from] -to [get_pins $to] -path_delay $delay -scene $scene -format end
      }
      if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "no path from $from to $to"
      }
      lappend slacks $slack
    }
    puts [format "hop %s: setup %+.1f ps at slow, hold %+.1f ps at fast" $label {*}$slacks]
  }
}

# Largest offset of a clock's mean arrival from the target means, by corner
proc follow_gap {clock target} {
  set gap 0.0
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set offset [expr {[::clock_arrival::mean $pins] - [dict get $target $scene]}]
    if {abs($offset) > abs($gap)} {
      set gap $offset
    }
  }
  return $gap
}

# A clock that shifts in phase with another must reach its registers at the
# same time, or every scan hop between the two misses hold by the difference.
# Buffers go in front of the lagging tree's root, next to its port, one at a
# time while the mean arrivals draw nearer at the worse of the two corners.
proc follow_clock {clock port leader buffer_cell max_buffers} {
  estimate_parasitics -placement
  set target {}
  dict for {scene pins} [::clock_arrival::sinks $leader] {
    dict set target $scene [::clock_arrival::mean $pins]
  }
  set gap [follow_gap $clock $target]
  set start $gap
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  for {set count 0} {$count < $max_buffers} {incr count} {
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [$bterm getNet] -location $location \
      -buffer_name clkbuf_${port}_delay_$count -net_name clknet_${port}_delay_$count]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set trial [follow_gap $clock $target]
    if {abs($trial) >= abs($gap)} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    set_dont_touch $buffer
    set gap $trial
  }
  puts [format "clock balance: %s follows %s with %d buffers at %s, mean arrival %+.1f ps from it (%+.1f ps before)" \
    $clock $leader $count $port $gap $start]
}
