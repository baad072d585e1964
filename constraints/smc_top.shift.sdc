# CLOCKS
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The banks have a typical Liberty view only, which is used at every corner, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input, and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# EXPANDER CONSTANTS
# The last antenna's entries of V are real, so wr_data[255:240] are tied low inside the expander and its
# timing view gives them no arc. They are held at 0 here, so that the write registers behind them are not taken as unclocked.
set real_entries {}
for {set bit 240} {$bit < 256} {incr bit} {
  lappend real_entries [get_pins "u_expander/wr_data\[$bit\]"]
}
set_case_analysis 0 $real_entries

# PORT DRIVE AND LOAD
# Timing views are written with an undriven clock port, because write_timing_model adds the driver to every arc.
if {[info exists ::env(SMC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# RESETS
# rst_n and presetn are asynchronous. They reach the reset synchronizers, and through the scan bypass the
# registers that the synchronizers feed. Each path is bounded by one core period from the pin and not checked for hold.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The chains never mix clocks. The functional crossings, each into the first flop of an smc_sync,
# keep their bound of one core period and are not checked for hold.
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# PORT BUDGETS
# The tester drives and samples every port, with 40% of the shift period outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_outside [expr {0.4 * $clk_period}]
set apb_outside [expr {0.4 * $pclk_period}]

# REPORT STREAM
set report_in [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast}]
set_input_delay {*}$core -max $core_outside $report_in
set_input_delay {*}$core -min 0 $report_in
set_output_delay {*}$core -max $core_outside [get_ports rpt_tready]
set_output_delay {*}$core -min 0 [get_ports rpt_tready]

# PRECODER STREAM
set precoder_out [get_ports {prec_tdata[*] prec_tvalid prec_tlast prec_tuser[*]}]
set_output_delay {*}$core -max $core_outside $precoder_out
set_output_delay {*}$core -min 0 $precoder_out
set_input_delay {*}$core -max $core_outside [get_ports prec_tready]
set_input_delay {*}$core -min 0 [get_ports prec_tready]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_outside $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max $apb_outside $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# INTERRUPT
set_output_delay {*}$apb -max $apb_outside [get_ports irq]
set_output_delay {*}$apb -min 0 [get_ports irq]

# SCAN PORTS
# Chain 4 is on pclk and every other chain on clk.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  if {$chain == 4} continue
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $core_outside $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $core_outside $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$apb -max $apb_outside [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max $apb_outside [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]
