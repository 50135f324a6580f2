set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# scan inputs held low until the chains are stitched after placement
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_input_tie]
set tie_net [odb::dbNet_create $block scan_input_tie]
[$tie findITerm L] connect $tie_net

# each DFFHQN to the SDFH of its drive and threshold, under its own name
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} [[$flop getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$flop getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

# the tie net is dropped at stitching, so repair leaves it alone
$tie_net setDoNotTouch 1
puts "Swapped $swapped flops for scan flops."
