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
# a buffer between a net and the given loads on it, placed at x y
proc buffer_loads {driven loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a buffer between a port and every load that the port drove
proc buffer_port {port master name x y} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  buffer_loads $port_net [$port_net getITerms] $master $name $x $y
}

# clock arrival of a pin at the slow corner, the middle of its early and late arrival
proc pin_arrival {pin_name} {
  with_output_to_variable arrival { report_arrival -scene slow -digits 3 $pin_name }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    error "no clock arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

# a clock tree path of the tile's slow timing view at a 40 ps edge, rising
proc clock_tree_path {kind} {
  set path [lsearch -inline -glob $::env(SLOW_LIB_FILES) *rtr_tile*.slow.lib]
  set view [open $path]
  set lines [split [read $view] "\n"]
  close $view
  set at [lsearch -glob $lines "*timing_type : ${kind}_clock_tree_path;*"]
  if {$at < 0} {
    error "$path has no $kind clock tree path"
  }
  set table [lindex [split [lindex $lines [expr {$at + 1}]] "()"] 1]
  set values [lindex [split [lindex $lines [expr {$at + 2}]] {"}] 1]
  set template [lsearch -glob $lines "*lu_table_template($table)*"]
  set index [lindex [split [lindex $lines [expr {$template + 2}]] {"}] 1]
  set position [lsearch -exact [split $index ,] 40]
  if {$template < 0 || $position < 0} {
    error "$path: no 40 ps edge for its $kind clock tree path"
  }
  lindex [split $values ,] $position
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
puts [format "ctl_clk delayed by %d stages: mean flop clock arrival core_clk %.1f ps, ctl_clk %.1f ps" \
  $stage $core_mean $ctl_mean]

# A tile's flops arrive between the shortest and the longest clock tree path of its timing view
# (198 and 272 ps in the slow view, flops 228 to 245 ps in the tile's own check), but the tree
# builder reaches its clock pin early by the longest: the tiles' flops came 70 to 120 ps ahead
# of the top's on the routed block. Delay stages at each tile's pin bring the middle of the two
# paths to an aim past the top's mean flop arrival, because routing delays the top's flops more
# than the tiles' pins. Without stages (route-15-top) the tiles' sinks came 495 to 571 ps and
# the top's own 512 to 596, so the tiles met the block's skew and insertion limits when 2 to
# 29 ps later. At placement their mean lay 8 ps past the top's, and the aim, 25 ps past it,
# takes them near the middle of that window.
set tile_aim [expr {$core_mean + 25.0}]
set tile_insertion [expr {([clock_tree_path min] + [clock_tree_path max]) / 2}]

# a delay stage of the given cell between a tile's clock pin and its net
proc tile_stage {inst master_name name x y} {
  set iterm [$inst findITerm core_clk]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [buffer_loads [$iterm getNet] [list $iterm] $master $name $x $y]
  estimate_parasitics -placement
  return $buffer
}

proc remove_tile_stage {inst buffer} {
  set iterm [$inst findITerm core_clk]
  set stage_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $stage_net
  estimate_parasitics -placement
}

# Stage cells from about 18 to 40 ps at the slow corner, so that a tile can come within a few
# ps of the aim. Whole BUFx4 stages go in first while a tile is early by more than the slowest.
set stage_masters {BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set pin_name "[$inst getName]/core_clk"
  set tile_mean [expr {[pin_arrival $pin_name] + $tile_insertion}]
  set start $tile_mean
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set box [$inst getBBox]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set buffer_y [expr {$pin_y + $row_height}]
  } else {
    set buffer_y [expr {$pin_y - 2 * $row_height}]
  }
  set stages {}
  while {$tile_mean + 45.0 < $tile_aim} {
    if {[llength $stages] == 10} {
      error [format "%s is %.1f ps early after %d delay stages" [$inst getName] [expr {$tile_aim - $tile_mean}] 10]
    }
    lappend held [tile_stage $inst [$delay_master getName] [$inst getName]_clock_delay_[llength $stages] $pin_x $buffer_y]
    lappend stages [$delay_master getName]
    set tile_mean [expr {[pin_arrival $pin_name] + $tile_insertion}]
  }
  set best ""
  set best_miss [expr {abs($tile_aim - $tile_mean)}]
  foreach master_name $stage_masters {
    set name [$inst getName]_clock_delay_[llength $stages]
    set buffer [tile_stage $inst $master_name $name $pin_x $buffer_y]
    set miss [expr {abs($tile_aim - [pin_arrival $pin_name] - $tile_insertion)}]
    remove_tile_stage $inst $buffer
    if {$miss < $best_miss} {
      set best $master_name
      set best_miss $miss
    }
  }
  if {$best ne ""} {
    lappend held [tile_stage $inst $best [$inst getName]_clock_delay_[llength $stages] $pin_x $buffer_y]
    lappend stages $best
    set tile_mean [expr {[pin_arrival $pin_name] + $tile_insertion}]
  }
  puts [format "%s delayed by stages {%s}: its flops at %.1f ps from %.1f ps, the aim %.1f ps" \
    [$inst getName] $stages $tile_mean $start $tile_aim]
}
global_connect
source $::env(FLOW_SCRIPTS)/common/padding.tcl
detailed_placement
foreach buffer $held {
  $buffer setDoNotTouch 1
}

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
