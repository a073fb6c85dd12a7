# Revision 2 on the spare-cell base in metal only: the edits of the base-layer ECO, each cell taken from the
# spares
source flow/common.tcl

set from_dir $::env(ECO_FROM)
set chains_in $::env(ECO_CHAINS)
set ::clock_tree_built 1

# The edit step makes the change and routes it. The report step times the result on sign-off's extraction
# (ECO_PARASITICS) in a session of its own and changes nothing.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "edit"}]
file mkdir $build_dir/reports
read_corner_liberty
if {$step eq "edit"} {
    read_db $from_dir/route.odb
    read_constraints

    # Routing set-up of the flow, with new wires kept below M6. The global router follows the edits from here on.
    set_routing_layers -signal M2-M5 -clock M4-M5
    foreach {layers adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
    global_route -start_incremental
} else {
    read_db $build_dir/route.odb
    read_constraints
    foreach corner $repair_corners { read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef }
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by name
# The database escapes the brackets of instance names and the timer does not. Registers are looked up by
# their RTL name, the part of the instance name before the '$' that synthesis appends.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set registers {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match {*$_*DFF*} $name]} {
        dict set registers [lindex [split $name \$] 0] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "rev2: no register $name" }
    dict get $::registers $name
}

proc timer_pin {inst pin} {
    get_pins -of_objects [get_cells [plain_name $inst]] -filter "lib_pin_name == $pin"
}

# Stored polarity
# Every flop of the block has only QN, and synthesis may store a register inverted. A register stores its
# value as is when its D pin shows the reset value with the reset held by case analysis. The port
# registers have no reset: the input port, or the ready register's output, is held instead.
set core_reset [get_pins u_core_rst_sync.u_bypass.u_mux/Y]
set apb_reset [get_pins u_apb_rst_sync.u_bypass.u_mux/Y]
set inverted_registers {}

proc d_value_with {pin value reg} {
    set_case_analysis $value $pin
    sta::find_logic_constants
    set result [sta::pin_sim_logic_value [timer_pin [register $reg] D]]
    unset_case_analysis $pin
    return $result
}

proc stores_inverted {reg} {
    if {[dict exists $::inverted_registers $reg]} { return [dict get $::inverted_registers $reg] }
    set name [plain_name [register $reg]]
    if {[regexp {^(u_[a-z_]+)\.u_stream_in\.port_valid_q$} $reg -> unit]} {
        set port [dict get {u_ref_fill ref_valid u_cur_buf cur_valid u_seeder seed_valid} $unit]
        set value [d_value_with [get_ports $port] 0 $reg]
        set expected 0
    } elseif {[regexp {^(.*)\.port_ready_q$} $reg -> stream]} {
        set ready_inverted [stores_inverted $stream.in_ready]
        set value [d_value_with [timer_pin [register $stream.in_ready] QN] [expr {!$ready_inverted}] $reg]
        set expected 0
    } elseif {[regexp {_PP([01])P?_$} $name -> expected]} {
        set reset [expr {[string match u_apb_regs.* $reg] ? $::apb_reset : $::core_reset}]
        set value [d_value_with $reset 1 $reg]
    } else {
        error "rev2: no way to find the stored polarity of $reg"
    }
    if {$value ni {0 1}} { error "rev2: D of $reg is not constant ($value)" }
    set inverted [expr {$value != $expected}]
    dict set ::inverted_registers $reg $inverted
    puts "rev2: $reg stored [expr {$inverted ? {inverted} : {as is}}]"
    return $inverted
}

# Stand-in cells and new nets
# Each cell of the edit is first made as a stand-in, unplaced, exactly as in the base-layer ECO. The mapping
# below moves its pins to a spare of the same function and deletes it.
set new_cells {}
set touched_nets {}
set cell_count 0

proc new_cell {master_name {name ""}} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "rev2: no master $master_name" }
    if {$name eq ""} { set name "rev2_standin_[incr ::cell_count]" }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_cells $inst
    return $inst
}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
}

# Nets that lose a pin of a start cell or a spare. Their wires go, since a wire left on a pin that moved would
# short it to its new net. A net that only gains pins keeps its wires, and the router adds the branches.
set stripped_nets {}

# connect INST {PIN NET ...}, moving each pin off its old net
proc connect {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "rev2: [$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            touch $old
            if {[lsearch -exact $::new_cells $inst] < 0 && [lsearch -exact $::stripped_nets $old] < 0} {
                lappend ::stripped_nets $old
            }
        }
        $iterm connect $net
        touch $net
    }
}

