# Scan chains stitched by location, after a first global placement

# The clock port that reaches a clock net through clock gates and buffers
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# The flop whose data input a net feeds through buffers and inverters, if it feeds nothing else. Scan inputs
# do not count, so that stitched chains read the same.
proc sole_flop_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} { return $inst }
    if {[regexp {^(BUF|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { return [sole_flop_load $out] }
    }
    return ""
}

# Scan flops and the clock port that reaches each
proc scan_flop_domains {domains} {
    set block [ord::get_db_block]
    set domain_of {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $root]} { error "scan flop [$inst getName] is clocked from '$root', not a scan clock" }
        dict set domain_of $inst $root
    }
    return $domain_of
}

# Synchronizer first stages and their second stages
# A first stage captures from the other clock and feeds only its second stage, so the chain must go
# straight from it to that stage. Otherwise its output would also feed the next flop of the chain.
proc synchronizer_pairs {domain_of} {
    set second_of {}
    foreach inst [dict keys $domain_of] {
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} continue
        set follower [sole_flop_load $output]
        if {$follower eq "" || ![dict exists $domain_of $follower]} continue
        if {[dict get $domain_of $follower] ne [dict get $domain_of $inst]} continue
        set d_pin [get_pins "[$inst getName]/D"]
        foreach start [get_fanin -to $d_pin -startpoints_only] {
            set start_pin [sta::sta_to_db_pin $start]
            if {$start_pin eq "NULL"} continue
            set clock_pin [[$start_pin getInst] findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
            set source_clock [clock_root [$clock_pin getNet]]
            if {$source_clock ne "" && $source_clock ne [dict get $domain_of $inst]} {
                dict set second_of $inst $follower
                break
            }
        }
    }
    return $second_of
}

proc stitch_scan_chains {domains chain_file} {
    set block [ord::get_db_block]
    set domain_of [scan_flop_domains $domains]
    set second_of [synchronizer_pairs $domain_of]
    set seconds [dict values $second_of]

    set report [open $chain_file w]
    dict for {clock range} $domains {
        lassign $range first_chain last_chain
        set chains [expr {$last_chain - $first_chain + 1}]

        # Links: a flop, or a synchronizer pair placed at its first stage
        set links {}
        dict for {inst root} $domain_of {
            if {$root ne $clock || $inst in $seconds} continue
            lassign [$inst getLocation] x y
            set flops [expr {[dict exists $second_of $inst] ? [list $inst [dict get $second_of $inst]] : [list $inst]}]
            lappend links [list $x $y $flops]
        }

        # Each chain takes an equal share of the flops, in stripes from west to east, and a synchronizer pair
        # never splits. It runs north along the west half of its stripe and back south along the east half,
        # so both ends lie near the scan pins on the south edge.
        set links [lsort -integer -index 0 $links]
        set flop_total [tcl::mathop::+ {*}[lmap link $links { llength [lindex $link 2] }]]
        set stripes {}
        set stripe {}
        set count 0
        foreach link $links {
            lappend stripe $link
            incr count [llength [lindex $link 2]]
            if {$count * $chains >= ([llength $stripes] + 1) * $flop_total && [llength $stripes] < $chains - 1} {
                lappend stripes $stripe
                set stripe {}
            }
        }
        lappend stripes $stripe
        for {set c 0} {$c < $chains} {incr c} {
            set stripe [lindex $stripes $c]
            set half [expr {[llength $stripe] / 2}]
            set order [concat [lsort -integer -index 1 [lrange $stripe 0 $half-1]] \
                [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]
            set index [expr {$first_chain + $c}]
            set net [[$block findBTerm "scan_in\[$index\]"] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$index\]"]
                [$block findBTerm "scan_in\[$index\]"] connect $net
            }
            set names {}
            foreach link $order {
                foreach flop [lindex $link 2] {
                    odb::dbITerm_connect [$flop findITerm SI] $net
                    set output [$flop findITerm QN]
                    # A kept register that nothing reads has no output net yet.
                    if {[$output getNet] eq "NULL"} {
                        odb::dbITerm_connect $output [odb::dbNet_create $block "[$flop getName]_scan"]
                    }
                    set net [$output getNet]
                    lappend names [$flop getName]
                }
            }

            # The last flop drives scan_out, which the scan stage left without a driver.
            set port [$block findBTerm "scan_out\[$index\]"]
            set old [$port getNet]
            $port connect $net
            if {$old ne "NULL" && [llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
            puts $report "chain $index $clock [llength $names] scan_in\[$index\] scan_out\[$index\]"
            foreach name $names { puts $report "  $name" }
        }
    }
    close $report
    puts "Scan: [dict size $domain_of] flops on [dict size $domains] clocks, [dict size $second_of] synchronizer pairs"
}
