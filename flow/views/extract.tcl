# ----------------------------------------------------------------------
# extract.tcl: hand-off parasitics of one level
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set def      $::env(EXTRACT_DEF)
set spef     $::env(EXTRACT_SPEF)

foreach file [list $def {*}$::env(EXTRACT_LEFS)] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL missing input $file"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach file $::env(EXTRACT_LEFS) { read_lef $file }

# The platform's RC settings need a linked design and the Liberty's units.
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_*.lib*] { read_liberty $file }
read_def $def

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, and the platform's RC
# settings put theirs on the via layers.
source $platform/setRC.tcl
foreach via {V1 V4 V6 V8} {
    if {[[[ord::get_db_tech] findLayer $via] getResistance] <= 0} {
        puts "FAIL via layer $via has no resistance"
        exit 1
    }
}

# The kit's rules hold one corner, which serves every timing corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

set nets [llength [[ord::get_db_block] getNets]]
puts "extract: [file tail $spef], $nets nets"
