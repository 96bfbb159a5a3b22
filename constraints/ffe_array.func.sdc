# ----------------------------------------------------------------------
# ffe_array.func.sdc: top constraints, functional mode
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

# clock_mux passes clk while test_mode is 0, and scan_clk is stopped in
# this mode, which a constant stands for, so core_clk is the only clock.
# Scan shift is off, so every scan mux selects D and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set fabric_inputs [get_ports {cfg_rx_data[*] cfg_rx_first cfg_rx_last cfg_rx_valid cfg_tx_ready
                              rst_n scan_clk test_mode scan_en scan_in[*]}]
set fabric_outputs [get_ports {cfg_rx_ready cfg_tx_data[*] cfg_tx_first cfg_tx_last cfg_tx_valid
                               scan_out[*]}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {adc_data_* adc_valid_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fabric_inputs
set_load 4 [get_ports {pcs_data[*] pcs_valid[*]}]
set_load 4 $fabric_outputs

# ----------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Samples
set_input_delay {*}$outside -max 330 [get_ports {adc_data_* adc_valid_*}]
set_input_delay {*}$outside -min   0 [get_ports {adc_data_* adc_valid_*}]

# PCS
set_output_delay {*}$outside -max 420 [get_ports {pcs_data[*] pcs_valid[*]}]
set_output_delay {*}$outside -min   0 [get_ports {pcs_data[*] pcs_valid[*]}]

# Configuration stream
set cfg_inputs  [get_ports {cfg_rx_data[*] cfg_rx_first cfg_rx_last cfg_rx_valid cfg_tx_ready}]
set cfg_outputs [get_ports {cfg_rx_ready cfg_tx_data[*] cfg_tx_first cfg_tx_last cfg_tx_valid}]
set_input_delay  {*}$outside -max 470 $cfg_inputs
set_input_delay  {*}$outside -min   0 $cfg_inputs
set_output_delay {*}$outside -max 470 $cfg_outputs
set_output_delay {*}$outside -min   0 $cfg_outputs

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# rst_n reaches only the asynchronous resets of the two reset_sync flops,
# which resolve any arrival, so the port has no clocked budget. Its wire
# is still bounded to one period so that the release reaches both flops
# within a cycle, and the hold side has nothing to check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 470 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]

# The chains shift only in shift mode, on scan_clk. With scan_en at 0 no
# flop takes SI and no one samples scan_out, but the timer still checks
# SI, and the chain ends lie up to 300 um from the east edge, so setup is
# not timed on these ports in this mode. Hold stays timed. The equivalence
# proof of the netlist with scan_en at 0 against the RTL, which has no scan
# path, shows that no register takes SI in this mode.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
