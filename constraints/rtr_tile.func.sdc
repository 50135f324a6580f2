source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 2 [all_inputs]
set_load 2 [all_outputs]

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

set core [at_mean_arrival core_clk]

# dispatch in
set_input_delay {*}$core -max 700 [get_ports dsp_*]
set_input_delay {*}$core -min 0 [get_ports dsp_*]

# flow-control events
set_input_delay {*}$core -max 700 [get_ports tfc_*]
set_input_delay {*}$core -min 0 [get_ports tfc_*]

# output lanes and their credits
set_output_delay {*}$core -max 700 [get_ports {tout_valid_p tout_valid_np tout_func tout_data tout_side}]
set_output_delay {*}$core -min 0 [get_ports {tout_valid_p tout_valid_np tout_func tout_data tout_side}]
set_input_delay {*}$core -max 700 [get_ports tout_credit_*]
set_input_delay {*}$core -min 0 [get_ports tout_credit_*]

# reset
set_input_delay {*}$core -max 700 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# scan
set_input_delay {*}$core -max 700 [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max 700 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
