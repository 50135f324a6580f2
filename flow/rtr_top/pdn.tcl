add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine and the M8 and M9 mesh, fed from the bumps on M9. The M7
# groups that join the mesh to the spine and to the tiles are drawn after the grid.
# M8 and M9 are 0.4 ohm a square, so each carries 1.6 um straps at the 1.0 um spacing that wide
# wires need, every 5.2 um a net. At a 12.8 um M8 pitch the M7 wires between the mesh and the
# tiles' pins held most of the drop.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 5 -max_columns 5
