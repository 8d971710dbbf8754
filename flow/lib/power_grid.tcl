# Supply grid: M1 and M2 rails, M5 straps over the whole core, M6 straps as block pins

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc build_power_grid {} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
    -pitch $::m5_strap_pitch -offset $::m5_strap_offset
  add_pdn_stripe -grid core -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
    -pitch $::m6_strap_pitch -offset $::m6_strap_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Macros of macro_grid_cells get M5 straps of their own at a finer pitch.
  # These reach the core grid only through M6, so each such macro must lie
  # under an M6 strap of both nets, or check_supply_grid fails.
  set dense_masters [setting macro_grid_cells {}]
  if {[llength $dense_masters] > 0} {
    define_pdn_grid -name dense_macros -macro -cells $dense_masters -voltage_domains CORE \
      -halo [list $::macro_halo_x $::macro_halo_y $::macro_halo_x $::macro_halo_y]
    add_pdn_stripe -grid dense_macros -layer M5 -width $::m5_strap_width \
      -spacing $::m5_strap_spacing -pitch $::macro_grid_pitch -offset $::macro_grid_offset
    add_pdn_connect -grid dense_macros -layers {M4 M5}
    add_pdn_connect -grid dense_macros -layers {M5 M6}
  }

  # Other macros' supply pins are M4 bars under the core's M5 straps
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $name ni $dense_masters} {
      lappend masters $name
    }
  }
  set masters [lsort -unique $masters]
  define_pdn_grid -name macros -macro -cells $masters -voltage_domains CORE \
    -halo [list $::macro_halo_x $::macro_halo_y $::macro_halo_x $::macro_halo_y]
  add_pdn_connect -grid macros -layers {M4 M5}

  pdngen
  check_supply_grid
}

# Every supply pin of every instance must sit on its net, and each net must be one piece
proc check_supply_grid {} {
  set misses 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr misses
      }
    }
  }
  if {$misses > 0} {
    error "$misses supply pins are not on their net"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "the $net grid is not in one piece"
    }
  }
}

# Centres of a partition's supply straps on one layer, in die coordinates
proc partition_strap_centers {inst net layer_name} {
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] is [$inst getOrient]; strap heights are taken only in R0 and MY"
  }
  set origin_y [lindex [$inst getLocation] 1]
  set centers {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer_name && [$box getDX] > [$box getDY]} {
        lappend centers [to_um [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centers]
}

# Level with hardened partitions: rails in the rows, M7 straps over the whole
# core, and an M8/M9 mesh whose M9 straps are the block's supply pins. The M8
# straps lie over the partitions' M6 strap pins, VSS and VDD in turn, so every
# M7 strap meets them in one via stack.
proc build_partition_grid {} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  # M8 pattern from the lowest partition's own straps
  set block [ord::get_db_block]
  set lowest ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      if {$lowest eq "" || [lindex [$inst getLocation] 1] < [lindex [$lowest getLocation] 1]} {
        set lowest $inst
      }
    }
  }
  if {$lowest eq ""} {
    error "no instance of $::partition_master"
  }
  set vss [partition_strap_centers $lowest VSS $::partition_pin_layer]
  set vdd [partition_strap_centers $lowest VDD $::partition_pin_layer]
  set period [expr {[lindex $vss 1] - [lindex $vss 0]}]
  set pitch [expr {$::m8_strap_periods * $period}]
  set core_bottom [to_um [[$block getCoreArea] yMin]]
  set lowest_center [expr {$core_bottom + $::m8_strap_width / 2}]
  set first_vss [expr {[lindex $vss 0] + $period}]
  set first_vss [expr {$first_vss - $pitch * floor(($first_vss - $lowest_center) / $pitch)}]
  set first_vdd [lindex $vdd 0]
  set first_vdd [expr {$first_vdd - $pitch * floor(($first_vdd - $first_vss) / $pitch)}]
  puts [format "power grid: M8 VSS at %.3f, VDD at %.3f um, pitch %.3f um, over the %s straps of %s" \
    $first_vss $first_vdd $pitch $::partition_pin_layer [$lowest getName]]

  define_pdn_grid -name core -voltage_domains CORE -pins $::top_supply_layer
  add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M7 -width $::m7_strap_width -spacing $::m7_strap_spacing \
    -pitch $::m7_strap_pitch -offset $::m7_strap_offset
  # The two nets are drawn apart, since the VSS and VDD pins of a tile are not
  # evenly spaced over the pitch
  foreach net {VSS VDD} first [list $first_vss $first_vdd] {
    add_pdn_stripe -grid core -layer M8 -width $::m8_strap_width -pitch $pitch \
      -offset [expr {$first - $core_bottom}] -nets $net
  }
  add_pdn_stripe -grid core -layer M9 -width $::m9_strap_width -spacing $::m9_strap_spacing \
    -pitch $::m9_strap_pitch -offset $::m9_strap_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M7}
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $::m7_m8_cut_pitch
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::m8_m9_cut_pitch

  # V6 arrays at the default pitch break the deck's cut spacing
  define_pdn_grid -name partitions -macro -cells $::partition_master -voltage_domains CORE \
    -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers [list $::partition_pin_layer M7] \
    -cut_pitch $::m6_m7_cut_pitch

  pdngen
  check_supply_grid
}

# Static drop of both supply nets, fed over the whole top supply layer. The
# strip's cells draw their vectorless power; a partition without timing views
# draws a fixed power, which the analysis lumps at one node of the partition.
proc report_supply_drop {partition_power} {
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    }
  }
  set_pdnsim_net_voltage -net VDD -voltage $::supply_voltage
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    set file [stage_env BUILD]/2_place_ir_$net.csv
    analyze_power_grid -net $net -source_type FULL -voltage_file $file
    set worst 0.0
    set place {}
    set stream [open $file]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] inst pin layer x y volts
      set drop [expr {$net eq "VDD" ? $::supply_voltage - $volts : $volts}]
      if {$drop > $worst} {
        set worst $drop
        set place [list $x $y $inst]
      }
    }
    close $stream
    puts [format "supply drop: %s worst %.2f mV (%.2f%% of %.2f V) at (%s, %s) um, %s" $net \
      [expr {1000 * $worst}] [expr {100 * $worst / $::supply_voltage}] $::supply_voltage {*}$place]
  }
}
