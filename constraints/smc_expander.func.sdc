# CLOCK
set clk_period 941
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical Liberty view only, which is used at every corner, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# TEST CONTROLS
# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVE AND LOAD
# Timing views are written with an undriven clock port, because write_timing_model adds the driver to every arc.
if {[info exists ::env(SMC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides of the boundary. 60% of the period is outside and 40% inside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.6 * $clk_period}]

# REPORT STREAM
set report_in [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_input_delay {*}$core -max $outside $report_in
set_input_delay {*}$core -min 0 $report_in
set_output_delay {*}$core -max $outside [get_ports rpt_credit]
set_output_delay {*}$core -min 0 [get_ports rpt_credit]

# BANK WRITES
set write_out [get_ports {wr_valid wr_data[*] wr_client[*] wr_tone[*] wr_column wr_sounding[*] wr_tones[*]}]
set_output_delay {*}$core -max $outside $write_out
set_output_delay {*}$core -min 0 $write_out
set_input_delay {*}$core -max $outside [get_ports wr_credit]
set_input_delay {*}$core -min 0 [get_ports wr_credit]

# CONFIGURATION AND STATUS
set config_in [get_ports {cfg_tones[*] cfg_enable}]
set status_out [get_ports {sts_error[*] sts_busy sts_soundings[*]}]
set_input_delay {*}$core -max $outside $config_in
set_input_delay {*}$core -min 0 $config_in
set_output_delay {*}$core -max $outside $status_out
set_output_delay {*}$core -min 0 $status_out

# RESET
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# SCAN PORTS
set_input_delay {*}$core -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
