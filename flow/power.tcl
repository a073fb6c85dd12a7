# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
source flow/common.tcl

open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap

# M7 straps
# The unreserved two thirds of every M7 period hold m7_strap_pairs VDD and VSS pairs, alternating and evenly
# spread, with half a spacing free at each end so that the reserved tracks stay clear. Three pairs put both
# nets over every SRAM column, and the top's M8 straps find each net three times a period.
# pdngen measures the offset to the strap's centre line.
set period [expr {$m7_period_tracks * $m7_pitch}]
set reserved [expr {$m7_reserved_tracks * $m7_pitch}]
set open_span [expr {$period - $reserved}]
set strap_step [expr {$open_span / (2 * $m7_strap_pairs)}]
set strap_gap [expr {$strap_step - $m7_strap_width}]
for {set pair 0} {$pair < $m7_strap_pairs} {incr pair} {
    set m7_offset [expr {$reserved + (2 * $pair + 0.5) * $strap_step - $core_x0}]
    while {$m7_offset < 0} { set m7_offset [expr {$m7_offset + $period}] }
    add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $strap_gap -pitch $period \
        -offset $m7_offset -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The cut pitch spaces the V6 cuts 46 nm apart. pdngen's own arrays leave 34 nm, and the kit's deck asks 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM grid
# The SRAM supply pins are M4 bars across each macro. The core M5 straps pass over the macros and drop onto them.
define_pdn_grid -name sram -macro -cells {fakeregfile_.*} -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
save_stage power
