# Slow and fast corners in one session, so that repair sees setup and hold at
# once. The macros have typical views only, which serve both corners; a
# hardened partition brings its own fast view where the level has one.

proc read_both_corners {} {
  define_corners slow fast
  foreach lib [concat [stage_env LIBS_SS] [stage_env MACRO_LIBS] [optional_env BLOCK_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [stage_env LIBS_FF] [stage_env MACRO_LIBS] [optional_env BLOCK_LIBS_FAST]] {
    read_liberty -corner fast $lib
  }
}

# Port delays at each corner's own mean arrival
# The SDC counts port budgets from one reference register. With both corners in
# one session the helper picks the register nearest the mean at both at once,
# which at the top lies about 30 ps off the slow corner's mean, while sign-off
# times one corner at a time from a register at that corner's mean. The flow
# therefore takes the register nearest the slow corner's mean as the reference
# of every maximum delay, which setup checks, and one near the fast corner's
# mean for every minimum delay, which hold checks.
proc constrain_ports_per_corner {} {
  set file [stage_env BUILD]/port_delays.sdc
  write_sdc $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file

  set references {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set found [::clock_arrival::sinks $name]
    if {![dict exists $found slow] || ![dict exists $found fast]} {
      continue
    }
    set slow [dict get $found slow]
    set fast [dict get $found fast]
    set slow_mean [::clock_arrival::mean $slow]
    set fast_mean [::clock_arrival::mean $fast]

    # Setup: the register nearest the slow corner's mean
    set best ""
    dict for {pin time} $slow {
      if {$best eq "" || abs($time - $slow_mean) < $gap} {
        set best [get_full_name $pin]
        set gap [expr {abs($time - $slow_mean)}]
      }
    }
    dict set references $name max $best

    # Hold: the register nearest the fast corner's mean, counting as distance
    # too how far it is clocked before the slow corner's mean, since this
    # minimum delay also times hold at the slow corner, where an early
    # reference would ask for padding that sign-off does not
    set best ""
    dict for {pin time} $fast {
      set distance [expr {abs($time - $fast_mean) + max(0.0, $slow_mean - [dict get $slow $pin])}]
      if {$best eq "" || $distance < $gap} {
        set best [get_full_name $pin]
        set gap $distance
      }
    }
    dict set references $name min $best
  }

  set count 0
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports .*\])$}
  foreach line [split $text \n] {
    if {![regexp $pattern $line -> kind value clock flags ports]} {
      continue
    }
    if {[lsearch -exact $flags -max] >= 0} {
      set minmax -max
    } else {
      set minmax -min
    }
    set pin [dict get $references $clock [string range $minmax 1 end]]
    eval unset_${kind}_delay -clock $clock $minmax $ports
    eval set_${kind}_delay $value -clock $clock $flags -reference_pin [list [get_pins $pin]] $ports
    incr count
  }
  puts [format "port delays: %d restated, maximum from %s, minimum from %s" $count \
    [join [lmap {clock pins} $references {dict get $pins max}] ", "] \
    [join [lmap {clock pins} $references {dict get $pins min}] ", "]]
}
