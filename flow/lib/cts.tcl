# Stage 3: clock tree, port buffers, setup and hold repair at the slow and fast corners

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl
source $flow_dir/[stage_env BLOCK]/clock.tcl
source $flow_dir/lib/power_grid.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/clock_balance.tcl
source $flow_dir/lib/scan.tcl

read_physical_views
read_both_corners
read_db [stage_env BUILD]/2_place.odb
read_sdc [stage_env SDC_FUNC]

source [stage_env PLATFORM_DIR]/setRC.tcl
set_wire_rc -clock -layer $clock_net_layer
set_dont_use [stage_env DONT_USE_CELLS]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Placement guides can be dropped once the cells are placed. Repair adds its
# buffers to the group of the cell they serve, and where the guide is full the
# legalizer puts them outside it, which the placement check fails.
if {![setting keep_placement_guides 1]} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# macro clock pins off the tree
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_detached_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $clock_nets} {
      lappend detached $iterm $net
      $iterm disconnect
    }
  }
}
puts "clock tree: [expr {[llength $detached] / 2}] macro clock pins detached"

# tree
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -max_slew [setting clock_max_slew 60] \
  -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -no_gate_clones
report_elapsed clock_tree_synthesis $stage_start

# Leaf nets of the ungated tree: buffers that drive register clock pins and
# trace back to their clock port through buffers alone
proc ungated_leaf_buffers {port_net} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set registers 0
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    while {$net ne $port_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq $port_net} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Each macro clock pin gets a leaf buffer of its own, driven from the same net
# as the nearest register leaf, so the macro is clocked with the registers
# around it. Hung on a register leaf, the macro's wire slowed the clock edge at
# those registers past the typical limit of 60 ps.
set macro_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set index 0
foreach {iterm net} $detached {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf [ungated_leaf_buffers $net] {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
      set leaf_x $x
      set leaf_y $y
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the [$net getName] tree for [[$iterm getInst] getName]"
  }
  # The macros ask for 50 ps of hold at every pin, so their leaf buffers may
  # hang higher in the tree than the register leaf's own parent, to clock the
  # macros ahead of the registers that write them
  set parent [[$nearest findITerm A] getNet]
  set levels 0
  while {$levels < [setting clock_macro_levels_up 0]} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    incr levels
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set leaf_net [odb::dbNet_create $block clknet_macro_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  # Halfway to the register leaf lies in the rows beside the macro; the
  # legalizer takes it from there
  $buffer setLocation [expr {($pin_x + $leaf_x) / 2}] [expr {($pin_y + $leaf_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s beside %s, %.1f um away, %d levels above its parent" \
    [[$iterm getInst] getName] [$buffer getName] [$nearest getName] [to_um $best] $levels]
  incr index
}
connect_supplies
detailed_placement

# Hardened partitions carry their own insertion delay, which their branches
# make up for
set ::clock_tree_built 1
set partition_masters [setting clock_partition_masters {}]
if {[llength $partition_masters] > 0} {
  balance_partition_clocks $partition_masters $partition_clock $partition_clock_port \
    $partition_delay_buffer $partition_max_buffers
  connect_supplies
  detailed_placement
}

# clocks that shift in phase with another
foreach {clock port leader} [setting clock_followers {}] {
  follow_clock $clock $port $leader $clock_follow_buffer $clock_follow_max_buffers
  connect_supplies
  detailed_placement
}

# The chains were stitched by location before the tree existed. Ordered again
# leaf by leaf, a hop shares its clock path down to the leaf, and only the
# hops between leaves see skew.
if {[setting scan_order_by_leaf 0]} {
  restitch_scan_chains_by_leaf $scan_chain_count [setting scan_first_chain 0]
}

# Port budgets count from the mean clock arrival, which the SDC takes from
# the built tree. The wires are estimated first, because the SDC picks the
# register nearest the mean as its reference, and without wires it picked one
# 34 ps off at the top. scan_en is left free again so that the shift paths get
# their hold repair.
estimate_parasitics -placement
read_sdc [stage_env SDC_FUNC]
set_propagated_clock [all_clocks]
constrain_ports_per_corner
unset_case_analysis [get_ports scan_en]
set_max_transition $output_max_transition [all_outputs]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
connect_supplies
detailed_placement

# repair
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Setup is repaired in the functional mode. The shift paths run at the slow
# shift clock and need only their hold, which is repaired with scan_en free.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin
report_elapsed repair_timing $stage_start

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supply_grid

# both corners with placement parasitics
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_utilization
if {[llength $partition_masters] > 0} {
  report_partition_clocks $partition_masters $partition_clock $partition_clock_port
  report_hop_slacks [setting partition_hops {}]
}

save_stage 3_cts
report_elapsed 3_cts $stage_start
