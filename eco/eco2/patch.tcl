# Gate-level patch of FUNC_ENABLE on ECO 1's routed top. New cells are wired to named pins of
# the routed netlist, placed into free sites beside the pins that they serve with every other
# cell locked, and the fill goes back around them. The nets whose pins change lose their wiring,
# and their names go to a list for the router.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set pfs 4
set changed [dict create]
set cut [dict create]
set added {}
set new_nets {}
set kinds [dict create]

# names as the database holds them, with escaped brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin {name term} {
  set iterm [[find_inst $name] findITerm $term]
  if {$iterm eq "NULL"} {
    error "no pin $term on $name"
  }
  return $iterm
}

proc net_of {name term} {
  set net [[pin $name $term] getNet]
  if {$net eq "NULL"} {
    error "$name/$term is not connected"
  }
  return $net
}

# A net that only gains pins keeps its wiring, and the router joins the new pins to it. One
# that loses a pin loses its wiring, which still reaches that pin.
proc touch {net} {
  global changed
  dict set changed [$net getName] 1
}

proc cut {net} {
  global cut
  touch $net
  dict set cut [$net getName] 1
}

# the net behind an input port's buffer, or the port's own net where it has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [tap [[$inst findITerm Y] getNet] [string map {[ _ ] {}} $name]]
    }
  }
  error "port $name has no input buffer to tap"
}

