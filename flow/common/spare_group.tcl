# Cells of one spare group, by role, in their order along the row. The kit has no two-input
# multiplexer, so the group's mux is an AO22, which forms one with an inverter on its select.
set spare_group {
  tie TIELOx1_ASAP7_75t_R
  inv0 INVx2_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
}
