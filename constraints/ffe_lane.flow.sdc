# ----------------------------------------------------------------------
# ffe_lane.flow.sdc: functional constraints with scan_en left free
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] ffe_lane.func.sdc]

# The layout times scan_en as data, so that the shift paths and the
# scan_en tree get hold and slew repair. Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
