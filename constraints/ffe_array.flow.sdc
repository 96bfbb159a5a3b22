# ----------------------------------------------------------------------
# ffe_array.flow.sdc: functional constraints with scan_en left free
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] ffe_array.func.sdc]

# The layout times scan_en as data, so that its tree gets slew and load
# repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
