# Threshold-voltage mix of a layout by cell count and area, held to the leakage limits.
# openroad -no_init -exit scripts/vt_mix.tcl with VT_MIX_ARGS="-slvt_max PCT [-rvt_min PCT] [-exclude PATTERN]
# LAYOUT" (a DEF, or an .odb in the layout tool). Instances whose names match an -exclude pattern, such as
# unused spares, are counted apart. A caller that has the design open may set argv and source this file instead.
source flow/settings.tcl

proc fail_vt_mix {message} {
    puts "VT-MIX FAIL: $message"
    error "Vt mix check failed"
}

# Arguments
# Neither openroad nor the layout tool hands a script its own arguments, so they come in VT_MIX_ARGS.
set arguments $::argv
if {![llength $arguments] && [info exists ::env(VT_MIX_ARGS)]} { set arguments $::env(VT_MIX_ARGS) }
set slvt_max ""
set rvt_min ""
set layout ""
set excluded_patterns {}
while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
        -slvt_max { set arguments [lassign $arguments slvt_max] }
        -rvt_min { set arguments [lassign $arguments rvt_min] }
        -exclude {
            set arguments [lassign $arguments pattern]
            lappend excluded_patterns $pattern
        }
        default {
            if {[string match -* $word] || $layout ne ""} { fail_vt_mix "unknown argument '$word'" }
            set layout $word
        }
    }
}
foreach {name value} [list -slvt_max $slvt_max -rvt_min $rvt_min] {
    if {$value ne "" && ![string is double -strict $value]} { fail_vt_mix "$name takes a percentage, not '$value'" }
}
if {$slvt_max eq ""} { fail_vt_mix "no -slvt_max limit given" }

# Layout
if {$layout eq ""} {
    if {[catch {ord::get_db_block} block] || $block eq "NULL"} { fail_vt_mix "no layout given and none open" }
    set layout [$block getName]
} elseif {![file readable $layout]} {
    fail_vt_mix "cannot read $layout"
} elseif {[file extension $layout] eq ".odb"} {
    read_db $layout
} elseif {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
    read_def $layout
} else {
    fail_vt_mix "$layout is neither a DEF nor an .odb"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Tally by flavour
# Fill, decap and tap cells carry a flavour suffix too, but no logic, so they are counted apart.
set flavours {R RVT L LVT SL SLVT}
foreach tag [dict keys $flavours] {
    dict set counts $tag 0
    dict set areas $tag 0.0
}
set physical 0
set macros 0
set excluded 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        incr physical
        continue
    }
    set name [$inst getName]
    if {[llength [lmap pattern $excluded_patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        incr excluded
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
        dict incr unknown [$master getName]
        continue
    }
    dict incr counts $tag
    dict set areas $tag [expr {[dict get $areas $tag] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
if {[dict size $unknown]} {
    fail_vt_mix "[dict size $unknown] cell types with no threshold flavour, such as [lindex [dict keys $unknown] 0]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} { fail_vt_mix "$layout holds no standard cells" }

# Report
puts "Vt mix of $layout: $total cells, $macros macros, $physical fill, decap and tap cells left out"
if {[llength $excluded_patterns]} { puts "Vt mix leaves out $excluded cells named $excluded_patterns" }
if {[llength $excluded_patterns] && $excluded == 0} { fail_vt_mix "no cell matches $excluded_patterns" }
puts [format "%-6s %8s %7s %11s %7s" flavour cells cells% area_um2 area%]
foreach {tag name} $flavours {
    set count [dict get $counts $tag]
    set area [dict get $areas $tag]
    dict set share $name [expr {100.0 * $count / $total}]
    dict set area_share $name [expr {100.0 * $area / $total_area}]
    puts [format "%-6s %8d %7.2f %11.1f %7.2f" $name $count [dict get $share $name] $area [dict get $area_share $name]]
}

# Verdict
set figure [format "RVT %.2f%%, LVT %.2f%%, SLVT %.2f%% of %d cells (area RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%)" \
    [dict get $share RVT] [dict get $share LVT] [dict get $share SLVT] $total \
    [dict get $area_share RVT] [dict get $area_share LVT] [dict get $area_share SLVT]]
set misses {}
if {[dict get $share SLVT] > $slvt_max} { lappend misses "SLVT above $slvt_max%" }
if {$rvt_min ne "" && [dict get $share RVT] < $rvt_min} { lappend misses "RVT below $rvt_min%" }
set limits "SLVT at most $slvt_max%[expr {$rvt_min ne "" ? ", RVT at least $rvt_min%" : ""}]"
if {[llength $misses]} { fail_vt_mix "$figure: [join $misses {, }]" }
puts "VT-MIX PASS: $figure, within $limits"
