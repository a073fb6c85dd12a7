# Layout settings for bme, by stage. Lengths in um.

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
# Liberty releases by cell group; the folder holds a second, partial FF release of SIMPLE.
set lib_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}
set cell_lefs [lmap tag $vt_tags { file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set sram_masters {fakeregfile_128x64 fakeregfile_64x64}
set sram_lefs [lmap name $sram_masters { file join $platform_dir lef $name.lef }]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Run
set design_top bme
set build_dir $::env(BUILD_DIR)
set thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]
set func_sdc constraints/func.sdc
# Constraints that the variant adds to every mode
set variant_sdc {}
set scan_enable_free 1

# Floorplan
set core_utilization 0.63
set core_aspect 1.5
set core_margin 1.08
# Core outline frozen at RTL freeze, from 63% of the synthesized cells and macros at 3:2
set frozen_core_size {189.864 126.630}
set macro_halo 1.08
# Channel k lies west of SRAM pair k (1 to 3); channel 4 is the strip of the field east of column 6.
set channel_widths {10.8 10.8 10.8}
set channel4_width 10.8
# SRAM rows spread evenly over the core height, or the outer rows on the core's north and south edges
set macro_rows spread
set macro_stack_gap_min 4.32
# Floorplan check: starting utilization, and the range in percent for the placed design
set floorplan_utilization {0.63 63 72}
# Port registers within this distance of their pins: where the first channel behind the macros ends on the
# west edge (the strip, one SRAM pair and the channel, 39.4 um)
set port_register_distance 40.0
# Phase in nm of the SRAM pins' west edge within the common period of the M3 tracks (9 nm + 36 nm k) and
# the M5 tracks (12 nm + 48 nm k). An R0 column's pins then start 17 nm past an M5 track with an M3 track
# 4 nm in, and an MY column's pins 1 nm past an M5 track with an M3 track 8 nm in.
set sram_pin_period 144
set sram_pin_phase {R0 77 MY 109}

# SRAM slots
# Three rows of six columns at the west. Columns pair back to back (R0 has its pins on the west edge, MY on
# the east), so every pin edge faces a channel. Each channel holds both row parities of its column phases,
# facing each other across it. Slots are {column row window bank}, row 0 at the north, bank 4*parity+phase.
set sram_slots {
    {1 0 1 2} {1 1 1 6}
    {2 0 0 0} {2 1 0 2} {2 2 1 0}
    {3 0 0 4} {3 1 0 6} {3 2 1 4}
    {4 0 0 1} {4 1 0 3} {4 2 1 1}
    {5 0 0 5} {5 1 0 7} {5 2 1 5}
    {6 0 1 3} {6 1 1 7} {6 2 cur 0}
}

# Reserved M7 tracks for the encoder-core buses, one third of every period
set m7_pitch 0.064
set m7_period_tracks 192
set m7_reserved_tracks 64

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
# M5 at half the M6 pitch, so that no row end beside an SRAM lies more than about 2.7 um of rail from a strap
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap_width 0.288
set m7_strap_pairs 3
set m6_m7_cut_pitch 0.078
# The chip's M8 straps, for the feed points: VDD and VSS each every M7 period (12.288 um), VDD a quarter period
# above the die's south edge and VSS halfway between two VDD straps
set chip_m8_pitch 12.288
set chip_m8_first {VDD 3.072 VSS 9.216}

# Scan
# The reset synchronizers stay plain flops. Chains 0 to 14 shift on core_clk and chain 15 on apb_clk.
set scan_exclude {u_core_rst_sync.* u_apb_rst_sync.*}
set scan_domains {core_clk {0 14} apb_clk {15 15}}

# Placement
# Repair and timing keep to the cells that synthesis may use.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
set place_density 0.62
# Density cap in percent over the channels between SRAM pairs and over channel 4, for their window logic and
# hold buffers
set inner_channel_density 50
set channel4_density 50
set signal_layers M2-M7
set clock_layers M4-M7

# Seed port region
# Depth from the north edge, and the density of the seeder's cells in it, which leaves room for repair buffers
set seed_region_depth 10.8
set seed_region_density 0.5

# Clock tree and repair
set repair_corners {SS FF}
# scan_en is held in both modes and untimed, so its tree is built for slew alone.
set scan_enable_fanout 24
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_trunk_buffer BUFx8_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Largest offset in ps of an SRAM clock pin from the mean register arrival
set sram_clock_window 25
# Skew in ps. Sign-off holds port registers to 30 ps of the mean arrival.
set clock_max_skew 20
# Slew in ps at SS. Sign-off allows 60 ps at TT on every clock pin.
set clock_max_slew 50
set setup_margin 0
set hold_margin 10
# Flavour for the registers that start failing paths after the tree, or empty to leave them
set launch_register_flavour ""

# Global route
# Share of each layer's tracks held back from the global router, M6 last since it overrides the range. At a
# quarter, one or two gcell edges at the SRAM corners ran a track over from one netlist to the next, with the
# lower layers at 22 to 34% on average.
set layer_adjustments {M2-M7 0.20 M6 0.0}
set grt_iterations 100
# Percent of the slew and capacitance limits kept in hand after hold repair
set slew_margin 10

# Detailed route and fill
# Plain fillers only: decap cells dropped in after routing can break spacing to the wires. Each gap takes
# the flavour of its neighbours, so all three are offered.
set fill_cells [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]

# Variant
# FLOW_VARIANT names a file of settings that override the ones above; base builds release 1.0.
set flow_variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
if {$flow_variant ne "base"} { source flow/variant_$flow_variant.tcl }
