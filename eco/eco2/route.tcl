# Scratch session on the patched top: every net that the patch left alone is held as special
# wiring, and the router wires the new and changed nets around it. A changed net that only
# gained pins keeps its wiring, and the router joins the new pins to it. Only their wiring leaves
# this session, in the DEF that it writes.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(ECO_PATCHED_DEF)
read_sdc $::env(ECO_START_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set routed {}
set names [open $::env(ECO_NETS)]
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  lappend routed $net
}
close $names

set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || $net in $routed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring, [llength $routed] to route"

source $::env(ROUTER_ECO_TCL)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 100 -critical_nets_percentage 0
route_unheld -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_def $::env(ECO_ROUTED_DEF)

# Held wiring that the router meets is reported against it as well. Violations of the routed
# nets and of the new cells count here; the layout as a whole is checked once it is read back.
set report [open $::env(ECO_DRC)]
set own 0
set names [lmap net $routed {$net getName}]
set cells [open $::env(ECO_CELLS)]
foreach line [split [string trim [read $cells]] "\n"] {
  lappend names "inst:[lindex [split $line "\t"] 0]"
}
close $cells
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {(?:net|inst):\S+} $sources] {
      if {[string range $source 4 end] in $names || $source in $names} {
        incr own
        break
      }
    }
  }
}
close $report
puts "ECO: $own routing violations of the routed nets and new cells"
if {$own > 0} {
  error "$own routing violations of the routed nets and new cells, see $::env(ECO_DRC)"
}
