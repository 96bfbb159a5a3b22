# ----------------------------------------------------------------------
# ffe_lane.flow.sdc: functional constraints with scan_en left free
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] ffe_lane.func.sdc]

# The layout times scan_en as data, so that the shift paths and the
# scan_en tree get hold and slew repair. Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]

# The top drives every sample pin from one band buffer that can take no
# hold buffer, and its shift-mode hold at FF stood at +6.7 ps there. The
# samples therefore arrive 10 ps earlier here than their budget says, so
# that the tile pads its own sample paths and its views give that much
# less hold time at these pins. Sign-off keeps the budget of 0.
set_input_delay {*}$outside -min -10 [get_ports {adc_data[*] adc_valid}]
