# ----------------------------------------------------------------------
# timing_export.tcl: DEF of a routed database for extraction
# ----------------------------------------------------------------------

read_db $::env(ECO_IN)
write_def $::env(ECO_DEF)
puts "$::env(ECO_LOG): [file tail $::env(ECO_DEF)]"
