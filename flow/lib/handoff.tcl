# Final netlist and parasitics of a finished block, for flat timing and the hand-off

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl

set stage [stage_env FINAL_STAGE]
set out_dir [stage_env FINAL_DIR]
read_physical_views
read_db [stage_env BUILD]/$stage.odb
file mkdir $out_dir

# netlist
# Fill, decap and tap cells have no signal pin and no timing view, so they are
# left out. The physical netlist stays in the DEF and GDS.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
    }
  }
}
set netlist $out_dir/$design_top.v
write_verilog -remove_cells $physical_masters $netlist

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $physical_masters} {
    incr cells
  }
}
puts [format "final netlist: %s from %s, %d instances, %d physical-only masters left out" \
  $netlist $stage $cells [llength $physical_masters]]

# parasitics by corner
# The ASAP7 rules hold one model, which serves both corners. A rules file with
# more models would give each corner its own index here.
set spef_models [dict create slow 0 fast 0]
foreach corner [stage_env SPEF_CORNERS] {
  if {![dict exists $spef_models $corner]} {
    error "no extraction model is set for the corner $corner"
  }
  define_process_corner -ext_model_index [dict get $spef_models $corner] $corner
  extract_parasitics -ext_model_file [stage_env PLATFORM_DIR]/rcx_patterns.rules
  set spef $out_dir/${design_top}_$corner.spef
  write_spef $spef
  set stream [open $spef]
  set nets [regexp -all -line {^\*D_NET } [read $stream]]
  close $stream
  puts [format "final parasitics: %s, %s corner, model %d, %d nets" \
    $spef $corner [dict get $spef_models $corner] $nets]
}
report_elapsed final_views $stage_start
