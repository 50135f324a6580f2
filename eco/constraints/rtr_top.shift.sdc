source /opt/signoff/sdc.tcl

# both clocks at the tester's shift rate, edge-aligned
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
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

set core [at_mean_arrival core_clk]
set ctl [at_mean_arrival ctl_clk]

# scan, chains 0 to 35 on core_clk and chain 36 on ctl_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ctl -max 5000 [get_ports {scan_in[36]}]
set_input_delay {*}$ctl -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ctl -max 5000 [get_ports {scan_out[36]}]
set_output_delay {*}$ctl -min 0 [get_ports {scan_out[36]}]

# scan enable
# scan_en is not held at 1 here, so that its own changes into the scan flops and the clock gates
# are timed as well as the shift paths behind it, which every value of scan_en keeps.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# header in and credits
set_input_delay {*}$core -max 5000 [get_ports hdr_in_*]
set_input_delay {*}$core -min 0 [get_ports hdr_in_*]
set_output_delay {*}$core -max 5000 [get_ports crd_*]
set_output_delay {*}$core -min 0 [get_ports crd_*]

# header out
set_input_delay {*}$core -max 5000 [get_ports -filter "direction == input" hdr_out_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" hdr_out_*]
set_output_delay {*}$core -max 5000 [get_ports -filter "direction == output" hdr_out_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" hdr_out_*]

# flow-control events
set_input_delay {*}$core -max 5000 [get_ports fc_*]
set_input_delay {*}$core -min 0 [get_ports fc_*]

# AXI4-Lite
set_input_delay {*}$ctl -max 5000 [get_ports -filter "direction == input" axil_*]
set_input_delay {*}$ctl -min 0 [get_ports -filter "direction == input" axil_*]
set_output_delay {*}$ctl -max 5000 [get_ports -filter "direction == output" axil_*]
set_output_delay {*}$ctl -min 0 [get_ports -filter "direction == output" axil_*]

# resets
set_input_delay {*}$core -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctl -max 5000 [get_ports ctl_rst_n]
set_input_delay {*}$ctl -min 0 [get_ports ctl_rst_n]
