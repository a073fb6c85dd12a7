# Cells by unit and by threshold flavour, from a netlist (NETLIST) or a layout (LAYOUT_DEF).
# Run from the repository root: openroad -no_init -exit scripts/cell_report.tcl
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
if {[info exists ::env(LAYOUT_DEF)]} {
    read_def $::env(LAYOUT_DEF)
} else {
    foreach vt $vt_names {
        foreach group {AO INVBUF OA SEQ SIMPLE} { read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] }
    }
    foreach name $sram_masters { read_liberty $lib_dir/$name.lib }
    read_verilog $::env(NETLIST)
    link_design $design_top
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Unit of a register: its instance path up to the unit, with lane and fit indexes dropped
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_lane|g_fit)\[\d+\]\.(\w+)\.} $name -> group unit]} { return "$group.$unit" }
    if {[regexp {^(u_\w+)\.} $name -> unit]} { return $unit }
    return top
}
proc is_register {inst} { regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName] }

# Gates belong to the unit of the nearest register that they feed. A backward walk from every register
# input gives each gate the first unit that reaches it.
set unit {}
set frontier {}
foreach inst [$block getInsts] {
    if {![is_register $inst] && ![[$inst getMaster] isBlock]} continue
    set owner [unit_of [$inst getName]]
    dict set unit $inst $owner
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [list [$iterm getNet] $owner] }
    }
}
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net owner
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $unit $inst]} continue
        dict set unit $inst $owner
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [list [$iterm getNet] $owner] }
        }
    }
    set frontier $next
}

# Tally
set rows {}
set flavours {}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "unowned"}]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict update rows $owner row {
        if {![info exists row]} { set row {0 0 0.0} }
        lassign $row cells registers sum
        set row [list [incr cells] [expr {$registers + [is_register $inst]}] [expr {$sum + $area}]]
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr flavours $flavour
    incr total
}
puts [format "%-22s %8s %10s %10s" unit cells registers area_um2]
foreach owner [lsort [dict keys $rows]] {
    lassign [dict get $rows $owner] cells registers sum
    puts [format "%-22s %8d %10d %10.1f" $owner $cells $registers $sum]
}
puts [format "%-22s %8d" total $total]
foreach flavour {R L SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts [format "Vt %-4s %8d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