# A gate on new output net; returns the net
proc gate {master inputs {output_name ""}} {
    set inst [new_cell ${master}_ASAP7_75t_R]
    if {$output_name eq ""} { set output_name "[$inst getName]_y" }
    set net [odb::dbNet_create $::block $output_name]
    connect $inst [concat $inputs [list Y $net]]
    return $net
}

# Inverter output on a net, an existing one if the net has it
proc inverse {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    gate INVx1 [list A $net]
}

# A register's value, and its inverse
proc output {reg} {
    [[register $reg] findITerm QN] getNet
}

proc value {reg} {
    if {[stores_inverted $reg]} { output $reg } else { inverse [output $reg] }
}

proc inverted {reg} {
    if {[stores_inverted $reg]} { inverse [output $reg] } else { output $reg }
}

# A register's value or inverse through a cell of its own, placed beside the register, so that the new
# wire does not load the register's output
set taps {}

proc tap {reg polarity} {
    # QN carries the inverse of a register stored as is
    set inverted [expr {[stores_inverted $reg] == ($polarity eq "inverted")}]
    set net [gate [expr {$inverted ? "INVx1" : "BUFx2"}] [list A [output $reg]]]
    dict set ::taps [[driver $net] getName] $reg
    return $net
}

# Net driven by a port's input buffer
proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Next state ORed with a term, built in the register's stored polarity: {master inputs} for the term and
# for its inverse. Where an inverter alone drives the D pin from an AND-OR gate, the inverse term is ANDed
# into that gate's factor input with the most slack, so the D pin's path keeps its cells and wires:
# NOT(X AND F) OR term = NOT(X AND (F AND NOT term)). A factor is an input that forms a term of the product
# alone (C1 of OA331, B of OA21, any input of an AND).
proc factor_pins {gate} {
    set master [[$gate getMaster] getName]
    set inputs [lmap iterm [$gate getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
    if {[string match AND* $master]} { return $inputs }
    if {![string match OA* $master] || [string match OAI* $master]} { return {} }
    set factors {}
    foreach pin $inputs {
        set letter [string index $pin 0]
        if {[llength [lsearch -all $inputs $letter*]] == 1} { lappend factors $pin }
    }
    return $factors
}

proc or_into_next {reg term inverse_term} {
    set flop [register $reg]
    set next [[$flop findITerm D] getNet]
    set inverter [driver $next]
    set inverted [stores_inverted $reg]
    set gate NULL
    if {[string match INVx* [[$inverter getMaster] getName]] && [llength [$next getITerms]] == 2 && !$inverted} {
        set gate [driver [[$inverter findITerm A] getNet]]
    }
    set factors [expr {$gate eq "NULL" ? {} : [factor_pins $gate]}]
    if {[llength $factors]} {
        set best ""
        foreach pin $factors {
            set slack [get_property [timer_pin $gate $pin] slack_max]
            if {$best eq "" || $slack > $best_slack} {
                set best $pin
                set best_slack $slack
            }
        }
        set factor [[$gate findITerm $best] getNet]
        connect $gate [list $best [gate AND2x2 [list A $factor B [gate {*}$inverse_term]]]]
        puts "rev2: $reg takes its new term at $best of [plain_name $gate] ([format %.1f $best_slack] ps), ahead of the inverter [plain_name $inverter]"
    } elseif {$inverted} {
        connect $flop [list D [gate AND2x2 [list A $next B [gate {*}$inverse_term]]]]
    } else {
        connect $flop [list D [gate OR2x2 [list A $next B [gate {*}$term]]]]
    }
}

# Copy of the one gate that drives a register's D pin. Inputs on the nets that the map names move to new
# nets, given as {net NET} or {inverse NET}, and every other input stays on its net, which must be one that
# all bits of the register share (each is printed with its driver).
proc copy_next_state {sibling map output_name} {
    set gate [driver [[[register $sibling] findITerm D] getNet]]
    set copy [new_cell [[$gate getMaster] getName]]
    set pins {}
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $::block $output_name]
        } elseif {[dict exists $map [$net getName]]} {
            lassign [dict get $map [$net getName]] kind target
            set net [expr {$kind eq "inverse" ? [inverse $target] : $target}]
        } else {
            set shared [$net getName]
            if {[llength [$net getITerms]] < 4} { error "rev2: $pin of $sibling's next state on $shared is not shared" }
            puts "rev2: copy of $sibling's next state keeps $pin on $shared ([[[driver $net] getMaster] getName])"
        }
        lappend pins $pin $net
    }
    connect $copy $pins
    return [[$copy findITerm Y] getNet]
}

