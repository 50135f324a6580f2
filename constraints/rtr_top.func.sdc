source /opt/signoff/sdc.tcl

# clocks, ctl_clk divided by two outside and edge-aligned with core_clk
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ctl_clk -period 2352 -waveform {0 1176} [get_ports ctl_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ctl_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

set core [at_mean_arrival core_clk]
set ctl [at_mean_arrival ctl_clk]

# header in and credits
set_input_delay {*}$core -max 530 [get_ports hdr_in_*]
set_input_delay {*}$core -min 0 [get_ports hdr_in_*]
set_output_delay {*}$core -max 470 [get_ports crd_*]
set_output_delay {*}$core -min 0 [get_ports crd_*]

# header out
set_input_delay {*}$core -max 590 [get_ports -filter "direction == input" hdr_out_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" hdr_out_*]
set_output_delay {*}$core -max 590 [get_ports -filter "direction == output" hdr_out_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" hdr_out_*]

# flow-control events
set_input_delay {*}$core -max 470 [get_ports fc_*]
set_input_delay {*}$core -min 0 [get_ports fc_*]

# AXI4-Lite
set_input_delay {*}$ctl -max 1180 [get_ports -filter "direction == input" axil_*]
set_input_delay {*}$ctl -min 0 [get_ports -filter "direction == input" axil_*]
set_output_delay {*}$ctl -max 1180 [get_ports -filter "direction == output" axil_*]
set_output_delay {*}$ctl -min 0 [get_ports -filter "direction == output" axil_*]

# resets
set_input_delay {*}$core -max 588 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctl -max 1176 [get_ports ctl_rst_n]
set_input_delay {*}$ctl -min 0 [get_ports ctl_rst_n]

# scan, chains 0 to 35 on core_clk and chain 36 on ctl_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
# The scan ports carry no functional data in this mode, and the tile's timing view keeps its
# scan-input checks, so they get a budget of 200 ps that the wire to the farthest tile fits.
set_input_delay {*}$core -max 200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ctl -max 200 [get_ports {scan_in[36]}]
set_input_delay {*}$ctl -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ctl -max 200 [get_ports {scan_out[36]}]
set_output_delay {*}$ctl -min 0 [get_ports {scan_out[36]}]