# one new cell on named nets, giving its output net
proc gate {master name inputs {output Y}} {
  global block db added kinds
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  if {![string match u_regs.* $name]} {
    set name eco2_$name
  }
  set inst [odb::dbInst_create $block $cell [escaped $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend added $inst
  regexp {^([A-Z]+[0-9]*)} $master -> kind
  dict incr kinds $kind
  foreach {term net} $inputs {
    [$inst findITerm $term] connect $net
    touch $net
  }
  if {$output eq ""} {
    return $inst
  }
  set out [odb::dbNet_create $block [escaped ${name}_y]]
  global new_nets
  lappend new_nets $out
  [$inst findITerm $output] connect $out
  touch $out
  return $out
}

# An existing net that the patch reads is tapped by a new buffer beside its driver, so that the
# net gains one short branch and the new loads hang on a net that the repair may buffer.
proc tap {net name} {
  global taps anchors added
  if {[info exists taps([$net getName])]} {
    return $taps([$net getName])
  }
  set location {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  if {$location eq ""} {
    error "net [$net getName] has no driving cell to tap beside"
  }
  set tapped [gate BUFx2_ASAP7_75t_R tap_$name [list A $net]]
  dict set anchors [lindex $added end] $location
  set taps([$net getName]) $tapped
  return $tapped
}

set cell_and2 AND2x2_ASAP7_75t_R
set cell_and3 AND3x1_ASAP7_75t_R
set cell_and4 AND4x1_ASAP7_75t_R
set cell_or2 OR2x2_ASAP7_75t_R
set cell_or3 OR3x1_ASAP7_75t_R
set cell_or4 OR4x1_ASAP7_75t_R
set cell_nand2 NAND2x1_ASAP7_75t_R
set cell_inv INVx1_ASAP7_75t_R
set cell_ao21 AO21x1_ASAP7_75t_R
set cell_ao22 AO22x1_ASAP7_75t_R
set cell_flop SDFHx1_ASAP7_75t_R
set cell_icg ICGx1_ASAP7_75t_R
set cell_fast_and2 AND2x2_ASAP7_75t_SL
set cell_fast_or2 OR2x2_ASAP7_75t_SL
set anchors [dict create]

# a cut D input: the pin moves to a new gate's output, and the old net feeds the gate
proc cut_d {flop master name extra} {
  set d [pin $flop D]
  set old [$d getNet]
  $d disconnect
  cut $old
  set new [gate $master $name [concat A [list $old] $extra]]
  $d connect $new
  global added anchors
  dict set anchors [lindex $added end] [[$d getInst] getLocation]
  return $new
}

# the true value of a flop whose scan cell gives only QN
proc true_of {flop name} {
  global cell_inv
  return [gate $cell_inv $name [list A [tap [net_of $flop QN] ${name}_n]]]
}

# literal of one address bit: 1 when the bit equals value
proc literal {bits inverted bit value prefix} {
  global cell_inv literals
  set key $prefix,$bit,$value
  if {[info exists literals($key)]} {
    return $literals($key)
  }
  set net [lindex $bits $bit]
  if {$value != $inverted} {
    set result $net
  } else {
    set result [gate $cell_inv ${prefix}_not$bit [list A $net]]
  }
  set literals($key) $result
  return $result
}

# FUNC_ENABLE of each PF at word 0x05A + 0x20 * p of a 10-bit word address: bits 9:8 and 4:0
# are 00 and 11010, and bits 7:5 count p + 2
proc enable_selects {bits inverted prefix} {
  global cell_and2 cell_and3 cell_and4 pfs
  set low [gate $cell_and4 ${prefix}_low [list A [literal $bits $inverted 4 1 $prefix] \
    B [literal $bits $inverted 3 1 $prefix] C [literal $bits $inverted 2 0 $prefix] \
    D [literal $bits $inverted 1 1 $prefix]]]
  set common [gate $cell_and4 ${prefix}_common [list A $low B [literal $bits $inverted 0 0 $prefix] \
    C [literal $bits $inverted 9 0 $prefix] D [literal $bits $inverted 8 0 $prefix]]]
  set selects {}
  for {set p 0} {$p < $pfs} {incr p} {
    set code [expr {$p + 2}]
    lappend selects [gate $cell_and4 ${prefix}_pf$p [list A $common \
      B [literal $bits $inverted 7 [expr {($code >> 2) & 1}] $prefix] \
      C [literal $bits $inverted 6 [expr {($code >> 1) & 1}] $prefix] \
      D [literal $bits $inverted 5 [expr {$code & 1}] $prefix]]]
  }
  return $selects
}

# register file: write side
set reset_low [tap [net_of ctl_rst_q\$_DFF_P_ QN] reset_low]
set aw_held [true_of u_regs.aw_held\$_DFF_P_ aw_held]
set aw_held_low [tap [net_of u_regs.aw_held\$_DFF_P_ QN] aw_held_n]
set w_held [true_of u_regs.w_held\$_DFF_P_ w_held]
set w_held_low [tap [net_of u_regs.w_held\$_DFF_P_ QN] w_held_n]
set aw_ready [true_of u_regs.axil_awready\$_SDFF_PP0_ aw_ready]
set w_ready [true_of u_regs.axil_wready\$_SDFF_PP0_ w_ready]
set aw_any [gate $cell_ao21 aw_any [list A1 [port_net axil_awvalid] A2 $aw_ready B $aw_held]]
set w_any [gate $cell_ao21 w_any [list A1 [port_net axil_wvalid] A2 $w_ready B $w_held]]
set write_fire [gate $cell_and2 write_fire [list A $aw_any B $w_any]]

set held_word {}
set port_word {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend held_word [tap [net_of "u_regs.aw_word\[$bit\]\$_DFFE_PP_" QN] aw_word_n$bit]
  lappend port_word [port_net "axil_awaddr\[[expr {$bit + 2}]\]"]
}
set held_selects [enable_selects $held_word 1 write_held]
set port_selects [enable_selects $port_word 0 write_port]
set write_selects {}
for {set p 0} {$p < $pfs} {incr p} {
  lappend write_selects [gate $cell_ao22 write_select$p [list A1 $aw_held A2 [lindex $held_selects $p] \
    B1 $aw_held_low B2 [lindex $port_selects $p]]]
}

set strobe [gate $cell_ao22 write_strobe0 [list A1 $w_held A2 [true_of "u_regs.w_strobe\[0\]\$_DFFE_PP_" w_strobe0] \
  B1 $w_held_low B2 [port_net "axil_wstrb\[0\]"]]]
set fire_strobe [gate $cell_and2 write_fire_strobe [list A $write_fire B $strobe]]
set field_d {}
for {set bit 0} {$bit < 3} {incr bit} {
  set data [gate $cell_ao22 write_data$bit [list A1 $w_held A2 [true_of "u_regs.w_data\[$bit\]\$_DFFE_PP_" w_data$bit] \
    B1 $w_held_low B2 [port_net "axil_wdata\[$bit\]"]]]
  # reset value 1
  lappend field_d [gate $cell_or2 enable_d$bit [list A $data B $reset_low]]
}

# the new field: a clock gate and three scan flops a PF, on the ctl_clk leaf of the PF's VF count
set scan_enable [tap [net_of "u_regs.g_pf\[0\].u_count_low.value\[0\]\$_DFF_P_" SE] scan_enable]
set gate_scan_enable [tap [net_of "u_regs.g_pf\[0\].u_count_low.u_gate.u_icg" SE] gate_scan_enable]
set new_flops {}
set enable_true [dict create]
set enable_low [dict create]
for {set p 0} {$p < $pfs} {incr p} {
  set ena [gate $cell_ao21 enable_write$p [list A1 $fire_strobe A2 [lindex $write_selects $p] B $reset_low]]
  set leaf [net_of "u_regs.g_pf\[$p\].u_count_low.u_gate.u_icg" CLK]
  set icg_name "u_regs.g_pf\[$p\].u_enable.u_gate.u_icg"
  set icg [gate $cell_icg $icg_name [list CLK $leaf ENA $ena SE $gate_scan_enable] ""]
  set gclk [odb::dbNet_create $block [escaped "eco2_enable_clock$p"]]
  [$icg findITerm GCLK] connect $gclk
  lappend new_nets $gclk
  touch $gclk
  for {set bit 0} {$bit < 3} {incr bit} {
    set flop_name "u_regs.g_pf\[$p\].u_enable.value\[$bit\]\$_DFF_P_"
    set flop [gate $cell_flop $flop_name [list CLK $gclk D [lindex $field_d $bit] SE $scan_enable] ""]
    set qn [odb::dbNet_create $block [escaped "eco2_enable_n$p.$bit"]]
    [$flop findITerm QN] connect $qn
    lappend new_nets $qn
    touch $qn
    lappend new_flops $flop
    dict set enable_low $p,$bit $qn
    dict set enable_true $p,$bit [gate $cell_inv enable$p.$bit [list A $qn]]
  }
}

# scan: the new flops join the end of chain 36, ahead of its output driver
set driver [pin scan_output_driver_36 A]
set chain_end [$driver getNet]
set chain_net $chain_end
foreach flop $new_flops {
  [$flop findITerm SI] connect $chain_net
  touch $chain_net
  set chain_net [[$flop findITerm QN] getNet]
}
cut $chain_end
$driver disconnect
$driver connect $chain_net
touch $chain_net

# write response: a write to FUNC_ENABLE is no longer an error
set write_any [gate $cell_or4 write_select_any [list A [lindex $write_selects 0] B [lindex $write_selects 1] \
  C [lindex $write_selects 2] D [lindex $write_selects 3]]]
set write_hit [gate $cell_nand2 write_hit_n [list A $write_fire B $write_any]]
cut_d "u_regs.axil_bresp\[1\]\$_DFFE_PP_" $cell_and2 bresp1 [list B $write_hit]

# read side: FUNC_ENABLE, INFO's revision and the response
set read_word {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend read_word [port_net "axil_araddr\[[expr {$bit + 2}]\]"]
}
set read_selects [enable_selects $read_word 0 read]
set read_any [gate $cell_or4 read_select_any [list A [lindex $read_selects 0] B [lindex $read_selects 1] \
  C [lindex $read_selects 2] D [lindex $read_selects 3]]]
set read_none [gate $cell_inv read_select_none [list A $read_any]]
cut_d "u_regs.axil_rresp\[1\]\$_DFF_P_" $cell_and2 rresp1 [list B $read_none]
for {set bit 0} {$bit < 3} {incr bit} {
  set low [gate $cell_ao22 read_low$bit [list A1 [lindex $read_selects 0] A2 [dict get $enable_true 0,$bit] \
    B1 [lindex $read_selects 1] B2 [dict get $enable_true 1,$bit]]]
  set high [gate $cell_ao22 read_high$bit [list A1 [lindex $read_selects 2] A2 [dict get $enable_true 2,$bit] \
    B1 [lindex $read_selects 3] B2 [dict get $enable_true 3,$bit]]]
  cut_d "u_regs.axil_rdata\[$bit\]\$_DFF_P_" $cell_or3 rdata$bit [list B $low C $high]
}
set info_low [gate $cell_or4 read_info_low [list A [lindex $read_word 0] B [lindex $read_word 1] \
  C [lindex $read_word 2] D [lindex $read_word 3]]]
set info_mid [gate $cell_or4 read_info_mid [list A [lindex $read_word 4] B [lindex $read_word 5] \
  C [lindex $read_word 6] D [lindex $read_word 7]]]
set info_high [gate $cell_or2 read_info_high [list A [lindex $read_word 8] B [lindex $read_word 9]]]
set info_any [gate $cell_or3 read_info_any [list A $info_low B $info_mid C $info_high]]
set info [gate $cell_inv read_info [list A $info_any]]
cut_d "u_regs.axil_rdata\[24\]\$_DFF_P_" $cell_or2 rdata24 [list B $info]

# classify A: MSE into each PF BAR's hit and VF MSE into each VF BAR's range test
for {set p 0} {$p < $pfs} {incr p} {
  for {set bar 0} {$bar < 3} {incr bar} {
    set index [expr {3 * $p + $bar}]
    cut_d "u_classify.pf_hit_a\[$index\]\$_DFF_P_" $cell_fast_and2 pf_hit$index [list B [dict get $enable_true $p,0]]
    cut_d "u_classify.vf_in_range_a\[$index\]\$_DFF_P_" $cell_fast_and2 vf_in_range$index [list B [dict get $enable_true $p,2]]
  }
}

# VF Enable into each PF's VF count as classify A reads it. Each count bit's loads are followed
# through buffers and inverters, and the branches that reach only classify's registers take the
# gated value, while the read data and the scan chain keep the register's own.
proc endpoints {inst} {
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  set found [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set master [[$current getMaster] getName]
    if {$current ne $inst && ([regexp {^(SDF|DFF|ICG)} $master] || [[$current getMaster] isBlock])} {
      dict set found [expr {[string match u_classify.* [$current getName]] ? "classify" : "other"}] 1
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

set count_gates 0
proc gate_count_net {net inverted p label} {
  global cell_fast_and2 cell_fast_or2 enable_true enable_low count_gates added anchors
  set moved {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set term [[$load getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {$term eq "D" && [string match u_classify.* [$inst getName]]} {
        lappend moved $load
      }
      continue
    }
    set reach [endpoints $inst]
    if {$reach eq "classify"} {
      lappend moved $load
    } elseif {"classify" in $reach} {
      if {![regexp {^(BUF|HB|INV)} $master kind]} {
        error "[$inst getName] ($master) on VF count $label feeds classify and other registers"
      }
      set output [[$inst findITerm Y] getNet]
      gate_count_net $output [expr {$kind eq "INV" ? !$inverted : $inverted}] $p $label.[incr count_gates]
    }
  }
  if {[llength $moved] == 0} {
    return
  }
  # the gated bit reads 0 while VF Enable is clear, so its complement reads 1
  if {$inverted} {
    set gated [gate $cell_fast_or2 vf_count$label [list A $net B [dict get $enable_low $p,1]]]
  } else {
    set gated [gate $cell_fast_and2 vf_count$label [list A $net B [dict get $enable_true $p,1]]]
  }
  set xs {}
  set ys {}
  foreach load $moved {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  dict set anchors [lindex $added end] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  foreach load $moved {
    $load disconnect
    $load connect $gated
  }
  cut $net
}

for {set p 0} {$p < $pfs} {incr p} {
  for {set bit 0} {$bit < 11} {incr bit} {
    if {$bit < 8} {
      set flop "u_regs.g_pf\[$p\].u_count_low.value\[$bit\]\$_DFF_P_"
    } else {
      set flop "u_regs.g_pf\[$p\].u_count_high.value\[[expr {$bit - 8}]\]\$_DFF_P_"
    }
    gate_count_net [net_of $flop QN] 1 $p ${p}_$bit
  }
}
puts "ECO: [llength $added] cells added: [lsort -stride 2 -index 0 $kinds]"

# placement: each new cell starts at the middle of the pins that it joins, and is legalized
# into free sites with every other cell locked. Fill is taken out for that and put back
# where no new cell stands.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fill {}
foreach inst [$block getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $fill] fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set placed [dict create]
dict for {inst location} $anchors {
  $inst setLocation {*}$location
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] 1
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $added {
    if {[dict exists $anchors $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ($peer in $added && ![dict exists $placed [$peer getName]])} {
          continue
        }
        lassign [pin_center $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $added]} {
  error "[expr {[llength $added] - [dict size $placed]}] new cells have no place"
}
# Sites where an earlier round left a new cell's pin without access, under wiring that stays,
# are closed while the cells are legalized.
set closed {}
if {[file exists $::env(ECO_AVOID)]} {
  set boxes [open $::env(ECO_AVOID)]
  foreach line [split [string trim [read $boxes]] "\n"] {
    if {$line ne ""} {
      lappend closed [odb::dbBlockage_create $block {*}$line]
    }
  }
  close $boxes
}
puts "ECO: [llength $closed] sites closed"

# The tiles' pins face the spine, and the held wiring that leaves them fills M2 within a few
# microns of their edges, where a new cell's pins cannot be reached or joined without
# violations. That band is closed to the new cells.
set band [expr {4 * $units}]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $die_middle} {
    lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
  } else {
    lappend closed [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
  }
}
# The padding rule wants a free site beside every cell of five or more signal pins, so each new
# cell keeps one on either side.
proc legalize {} {
  global added
  set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
  detailed_placement -max_displacement {40 20}
}
legalize

# Repair of the new nets alone: every other cell and net is untouchable, and the buffers and
# sizes that the repair gives join the new cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set new_names [lmap inst $added {$inst getName}]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch [get_nets [lmap net $new_nets {$net getName}]]
repair_design
# The margin also speeds the new gates on ctl_clk to core_clk paths that still pass, since their
# setup slack is the lag that the SoC may put between the clock pins.
repair_timing -setup -setup_margin 80 -skip_pin_swap
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set repairs 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
    regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> kind
    dict incr kinds $kind
    incr repairs
  }
}
puts "ECO: $repairs buffers from the repair of the new nets"
legalize

foreach blockage $closed {
  odb::dbBlockage_destroy $blockage
}
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# fill back where it fits
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed {}
set restored 0
foreach entry $fill {
  lassign $entry name master x y orient
  set cell [$db findMaster $master]
  set x_high [expr {$x + [$cell getWidth]}]
  set y_high [expr {$y + [$cell getHeight]}]
  set blocked 0
  foreach box $boxes {
    lassign $box bx_low by_low bx_high by_high
    if {$bx_low < $x_high && $bx_high > $x && $by_low < $y_high && $by_high > $y} {
      set blocked 1
      break
    }
  }
  if {$blocked} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO2_FILL_ $::env(FILL_CELLS)

# The database from DEF holds no global connections, and the fill put back and the new cells
# come without supply pins joined.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are on no net"
}
puts "ECO: $restored fill cells put back, [llength $removed] taken out under new cells"
puts "ECO: [llength $added] cells in all: [lsort -stride 2 -index 0 $kinds]"

# nets that lost a pin lose their wiring
set rewired 0
foreach name [dict keys $cut] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
set kept 0
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr kept
  }
}
puts "ECO: [dict size $changed] nets to route, $rewired of them with their wiring taken out, $kept joined to their wiring"

set list [open $::env(ECO_NETS) w]
puts $list [join [lsort [dict keys $changed]] "\n"]
close $list
set list [open $::env(ECO_REMOVED_FILL) w]
puts $list [join [lsort $removed] "\n"]
close $list
set list [open $::env(ECO_CELLS) w]
foreach inst $added {
  set box [$inst getBBox]
  puts $list [join [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
close $list

write_def $::env(ECO_DEF)
write_verilog $::env(ECO_VERILOG)

# timing of the new paths before routing: placement parasitics for the new nets, the start's
# extraction for the rest
estimate_parasitics -placement
read_spef $::env(ECO_START_SPEF)
report_checks -path_delay min -corner fast -from [get_cells {u_regs.g_pf*.u_enable.value*}] -to [get_clocks core_clk] -group_path_count 5 -digits 1
report_checks -path_delay max -corner slow -to [get_pins {u_classify.pf_hit_a*/D u_classify.vf_in_range_a*/D u_classify.vf_count_a*/D u_classify.id_hit_a*/D}] -group_path_count 5 -digits 1
report_check_types -max_slew -violators
