# Skew and insertion delay of core_clk and apb_clk at the SS and FF corners, after clock tree synthesis.
# The layout tool, or openroad -no_init -exit scripts/clock_report.tcl, with CLOCK_REPORT_ARGS="[-spef FILE] [-max_skew PS]
# [-max_insertion PS] LAYOUT" (an .odb in the layout tool, or a DEF). Wires without a SPEF are estimated.
source flow/settings.tcl

proc fail_clock_report {message} {
    puts "CLOCK-REPORT FAIL: $message"
    error "clock report failed"
}

# Arguments
# Neither openroad nor the layout tool hands a script its own arguments, so they come in CLOCK_REPORT_ARGS.
set arguments $::argv
if {![llength $arguments] && [info exists ::env(CLOCK_REPORT_ARGS)]} { set arguments $::env(CLOCK_REPORT_ARGS) }
set spef ""
set max_skew ""
set max_insertion ""
set layout ""
while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
        -spef { set arguments [lassign $arguments spef] }
        -max_skew { set arguments [lassign $arguments max_skew] }
        -max_insertion { set arguments [lassign $arguments max_insertion] }
        default {
            if {[string match -* $word] || $layout ne ""} { fail_clock_report "unknown argument '$word'" }
            set layout $word
        }
    }
}
foreach {name value} [list -max_skew $max_skew -max_insertion $max_insertion] {
    if {$value ne "" && ![string is double -strict $value]} {
        fail_clock_report "$name takes picoseconds, not '$value'"
    }
}
if {$layout eq ""} { fail_clock_report "no layout given" }
foreach file [list $layout $spef] {
    if {$file ne "" && ![file readable $file]} { fail_clock_report "cannot read $file" }
}

# Layout
switch -- [file extension $layout] {
    .odb { read_db $layout }
    .def {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
        read_def $layout
    }
    default { fail_clock_report "$layout is neither a DEF nor an .odb" }
}

# Clock networks
# A clock reaches its sinks through buffers, inverters and clock gates. With no buffer or inverter between the
# port and the sinks, the tree has not been built and the delays below would mean nothing.
proc clock_network {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail_clock_report "no clock port $port" }
    set nets [list [$bterm getNet]]
    set buffers 0
    set gates 0
    set sinks 0
    set widest 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            set widest [expr {max($widest, [llength $loads])}]
            foreach iterm $loads {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                    incr buffers
                } elseif {[string match ICG* $master]} {
                    incr gates
                } else {
                    incr sinks
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return [list $buffers $gates $sinks $widest]
}

set clocks {core_clk apb_clk}
set bare {}
foreach clock $clocks {
    lassign [clock_network $clock] buffers gates sinks widest
    puts [format "%-9s %6d sinks, %5d buffers and inverters, %3d clock gates, largest fanout %d" \
        $clock $sinks $buffers $gates $widest]
    if {$buffers == 0} { lappend bare "$clock ($sinks sinks, fanout up to $widest)" }
}
if {[llength $bare]} { fail_clock_report "no clock tree is built on [join $bare {, }]" }

# Libraries by corner
# The SRAMs have a typical view only, which then serves both corners. The kit's libraries carry arcs from
# output ports, and its FF and SS views of a few XOR and half-adder cells differ in their arcs, none of them
# on a clock path.
suppress_message STA 1140
suppress_message STA 1111
suppress_message STA 1122
suppress_message STA 1212
# Each group's oldest release is read, because the folder holds a second, partial FF release of SIMPLE.
set corners {ss SS ff FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt $vt_names {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set releases [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
            read_liberty -corner $corner [lindex $releases 0]
        }
    }
    foreach name $sram_masters { read_liberty -corner $corner $lib_dir/$name.lib }
}

# Timing
read_sdc $func_sdc
# The figures are the tree's own, so the constraints' OCV derates come off.
unset_timing_derate
source $platform_dir/setRC.tcl
# The platform prices clock wires at 51 ohm/um, where the M5 that carries the tree has 19.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set wires "from $spef"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

proc report_text {command} {
    sta::redirect_string_begin
    if {[catch {uplevel 1 $command} message]} {
        sta::redirect_string_end
        fail_clock_report "$command: $message"
    }
    return [sta::redirect_string_end]
}

# Figures from the reports
# Insertion delay is taken at the rising clock edge, and skew is the spread of the sinks' insertion delays. The
# worst skew between a timed pair (clock gates included) is shown beside it. OpenSTA adds the setup
# uncertainty to that figure, so here it sums only the source and target latencies and the pessimism removal.
proc latency_figures {text} {
    set rising 0
    set figures {}
    foreach line [split $text \n] {
        if {[string match "rise -> rise*" [string trim $line]]} { set rising 1 }
        if {!$rising} continue
        if {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> low high]} { set figures [list $low $high] }
        if {[llength $figures] == 2 && [regexp {^\s*([-\d.]+) skew$} $line -> spread]} {
            return [lappend figures $spread]
        }
    }
    return {}
}

proc setup_skew {text clock} {
    set inside 0
    set parts 0
    set skew 0.0
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)$} $line -> name]} { set inside [expr {$name eq $clock}] }
        if {!$inside} continue
        if {[regexp {^\s*([-\d.]+) (source latency|target latency|CRPR)} $line -> value]} {
            set skew [expr {$skew + $value}]
            incr parts
        }
        if {[regexp {setup skew$} $line]} { return [expr {$parts >= 2 ? $skew : ""}] }
    }
    return ""
}

set misses {}
set summary {}
puts [format "%-9s %-6s %14s %14s %8s %15s" clock corner insertion_min insertion_max skew timed_pair_skew]
dict for {corner tag} $corners {
    set skew_text [report_text [list report_clock_skew -setup -scenes $corner -digits 2]]
    foreach clock $clocks {
        set latency_text [report_text [list report_clock_latency -clocks $clock -scenes $corner -digits 2]]
        set figures [latency_figures $latency_text]
        if {![llength $figures]} {
            fail_clock_report "unparsed latency report of $clock at $corner: [string range $latency_text 0 300]"
        }
        lassign $figures insertion_min insertion_max skew
        set pair_skew [setup_skew $skew_text $clock]
        if {$pair_skew eq ""} {
            fail_clock_report "unparsed skew report of $clock at $corner: [string range $skew_text 0 300]"
        }
        puts [format "%-9s %-6s %14.1f %14.1f %8.1f %15.1f" \
            $clock $corner $insertion_min $insertion_max $skew $pair_skew]
        lappend summary [format "%s %s skew %.1f, insertion %.1f to %.1f" \
            $clock $corner $skew $insertion_min $insertion_max]
        if {$max_skew ne "" && $skew > $max_skew} { lappend misses "$clock skew at $corner above $max_skew" }
        if {$max_insertion ne "" && $insertion_max > $max_insertion} {
            lappend misses "$clock insertion at $corner above $max_insertion"
        }
    }
}

# Verdict
set figure "[join $summary {; }] ps, wires $wires"
if {[llength $misses]} { fail_clock_report "$figure: [join $misses {, }]" }
puts "CLOCK-REPORT PASS: $figure"
