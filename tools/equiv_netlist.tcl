# Netlist of a layout database for the equivalence check: laypnr -exit tools/equiv_netlist.tcl
# EQUIV_DB names the database and EQUIV_LAYOUT_NETLIST the netlist to write.
read_db $::env(EQUIV_DB)

# Taps, fill and decaps have no function and no Liberty view, so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_LAYOUT_NETLIST)
