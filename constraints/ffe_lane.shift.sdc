# ----------------------------------------------------------------------
# ffe_lane.shift.sdc: lane tile constraints, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, loads in fF.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The top's clock mux hands scan_clk to the tile's clk pin in test mode.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Shift mode holds scan_en high, so every flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Spine drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Minimum input delays as in functional mode, from the routed top (run 032)

# Scan chains
set_input_delay  {*}$outside -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min   0 [get_ports scan_en]
set_input_delay  {*}$outside -min -25 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]

# Functional ports keep their spine budgets against the shift clock.
set_input_delay {*}$outside -max 410 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -min -30 [get_ports {adc_data[*] adc_valid}]

set register_inputs   [get_ports {csr_valid csr_write csr_addr[*] csr_wdata[*]}]
set adaptation_inputs [get_ports {adapt_enable adapt_load adapt_shift[*]}]
set control_inputs    [concat $register_inputs $adaptation_inputs [get_ports rst_n]]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min  17 $register_inputs
set_input_delay {*}$outside -min  35 $adaptation_inputs
set_input_delay {*}$outside -min  38 [get_ports rst_n]

set results [get_ports {dec_data[*] dec_valid err_abs[*] err_over[*] err_valid}]
set_output_delay {*}$outside -max 450 $results
set_output_delay {*}$outside -min   0 $results

# Read data: the routed tops of run 022 needed it 329.5 and 273.8 ps after
# the tile's clock, through the spine read gate's comparator
set read_data [get_ports {csr_rdata[*] csr_rvalid}]
set_output_delay {*}$outside -max 550 $read_data
set_output_delay {*}$outside -min   0 $read_data
