# The channel stretches that the abstract opens are obstructed before the ECO routes, so that no
# new wire of the block closes them. KEEPOUT and KEEPOUT_CHANNEL are those of eco/keepout.mk.
set block [ord::get_db_block]
set south [expr {[[$block getDieArea] yMin] / double([$block getDbUnitsPerMicron])}]
set keepout_bottom [lindex $::env(KEEPOUT) 1]
foreach {layer low high} $::env(KEEPOUT_CHANNEL) {
  create_obstruction -region [list $low $south $high $keepout_bottom] -layer $layer
}
