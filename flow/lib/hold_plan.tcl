# Hold buffers that the routed stage can give up, as sign-off's timer reads them.
# The place-and-route tool's timer puts the clock of the top's gated port
# registers up to 30 ps from where OpenSTA puts it, so it neither sees these
# setup misses nor the hold slack that pays for them. One session a corner, as
# sign-off times them: the slow one lists each setup miss's hold buffers with
# their delay, the fast one keeps those whose paths then still meet hold.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl

set corner [stage_env PLAN_CORNER]
read_physical_views
foreach lib [concat [stage_env PLAN_LIBS] [stage_env MACRO_LIBS] [optional_env PLAN_BLOCK_LIBS]] {
  read_liberty $lib
}
read_def [stage_env BUILD]/[stage_env PLAN_STAGE].def
# The SPEF's divider is not the timer's, and names with the wrong one stay unannotated
set spef [stage_env BUILD]/[stage_env PLAN_STAGE].spef
set stream [open $spef]
while {[gets $stream line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $stream
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [stage_env SDC_FUNC]
set_propagated_clock [all_clocks]

set plan [stage_env PLAN_FILE]
set margin [stage_env PLAN_MARGIN]
if {$corner eq "slow"} {
  # Setup misses and the hold buffers on them, in path order
  set stream [open $plan w]
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $inst]} {
        puts $stream [format "%s\t%s\t%.2f" $end $inst [get_property $path slack]]
        incr count
      }
    }
  }
  close $stream
  puts "hold plan: $count hold buffers on setup misses at the slow corner"
} else {
  # Each buffer whose delay the paths through it can spare at the fast corner,
  # counting the buffers already given up before it
  set stream [open [stage_env PLAN_CANDIDATES]]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set spent [dict create]
  set chosen {}
  foreach line $lines {
    lassign [split $line \t] end inst
    if {$inst in $chosen} {
      continue
    }
    set hold [find_timing_paths -through [get_pins $inst/Y] -path_delay min]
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
    set worst_end [get_full_name [get_property $hold endpoint]]
    set already [expr {[dict exists $spent $worst_end] ? [dict get $spent $worst_end] : 0.0}]
    set left [expr {[get_property $hold slack] - $already - ($output - $input)}]
    if {$left < $margin} {
      continue
    }
    dict set spent $worst_end [expr {$already + $output - $input}]
    lappend chosen $inst
  }
  set stream [open $plan w]
  foreach inst $chosen {
    puts $stream $inst
  }
  close $stream
  puts "hold plan: [llength $chosen] of [llength $lines] hold buffers can go at the fast corner"
}
