set block [ord::get_db_block]

# Mean clock arrival of every step-th flop of a clock at the slow corner, each pin at the
# middle of its early and late arrival.
proc mean_arrival {clock_name step} {
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[incr index] % $step || ![regexp {^S?DFF|^SDFH} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable arrival { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at the flops of $clock_name"
  }
  expr {$total / $count}
}

# The tree builder roots each tree at the middle of its sinks, so that the port's own driver
# carries the trunk from the north edge to the spine: on global routes that gave a 430 ps edge and
# 280 ps at the root. Each clock now enters through a strong buffer beside its port, which the
# repairs keep as it is.
# a buffer between a port and every load that the port drove, placed at x y
proc buffer_port {port master name x y} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set entry_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set held {}
foreach port {core_clk ctl_clk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + $row_height), [$core_box yMax] - 2 * $row_height)}]
  lappend held [buffer_port $port $entry_master ${port}_entry $x $y]
}
global_connect
source $::env(FLOW_SCRIPTS)/common/padding.tcl
detailed_placement
foreach port {core_clk ctl_clk} {
  set buffer [$block findInst ${port}_entry]
  lassign [$buffer getLocation] x y
  puts [format "%s enters at (%.2f, %.2f) um" $port [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_arrival core_clk 16]
set ctl_mean [mean_arrival ctl_clk 4]
puts [format "Mean flop clock arrival before balancing: core_clk %.1f ps, ctl_clk %.1f ps" $core_mean $ctl_mean]

# Every path between the two clocks is a single-cycle path, so ctl_clk is delayed to the
# insertion of core_clk by buffers between its port and its tree. Each stage goes in at the
# port, and the chain grows until ctl_clk comes within half a stage of core_clk.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
lassign [[$block findInst ctl_clk_entry] getLocation] root_x root_y
set stage 0
set stage_delay 0.0
while {$ctl_mean + $stage_delay / 2 < $core_mean} {
  if {$stage == 40} {
    error [format "ctl_clk is %.1f ps early after %d delay stages" [expr {$core_mean - $ctl_mean}] $stage]
  }
  lappend held [buffer_port ctl_clk $delay_master ctl_clock_delay_$stage $root_x $root_y]
  incr stage

  estimate_parasitics -placement
  set previous $ctl_mean
  set ctl_mean [mean_arrival ctl_clk 4]
  set stage_delay [expr {$ctl_mean - $previous}]
}
global_connect
foreach buffer $held {
  $buffer setDoNotTouch 1
}
puts [format "ctl_clk delayed by %d stages: mean flop clock arrival core_clk %.1f ps, ctl_clk %.1f ps" \
  $stage $core_mean $ctl_mean]

# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# The flow times scan_en as a port, so that hold repair also covers the scan inputs and the
# scan enables. Its setup is left to the shift mode, the only mode in which it changes: no tree
# reaches 22,000 scan enables across the block within the functional budget of half a cycle.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(FLOW_SCRIPTS)/common/padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%s corner after repair: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