# Map entries for a register's own output and for one of its sources, each also through an inverter
# Every inverter and buffer output on a net, with its polarity against the net
proc copies_of {net {inverted 0}} {
    set copies {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[string match INVx* $master]} {
            set copy [[$inst findITerm Y] getNet]
            lappend copies [list $copy [expr {!$inverted}]] {*}[copies_of $copy [expr {!$inverted}]]
        } elseif {[string match BUFx* $master]} {
            set copy [[$inst findITerm Y] getNet]
            lappend copies [list $copy $inverted] {*}[copies_of $copy $inverted]
        }
    }
    return $copies
}

# Map entries that move an old net and its copies to a new net, the inverted copies to its inverse
proc map_output {map old_net new_net {inverted 0}} {
    dict set map [$old_net getName] [list [expr {$inverted ? "inverse" : "net"}] $new_net]
    foreach copy [copies_of $old_net] {
        lassign $copy net copy_inverted
        dict set map [$net getName] [list [expr {$copy_inverted != $inverted ? "inverse" : "net"}] $new_net]
    }
    return $map
}

proc new_flop {name} {
    new_cell SDFHx1_ASAP7_75t_R [string map {[ \\[ ] \\]} $name]
}

# Database, DEF, netlist
proc write_outputs {folder} {
    global block
    write_db $folder/route.odb
    write_def $folder/final.def
    set physical [lsort -unique [lmap inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        expr {[regexp {^(FILLER|TAPCELL|DECAP)} $master] ? $master : [continue]}
    }]]
    write_verilog -remove_cells $physical $folder/final.v
}
if {$step eq "edit"} {
    # 1. busy
    # The gates of the first level give "none of these" from the inverted registers, and busy is their NAND.
    proc no_beat {unit} {
        gate OR2x2 [list A [tap $unit.u_stream_in.port_valid_q inverted] B [tap $unit.u_stream_in.port_ready_q inverted]]
    }

    set no_ref [gate AND4x1 [list A [tap {u_ref_fill.u_stream_in.count[0]} inverted] \
        B [tap {u_ref_fill.u_stream_in.count[1]} inverted] C [tap {u_ref_fill.wr_en[0]} inverted] D [tap {u_ref_fill.wr_en[1]} inverted]]]
    set no_ref_beat [no_beat u_ref_fill]
    set no_cur [gate AND4x1 [list A [tap {u_cur_buf.u_stream_in.count[0]} inverted] \
        B [tap {u_cur_buf.u_stream_in.count[1]} inverted] C [tap {u_cur_buf.half_full[0]} inverted] D [tap {u_cur_buf.half_full[1]} inverted]]]
    set no_cur_row [gate AND4x1 [list A [tap {u_cur_buf.row[0]} inverted] B [tap {u_cur_buf.row[1]} inverted] \
        C [tap {u_cur_buf.row[2]} inverted] D [tap {u_cur_buf.row[3]} inverted]]]
    set no_cur_beat [no_beat u_cur_buf]
    set no_seed [gate AND3x1 [list A [tap {u_seeder.u_stream_in.count[0]} inverted] \
        B [tap {u_seeder.u_stream_in.count[1]} inverted] C [no_beat u_seeder]]]
    set no_block [gate AND4x1 [list A [tap {u_block_ctx.opened[0]} inverted] B [tap {u_block_ctx.opened[1]} inverted] \
        C [tap u_pass_ctrl.reading inverted] D [tap u_pass_ctrl.turning inverted]]]
    set no_result [gate AND4x1 [list A [tap u_pass_ctrl.prepared inverted] B [tap u_pass_ctrl.res_push inverted] \
        C [tap u_result.res_valid inverted] D [tap u_result.tail_valid inverted]]]
    set input_work [gate NAND4xp75 [list A $no_ref B $no_ref_beat C $no_cur D $no_cur_row]]
    set block_work [gate NAND4xp75 [list A $no_cur_beat B $no_seed C $no_block D $no_result]]
    set busy_next [gate OR2x2 [list A $input_work B $block_work] rev2_busy_next]

    set busy_flop [new_flop {u_block_ctx.busy$_DFF_P_}]
    set idle [odb::dbNet_create $block rev2_idle]
    connect $busy_flop [list D $busy_next QN $idle]
    dict set registers u_block_ctx.busy $busy_flop
    dict set inverted_registers u_block_ctx.busy 0

    # 2. Status update due when busy has changed, from busy and its copy of one cycle later
    set seen_flop [new_flop {u_block_ctx.busy_seen$_DFF_P_}]
    set seen_output [odb::dbNet_create $block rev2_busy_seen_qn]
    connect $seen_flop [list D [inverse $idle] QN $seen_output]
    or_into_next u_block_ctx.status_dirty [list XOR2xp5 [list A $idle B $seen_output]] \
        [list XNOR2xp5 [list A $idle B $seen_output]]

    # 3. status_hold[16], loaded with IDLE as bit 15 is with the count
    # The copy of bit 15's gate takes bit 16's own output where bit 15 takes its own, and IDLE where bit 15
    # takes the count's bit 15, in the polarity in which bit 15's gate takes the count.
    set hold_flop [new_flop {u_block_ctx.status_hold[16]$_DFFE_PP_}]
    set hold_output [odb::dbNet_create $block rev2_status_hold_16_qn]
    connect $hold_flop [list QN $hold_output]
    set map [map_output {} [output {u_block_ctx.status_hold[15]}] $hold_output]
    # QN of the count's bit 15 carries its inverse unless the bit is stored inverted, and the copy then takes
    # the inverse of IDLE there.
    set map [map_output $map [output {u_block_ctx.completed[15]}] $idle [expr {![stores_inverted {u_block_ctx.completed[15]}]}]]
    connect $hold_flop [list D [copy_next_state {u_block_ctx.status_hold[15]} $map rev2_status_hold_16_next]]

    set apb_reset_net [[[$block findInst u_apb_rst_sync.u_bypass.u_mux] findITerm Y] getNet]

    # 4. status[16] on the APB side, loaded from status_hold[16] as bit 15 is from status_hold[15]
    set status_flop [new_flop {u_apb_regs.status[16]$_SDFFE_PP0P_}]
    set status_output [odb::dbNet_create $block rev2_status_16_qn]
    connect $status_flop [list QN $status_output]
    dict set registers {u_apb_regs.status[16]} $status_flop
    set map [map_output {} [output {u_apb_regs.status[15]}] $status_output]
    set map [map_output $map [output {u_block_ctx.status_hold[15]}] $hold_output]
    connect $status_flop [list D [copy_next_state {u_apb_regs.status[15]} $map rev2_status_16_next]]
    dict set inverted_registers {u_apb_regs.status[16]} [stores_inverted {u_apb_regs.status[15]}]

    # 4a. status_stale
    # The first request served after an APB reset loads no status word. status_stale is the APB reset of one
    # cycle before, and each status bit's gate takes its selects through new nets: load AND NOT stale, and
    # keep OR (load AND stale). The old selects are read from bit 15's gate, which ANDs keep with the bit's
    # own value and load with status_hold[15].
    # Pins of a status bit's load gate: {keep_pin load_pin}, the other pin of the group that takes the bit's
    # own value and of the group that takes status_hold's bit
    proc with_copies {net} {
        concat $net [lmap copy [copies_of $net] { lindex $copy 0 }]
    }

    proc status_selects {bit own source} {
        set gate [driver [[[register "u_apb_regs.status\[$bit\]"] findITerm D] getNet]]
        set own_nets [with_copies $own]
        set source_nets [with_copies $source]
        set keep NULL
        set load NULL
        foreach group {A B} {
            set pins [lmap iterm [$gate getITerms] { expr {[string match $group* [[$iterm getMTerm] getName]] ? $iterm : [continue]} }]
            set others [lmap iterm $pins { expr {[$iterm getNet] in $own_nets || [$iterm getNet] in $source_nets ? [continue] : $iterm} }]
            if {[llength $others] != 1} { error "rev2: status\[$bit\]'s gate group $group has no single select" }
            if {[llength [lmap iterm $pins { expr {[$iterm getNet] in $own_nets ? $iterm : [continue]} }]]} {
                set keep [lindex $others 0]
            } elseif {[llength [lmap iterm $pins { expr {[$iterm getNet] in $source_nets ? $iterm : [continue]} }]]} {
                set load [lindex $others 0]
            }
        }
        if {$keep eq "NULL" || $load eq "NULL"} { error "rev2: no keep and load select on status\[$bit\]" }
        list $keep $load
    }

    lassign [status_selects 15 [output {u_apb_regs.status[15]}] [output {u_block_ctx.status_hold[15]}]] keep_pin load_pin
    set keep_net [$keep_pin getNet]
    set load_net [$load_pin getNet]
    puts "rev2: status keeps on [$keep_net getName] and loads on [$load_net getName]"

    set stale_flop [new_flop {u_apb_regs.status_stale$_DFF_P_}]
    set stale_output [odb::dbNet_create $block rev2_status_stale_qn]
    connect $stale_flop [list D $apb_reset_net QN $stale_output]
    set stale_value [inverse $stale_output]
    set new_load [gate AND2x2 [list A $load_net B $stale_output] rev2_status_load]
    set new_keep [gate AO21x2 [list A1 $load_net A2 $stale_value B $keep_net] rev2_status_keep]
    set moved 0
    foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} {
        if {$bit == 16} {
            lassign [status_selects 16 $status_output $hold_output] keep_pin load_pin
        } else {
            lassign [status_selects $bit [output "u_apb_regs.status\[$bit\]"] [output "u_block_ctx.status_hold\[$bit\]"]] \
                keep_pin load_pin
        }
        connect [$keep_pin getInst] [list [[$keep_pin getMTerm] getName] $new_keep]
        connect [$load_pin getInst] [list [[$load_pin getMTerm] getName] $new_load]
        incr moved 2
    }
    if {$moved != 34} { error "rev2: $moved select pins of STATUS moved, not 34" }

    # 5. Read of STATUS bit 16
    # A read of STATUS is apb_psel with apb_pwrite low, apb_paddr 0x010 and the APB side out of reset. Bit 16
    # of apb_prdata also comes from ID and LAMBDA, so the term is ORed into the next state.
    set address_high [gate NOR4xp75 [list A [port_net {apb_paddr[11]}] B [port_net {apb_paddr[10]}] \
        C [port_net {apb_paddr[9]}] D [port_net {apb_paddr[8]}]]]
    set address_middle [gate NOR4xp75 [list A [port_net {apb_paddr[7]}] B [port_net {apb_paddr[6]}] \
        C [port_net {apb_paddr[5]}] D [port_net {apb_paddr[3]}]]]
    set address_low [gate NOR4xp75 [list A [port_net {apb_paddr[2]}] B [port_net {apb_paddr[1]}] \
        C [port_net {apb_paddr[0]}] D [port_net apb_pwrite]]]
    set status_address [gate AND4x1 [list A $address_high B $address_middle C $address_low D [port_net {apb_paddr[4]}]]]
    set status_read_n [gate NAND3xp33 [list A $status_address B [port_net apb_psel] C [value {u_apb_regs.status[16]}]]]
    or_into_next {u_apb_regs.apb_prdata[16]} [list NOR2x1 [list A $status_read_n B $apb_reset_net]] \
        [list OR2x2 [list A $status_read_n B $apb_reset_net]]

    # 6. ID version 0x02
    # Only ID sets bit 30 of a read, so the next state of apb_prdata[30] is an ID read. Version 0x01 to 0x02
    # clears bit 8 and sets bit 9 of it.
    set id_read [[[register {u_apb_regs.apb_prdata[30]}] findITerm D] getNet]
    if {[stores_inverted {u_apb_regs.apb_prdata[30]}]} { set id_read [inverse $id_read] }
    foreach {bit set_it} {8 0 9 1} {
        set reg "u_apb_regs.apb_prdata\[$bit\]"
        set reg [string map {\\ {}} $reg]
        set flop [register $reg]
        set next [[$flop findITerm D] getNet]
        # The stored next state is cleared or set by the ID read, in the register's own polarity
        set clear [expr {$set_it == [stores_inverted $reg]}]
        if {$clear} {
            connect $flop [list D [gate NOR2x1 [list A [inverse $next] B $id_read]]]
        } else {
            connect $flop [list D [gate OR2x2 [list A $next B $id_read]]]
        }
    }
    puts "rev2: [llength $new_cells] cells in the edit, [llength $touched_nets] nets with changed pins"

    # Clocks of the new flops
    # Each takes the leaf clock net of its neighbour in the register: busy that of status_dirty.
    proc clock_like {flop reg} {
        connect $flop [list CLK [[[register $reg] findITerm CLK] getNet]]
    }
    clock_like $busy_flop u_block_ctx.status_dirty
    clock_like $seen_flop u_block_ctx.status_dirty
    clock_like $hold_flop {u_block_ctx.status_hold[15]}
    clock_like $status_flop {u_apb_regs.status[15]}
    clock_like $stale_flop {u_apb_regs.status[15]}
    # Spares
    # Each stand-in becomes the nearest unused spare of its function: a flop at its sibling register, a tap at
    # the register it reads, and every other gate at the mean position of the cells on its nets, start cells
    # and spares already taken, in the order of the edit.
    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    proc function_of {master_name} {
        if {![regexp {^([A-Z]+[0-9]*)x} $master_name -> function]} { error "rev2: no function in $master_name" }
        string tolower $function
    }

    set pool {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] && $kind ne "tie"} {
            dict lappend pool $kind $inst
        }
    }

    set spare_of {}
    set mapping {}
    proc take_spare {standin position} {
        set kind [function_of [[$standin getMaster] getName]]
        if {![dict exists $::pool $kind]} { error "rev2: no spare of kind $kind" }
        lassign $position x y
        set best NULL
        foreach spare [dict get $::pool $kind] {
            lassign [centre $spare] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} { error "rev2: no spare $kind left for [$standin getName]" }
        dict set ::pool $kind [lsearch -all -inline -not -exact [dict get $::pool $kind] $best]

        # Pins move from the stand-in to the spare, off the spare's tie nets.
        set pins {}
        foreach iterm [$standin getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            lappend pins [[$iterm getMTerm] getName] $net
            $iterm disconnect
        }
        connect $best $pins
        dict for {name reg} $::registers {
            if {$reg eq $standin} { dict set ::registers $name $best }
        }
        lappend ::mapping [list [plain_name $standin] [$best getName] [expr {$best_distance / double($::dbu)}]]
        dict set ::spare_of $standin $best
        odb::dbInst_destroy $standin
        return $best
    }

    set flops [list $busy_flop u_block_ctx.status_dirty $seen_flop u_block_ctx.status_dirty \
                   $hold_flop {u_block_ctx.status_hold[15]} $status_flop {u_apb_regs.status[15]} \
                   $stale_flop {u_apb_regs.status[15]}]
    foreach {flop sibling} $flops {
        take_spare $flop [centre [register $sibling]]
    }
    foreach inst $new_cells {
        if {[dict exists $spare_of $inst]} continue
        set name [$inst getName]
        if {[dict exists $taps $name]} { take_spare $inst [centre [register [dict get $taps $name]]] }
    }
    set pending [lmap inst $new_cells { expr {[dict exists $spare_of $inst] ? [continue] : $inst} }]
    for {set pass 0} {$pass < 6 && [llength $pending]} {incr pass} {
        set waiting {}
        foreach inst $pending {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[lsearch -exact $new_cells $neighbour] < 0} { lappend points [centre $neighbour] }
                }
            }
            if {[llength $points] == 0} { lappend waiting $inst; continue }
            set x [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points]}]
            set y [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points]}]
            take_spare $inst [list $x $y]
        }
        set pending $waiting
    }
    if {[llength $pending]} { error "rev2: no position for [lmap inst $pending { $inst getName }]" }
    set used [lmap entry $mapping { lindex $entry 1 }]
    puts "rev2: [llength $used] spares used"

    # Scan
    # The order file lists each chain with its clock and its flops in shift order. Each new flop goes into the
    # chain right after the nearest chain flop on its own leaf clock net, and takes that flop's scan enable.
    set chains {}
    set chain_flops {}
    set chain_of {}
    set file [open $chains_in]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> index clock count scan_in scan_out]} {
            dict set chains $index [list $clock $scan_in $scan_out]
            dict set chain_flops $index {}
        } elseif {[string trim $line] ne ""} {
            set flop [string trim $line]
            dict lappend chain_flops $index $flop
            dict set chain_of [string map {\\ {}} $flop] $index
        }
    }
    close $file

    proc stitch {flop} {
        set clock_net [[$flop findITerm CLK] getNet]
        lassign [centre $flop] x y
        set candidates {}
        foreach iterm [$clock_net getITerms] {
            set other [$iterm getInst]
            set name [plain_name $other]
            if {$other eq $flop || ![dict exists $::chain_of $name]} continue
            lassign [centre $other] other_x other_y
            lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
        }

        # The nearest that does not end its chain
        set before NULL
        foreach candidate [lsort -integer -index 0 $candidates] {
            set other [lindex $candidate 1]
            set index [dict get $::chain_of [plain_name $other]]
            set flops [dict get $::chain_flops $index]
            set position [lsearch -exact $flops [$other getName]]
            if {$position < 0} { error "rev2: [$other getName] is not in chain $index" }
            if {$position < [llength $flops] - 1} { set before $other; break }
        }
        if {$before eq "NULL"} { error "rev2: no chain flop on the clock of [plain_name $flop]" }
        set scan_out [$before findITerm QN]
        set after [$::block findInst [lindex $flops [expr {$position + 1}]]]
        if {$after eq "NULL"} { error "rev2: no flop [lindex $flops [expr {$position + 1}]]" }

        # Hold repair may have put buffers or inverter pairs on the link. The new flop takes the link's last
        # net, so they stay ahead of it.
        set link [[$after findITerm SI] getNet]
        set net $link
        for {set level 0} {$level < 6 && $net ne [$scan_out getNet]} {incr level} {
            set cell [driver $net]
            if {$cell eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
        }
        if {$net ne [$scan_out getNet]} {
            error "rev2: the chain order file does not match the netlist after [plain_name $before]"
        }
        connect $flop [list SI $link SE [[$before findITerm SE] getNet]]
        connect $after [list SI [[$flop findITerm QN] getNet]]
        dict set ::chain_flops $index [linsert $flops [expr {$position + 1}] [$flop getName]]
        dict set ::chain_of [plain_name $flop] $index
        puts "rev2: [plain_name $flop] in chain $index after [plain_name $before]"
    }
    foreach {flop sibling} $flops { stitch [dict get $spare_of $flop] }

    set file [open $build_dir/scan_chains.txt w]
    dict for {index chain} $chains {
        lassign $chain clock scan_in scan_out
        set flops [dict get $chain_flops $index]
        puts $file "chain $index $clock [llength $flops] $scan_in $scan_out"
        foreach flop $flops { puts $file "  $flop" }
    }
    close $file

    # Routing
    # Only the nets whose pins changed are routed: the tie nets, scan links and next-state nets that lost a pin
    # lose their wires, and the signals and leaf clock nets that a spare now reads keep theirs and gain a
    # branch. The global router routes them below M6 within the flow's layer reserves, and the detailed router
    # goes on from the wires that are left. The fill and every cell stay where they are.
    set touched_nets [lmap net $touched_nets { expr {[$net getITerms] eq {} && [$net getBTerms] eq {} ? [continue] : $net} }]
    foreach net $stripped_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "rev2: [llength $stripped_nets] nets lost a pin and their wires"
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build_dir/reports/route_drc.rpt -verbose 1
    check_placement
    puts "rev2: [llength $used] spares used, [llength $touched_nets] nets rerouted by the edit"

    write_outputs $build_dir

    # Spares used, for the report step and the record
    set file [open $build_dir/reports/spares_used.txt w]
    foreach entry $mapping { puts $file $entry }
    close $file
    exit
}

# Report step
# Timing of the new paths and of the whole block on sign-off's extraction. Nothing changes.
set file [open $build_dir/reports/spares_used.txt]
set used [lmap line [split [string trim [read $file]] \n] { lindex $line 1 }]
close $file
set used_cells [lmap name $used { plain_name [$block findInst $name] }]
set new_pins [get_pins -of_objects [get_cells $used_cells] -filter "direction == output"]
report_checks -path_delay max -corner SS -through $new_pins -group_path_count 10 -format end > $build_dir/reports/new_paths.rpt
report_checks -path_delay min -corner FF -through $new_pins -group_path_count 10 -format end >> $build_dir/reports/new_paths.rpt
report_checks -path_delay max -corner SS -through $new_pins -fields {fanout capacitance slew} -digits 1 >> $build_dir/reports/new_paths.rpt
report_checks -path_delay min -corner FF -through $new_pins -fields {fanout capacitance slew} -digits 1 >> $build_dir/reports/new_paths.rpt
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $build_dir/reports/worst_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format end >> $build_dir/reports/worst_paths.rpt
report_checks -path_delay max -corner SS -fields {fanout capacitance slew} -digits 1 >> $build_dir/reports/worst_paths.rpt
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -max_fanout -violators
