read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)

# FUNCTIONAL COPY
# The RTL ties scan_out low and the layout drives it from the chains, so the equivalence check
# takes a copy of the netlist without it.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog [file rootname $::env(NETLIST_OUT)]_functional.v
