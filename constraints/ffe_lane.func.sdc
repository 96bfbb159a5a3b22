# ----------------------------------------------------------------------
# ffe_lane.func.sdc: lane tile constraints, functional mode
# ----------------------------------------------------------------------

# Times in ps, loads in fF.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Scan shift is off in functional mode, so every scan mux selects D and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Spine drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Each group of inputs holds from the earliest arrival that the routed top
# of run 032 gives it over all lanes, both modes and both corners, less
# 10 ps (specification, section 6). The top keeps scan_en constant in both
# modes, so it keeps 0.

# Samples. The maximum covers the latest arrival of the routed top.
set_input_delay {*}$outside -max 410 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -min -30 [get_ports {adc_data[*] adc_valid}]

# Register access, adaptation and reset
set register_inputs   [get_ports {csr_valid csr_write csr_addr[*] csr_wdata[*]}]
set adaptation_inputs [get_ports {adapt_enable adapt_load adapt_shift[*]}]
set control_inputs    [concat $register_inputs $adaptation_inputs [get_ports rst_n]]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min  17 $register_inputs
set_input_delay {*}$outside -min  35 $adaptation_inputs
set_input_delay {*}$outside -min  38 [get_ports rst_n]

# Decisions, error summary and read data
set results [get_ports {dec_data[*] dec_valid err_abs[*] err_over[*] err_valid}]
set_output_delay {*}$outside -max 450 $results
set_output_delay {*}$outside -min   0 $results

# Read data: the routed tops of run 022 needed it 329.5 and 273.8 ps after
# the tile's clock, through the spine read gate's comparator
set read_data [get_ports {csr_rdata[*] csr_rvalid}]
set_output_delay {*}$outside -max 550 $read_data
set_output_delay {*}$outside -min   0 $read_data

# Scan
set_input_delay  {*}$outside -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min   0 [get_ports scan_en]
set_input_delay  {*}$outside -min -25 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]
