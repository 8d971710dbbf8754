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

  # Macro supply pins are M4 bars under the M5 straps
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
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
