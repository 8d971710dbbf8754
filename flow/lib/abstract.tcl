# Abstract view of a placed or routed block for the level above

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl

read_physical_views
read_db [stage_env BUILD]/[stage_env ABSTRACT_STAGE].odb

# Every layer in use is blocked over the whole block, so the level above routes
# over it only on the layers the block leaves free. Pins stay as drawn.
set lef [stage_env BUILD]/$design_top.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
puts [format "abstract: %s from %s, %.3f x %.3f um, %d signal and %d supply pins" \
  $lef [stage_env ABSTRACT_STAGE] [to_um [[$block getDieArea] dx]] [to_um [[$block getDieArea] dy]] \
  $signal_pins $supply_pins]
