# Synthesis of one level: gatesyn tools/synth.tcl BLOCK DESIGN_JSON [BLACKBOX ..]
# SYNTH_OUT names another output folder, for the patched RTL of an ECO.

lassign $argv block design_json
set blackboxes [lrange $argv 2 end]
set out build/$block/synth
if {[info exists ::env(SYNTH_OUT)]} {
  set out $::env(SYNTH_OUT)
}
file mkdir $out

proc json_list {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
    return {}
  }
  regexp -all -inline {[^",\s]+} $body
}

set handle [open $design_json]
set design [read $handle]
close $handle
set rtl_files [json_list $design files]
set include_dirs [json_list $design inc]
set resets [regexp -all -inline {"port"\s*:\s*"[^"]+"\s*,\s*"active"} $design]
set resets [lmap entry $resets {lindex [split $entry \"] 3}]
set clocks [regexp -all -inline {"port"\s*:\s*"[^"]+"\s*,\s*"period_ns"} $design]
set clocks [lmap entry $clocks {lindex [split $entry \"] 3}]

set_thread_count $::env(THREADS)

# Libraries
# The cell libraries come first: they are in ps and fF, the fakeram views in ns and pF.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    if {[file exists $lib]} {
      read_liberty $lib
    }
  }
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set_reset_inputs $resets
set read_options [list -top $block]
foreach dir $include_dirs {
  lappend read_options -include $dir
}
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files

# An always-enabled clock gate would otherwise be removed
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff -read_dir constraints constraints/$block/func.sdc
# An SDC line that fails is only a warning here, so a constraint file that
# defines no clock would leave the design untimed: stop instead.
if {![llength [all_clocks]]} {
  error "constraints/$block/func.sdc defines no clock"
}

# Room for what placement and the clock tree lose: the estimate met 1.0 ns with
# ripple adders that missed by 120 ps once placed, because synthesis keeps no
# margin of its own. The late derate stays 5% over the sign-off one.
set_timing_derate -late 1.10
set_clock_uncertainty -setup 150 [all_clocks]

# Port budgets count from the mean clock arrival at the registers, not from the
# clock pin, so the depth of the clock tree must not be charged to port paths.
set_layout_estimate -figures {latency 0}

synthesize -stages $out/stages
report_results
report_results > $out/$block.results.rpt
report_checks -path_count 10 > $out/$block.paths.rpt
report_estimate -path_count 4 > $out/$block.estimate.rpt
report_cell_usage -flat > $out/$block.usage.rpt

write_netlist $out/$block.v
write_reference -findings $out/$block.ref.findings $out/$block.ref.v

# Equivalence job, run from build/BLOCK with the inputs one folder below
set eq_libs [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)]
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    if {[file exists $lib]} {
      lappend eq_libs [file normalize $lib]
    }
  }
}
set quoted_libs [lmap lib $eq_libs {format '%s' $lib}]
set handle [open $out/$block.eq.yaml w]
puts $handle "input_paths:"
puts $handle "  - \['synth/$block.ref.v', 'synth/$block.ref.v.boxes'\]"
puts $handle "  - \['synth/$block.v', 'synth/$block.ref.v.boxes'\]"
puts $handle "verilog_design1_top: '$block'"
puts $handle "verilog_design2_top: '$block'"
puts $handle "liberty_files: \[[join $quoted_libs {, }]\]"
puts $handle "mode: replace"
puts $handle "golden_x: free"
puts $handle "coarse_cells: true"
puts $handle "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
  puts $handle "control_rule: off"
}
puts $handle "constants: {scan_en: 0}"
puts $handle "hints: \['synth/stages'\]"
puts $handle "report_json: 'synth/$block.eq.json'"
puts $handle "log_file: 'synth/$block.eq.log'"
puts $handle "budget_wall_s: 3600"
puts $handle "threads: $::env(THREADS)"
close $handle

# Cell counts by kind and threshold
set total 0
set counts [dict create registers 0 async_registers 0 clock_gates 0 macros 0 LVT 0 SLVT 0 other_vt 0]
set wrong_flops {}
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  incr total
  if {[string match *_ASAP7_75t_L $ref]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_SL $ref]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_* $ref]} {
    dict incr counts other_vt
  } else {
    dict incr counts macros
    if {$cell_area ne ""} {
      set macro_area [expr {$macro_area + $cell_area}]
    }
  }
  if {[string match ICG* $ref]} {
    dict incr counts clock_gates
  } elseif {[string match DFFASRHQN* $ref]} {
    dict incr counts registers
    dict incr counts async_registers
  } elseif {[string match DFFHQN* $ref]} {
    dict incr counts registers
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} {
    dict incr counts registers
    lappend wrong_flops "[get_full_name $cell] $ref"
  }
}
set std_cells [expr {$total - [dict get $counts macros]}]
set slvt_pct [expr {$std_cells ? 100.0 * [dict get $counts SLVT] / $std_cells : 0.0}]

set handle [open $out/$block.cells.rpt w]
puts $handle "block $block"
puts $handle "cells $total"
puts $handle "std_cells $std_cells"
dict for {key value} $counts {
  puts $handle "$key $value"
}
puts $handle [format "slvt_pct %.1f" $slvt_pct]
puts $handle [format "area_um2 %.1f" $area]
puts $handle [format "std_cell_area_um2 %.1f" [expr {$area - $macro_area}]]
set handle_estimate [open $out/$block.estimate.rpt]
set estimate [read $handle_estimate]
close $handle_estimate
set estimated [lmap {match value} [regexp -all -inline {slack (-?[0-9.]+)} $estimate] {set value}]
if {[llength $estimated]} {
  puts $handle [format "estimated_slack_ps %.1f" [tcl::mathfunc::min {*}$estimated]]
}
puts $handle [format "wns_ps %.1f" [worst_slack -max]]
puts $handle [format "tns_ps %.1f" [total_negative_slack -max]]
close $handle

# Policy checks
# The flop with an asynchronous clear has no scan twin, so only flops cleared straight
# from a reset port may use it, and the AHB port's two refused flops, which its data
# phase flags clear. The layout keeps all of them off the chains.
foreach cell [get_cells *] {
  if {[string match DFFASRHQN* [get_property $cell ref_name]]} {
    set name [get_full_name $cell]
    set clear [get_full_name [get_nets -of_objects [get_pins $name/RESETN]]]
    if {$clear ni $resets && ![regexp {^u_regs\.(even|odd)_refused\$} $name]} {
      lappend wrong_flops "$name cleared by $clear"
    }
  }
}
if {[llength $wrong_flops]} {
  error "flops without a scan twin: [join $wrong_flops {, }]"
}
if {$slvt_pct > 32.0} {
  error [format "SLVT share %.1f%% is over 32%%" $slvt_pct]
}
