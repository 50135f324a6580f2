set level $::env(DESIGN_NAME)
if {![file exists $::env(DEF)]} {
  error "missing input $::env(DEF): $level has no layout"
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(FLOW_SCRIPTS)/common/spare_group.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set results {}
set failed 0

proc fault {text} {
  upvar results results failed failed
  lappend results "FAIL $text"
  incr failed
}

# the cell kind without its drive and threshold, such as NAND2 or SDFH
proc kind {master_name} {
  regsub {x[0-9p]+(f|DC)?_ASAP7_75t_(R|L|SL)$} $master_name {} kind
  return $kind
}

# the driver of a net: an instance pin, a port, or nothing
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port $bterm]
    }
  }
  return {}
}

# the port that a net comes from through buffers and inverters, or an empty string
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "inst" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$object getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$object getInst] findITerm A] getNet]
  }
  return ""
}

# spare cells by group and role
set roles [dict create {*}$spare_group]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
if {[dict size $groups] == 0} {
  fault "$level has no spare group"
}

# the scan inputs, block scan inputs and scan outputs that a net reaches through buffers and
# inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Scan flops on the chains, followed from each scan input to its scan output. Before the
# chains are stitched every scan input hangs on one tie net, and chains are not judged.
set chained [dict create]
set chain 0
set stitched [expr {[$block findNet scan_input_tie] eq "NULL"}]
if {!$stitched} {
  lappend results "NOTE the chains are not stitched yet, so the spare flops' chains are not judged"
}
while {$stitched && [set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set members [dict create]
  set ended 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ended [expr {[$object getName] eq "scan_out\[$chain\]"}]
      break
    } elseif {$kind eq "block"} {
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
      set net [[[$object getInst] findITerm "scan_out\[$inner\]"] getNet]
    } elseif {[dict exists $members [$object getName]]} {
      break
    } else {
      dict set members [$object getName] 1
      set net [[$object findITerm QN] getNet]
    }
  }
  if {$ended} {
    foreach flop [dict keys $members] {
      dict set chained $flop $chain
    }
  } else {
    fault "scan chain $chain does not reach scan_out\[$chain\]"
  }
  incr chain
}
if {$stitched && $chain == 0} {
  fault "$level has no scan_in port"
}

# each group: its cells in their places, flops clocked and shifted, no input left open
set listing [list [format "%-14s %-6s %-22s %9s %9s  %s" group cell master x y inputs]]
set cells 0
set ties 0
set flops 0
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  foreach role [dict keys $members] {
    if {![dict exists $roles $role]} {
      fault "$group has a cell of no known role: ${group}_$role"
    }
  }
  foreach {role master_name} $spare_group {
    if {![dict exists $members $role]} {
      fault "$group has no $role"
      continue
    }
    set inst [dict get $members $role]
    set master [[$inst getMaster] getName]
    incr cells
    if {$role eq "tie"} {
      incr ties
    }
    if {[kind $master] ne [kind $master_name]} {
      fault "${group}_$role is a $master, not a [kind $master_name]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fault "${group}_$role is not fixed ([$inst getPlacementStatus])"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [driver $net] eq ""} {
        fault "${group}_$role/$pin is floating"
        lappend inputs "$pin:open"
        continue
      }
      lassign [driver $net] kind object
      if {$kind eq "inst" && [string match TIE* [[[$object getInst] getMaster] getName]]} {
        lappend inputs "$pin:tied"
      } elseif {$pin eq "CLK" || $pin eq "SE"} {
        lappend inputs "$pin:[source_port $net]"
      } elseif {$pin eq "SI" && [dict exists $chained [$inst getName]]} {
        lappend inputs "SI:chain[dict get $chained [$inst getName]]"
      } else {
        lappend inputs "$pin:[$net getName]"
      }
    }
    if {[string match SDFH* $master]} {
      incr flops
      if {[source_port [[$inst findITerm CLK] getNet]] ne "core_clk"} {
        fault "${group}_$role is not clocked from core_clk"
      }
      if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        fault "${group}_$role does not shift on scan_en"
      }
      if {$stitched && ![dict exists $chained [$inst getName]]} {
        fault "${group}_$role is in no scan chain"
      }
    }
    lassign [$inst getLocation] x y
    lappend listing [format "%-14s %-6s %-22s %9.3f %9.3f  %s" $group $role $master \
      [expr {$x / $units}] [expr {$y / $units}] [join $inputs " "]]
  }
}

# the groups of an earlier listing, such as the floorplan's, must stand where they stood
if {[info exists ::env(SPARE_EXPECTED)] && $::env(SPARE_EXPECTED) ne ""} {
  set input [open $::env(SPARE_EXPECTED)]
  gets $input
  set expected 0
  while {[gets $input line] >= 0} {
    if {![regexp {^(spare_\S+)\s+(\S+)\s+\S+\s+(\S+)\s+(\S+)} $line -> group role x y]} {
      continue
    }
    incr expected
    set inst [$block findInst ${group}_$role]
    if {$inst eq "NULL"} {
      fault "${group}_$role of $::env(SPARE_EXPECTED) is gone"
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {abs($now_x / $units - $x) > 0.0005 || abs($now_y / $units - $y) > 0.0005} {
      fault "${group}_$role moved from ($x, $y)"
    }
  }
  close $input
  if {$expected == 0} {
    fault "$::env(SPARE_EXPECTED) lists no spare cell"
  }
}

set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr standard
  }
}
set logic [expr {$cells - $ties}]
set summary [format "%s: %d spare groups of %d cells, %d of them ties, %d spare flops, %d scan chains; %d cells without ties are %.2f%% of %d other cells without taps, ties, fill and decaps" \
  $level [dict size $groups] $cells $ties $flops $chain $logic \
  [expr {$standard ? 100.0 * $logic / $standard : 0}] $standard]
if {$failed} {
  lappend results "FAIL $summary"
} else {
  lappend results "PASS $summary"
}

set report [open $::env(REPORT) w]
puts $report [join $listing "\n"]
puts $report [join $results "\n"]
close $report
puts [join $results "\n"]
if {$failed} {
  error "$level has $failed spare cell faults"
}
