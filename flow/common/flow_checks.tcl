source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# The functional mode is read first and checked for gaps before the shift mode is read, since
# a port delay of one mode would fill a gap of the other.
set constraints_level [expr {[info exists ::env(CONSTRAINTS_LEVEL)] ? $::env(CONSTRAINTS_LEVEL) : $::env(DESIGN_NAME)}]
foreach mode {func shift} {
  set sdc $::env(CONSTRAINTS_DIR)/$constraints_level.$mode.sdc
  with_output_to_variable messages { read_sdc $sdc }
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no .* match} $line]} {
      lappend failures "$mode constraints: $line"
    }
  }

  # Every endpoint and port must be constrained in the functional mode. The timing graph is
  # built first, so that the libraries' own warnings are not taken for gaps.
  if {$mode eq "func"} {
    with_output_to_variable graph { report_worst_slack -max }
    with_output_to_variable gaps {
      check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $gaps] ne ""} {
      lappend failures "check_setup:\n$gaps"
    }
  }
}

# macros fixed, inside the die, on the manufacturing grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supply pins on nets of their kind, each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] flow checks failed"
}
puts "Flow checks passed: constraints, names in both modes, [llength $macros] macros, supplies, placement."
