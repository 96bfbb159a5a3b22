# ----------------------------------------------------------------------
# liberty.tcl: the platform's libraries of one corner
# ----------------------------------------------------------------------

# The kit holds a later SIMPLE RVT FF view too, which the flows do not
# use, so the dates are named.
proc corner_libraries {platform corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}
