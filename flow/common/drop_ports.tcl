# ----------------------------------------------------------------------
# drop_ports.tcl: netlist copy without the scan outputs
# ----------------------------------------------------------------------

# The RTL ties the scan outputs to 0 and the layout drives them from the
# chains, so both sides of the equivalence check leave them out.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[regsub {\[\d+\]$} [$bterm getName] {}] in $::env(REMOVED_PORTS)} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(OUT_NETLIST)
