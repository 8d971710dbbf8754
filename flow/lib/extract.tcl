# Parasitics of a routed stage as sign-off extracts them, for the timing repair
# that follows. The place-and-route tool's own extraction put the top's port
# registers and the register at the mean clock arrival up to 20 ps apart from
# where sign-off puts them, which the input ports at 909 ps cannot spare.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl

read_physical_views
read_def [stage_env BUILD]/[stage_env EXTRACT_STAGE].def
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [stage_env PLATFORM_DIR]/rcx_patterns.rules
write_spef [stage_env EXTRACT_SPEF]
puts "extraction: [stage_env EXTRACT_STAGE] to [stage_env EXTRACT_SPEF]"
