# Verilog netlist of a layout, for gate-level simulation.
# openroad -no_init -exit scripts/def_to_verilog.tcl with LAYOUT_DEF and NETLIST_OUT set.
source flow/settings.tcl

foreach name {LAYOUT_DEF NETLIST_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Taps, fill and decap cells have no logic, and the kit models only some of them.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
