# Scan flops: every DFFHQN becomes its SDFH twin, with SE on scan_en and SI left for the stitch after placement
source flow/common.tcl

open_stage power

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {[llength [lmap pattern $scan_exclude { expr {[string match $pattern $plain] ? 1 : [continue]} }]]} continue

    # odb swaps masters only between equal pin sets, so the flop is made anew under its own name.
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { odb::dbITerm_connect [$twin findITerm $pin] $net } }
    odb::dbITerm_connect [$twin findITerm SE] $scan_enable
    incr swapped
}

# Scan outputs
# The RTL ties scan_out low. Those ties and their buffers go, so that the stitch can drive the ports.
foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} continue
    set net [$port getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master]} { error "[$port getName] is driven by $master, not a tie" }
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$net ne [$port getNet]} { odb::dbNet_destroy $net }
        if {$upstream eq "NULL" || [llength [$upstream getITerms]] > 1} break
        set net $upstream
    }
}

global_connect
puts "Scan: $swapped flops swapped to scan flops"

save_stage scan
