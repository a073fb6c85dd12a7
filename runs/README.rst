Layout runs
===========

Each row is one run of the layout flow at full size (LANES = 8) that decided something. Slack is setup at
SS and hold at SS and FF with 5% OCV, from the layout tool's own timing at the stage reached unless the
row says sign-off. Overflow is the global router's total over all layers, DRC the detailed router's
violations, and cells and area count the placed cells without fill and taps. A commit marked * ran with
flow scripts, or RTL of other units, that were not yet committed; the 0eee975 rows ran on its RTL. The
records explain each run.

.. list-table::
   :header-rows: 1
   :widths: 18 9 9 12 8 8 8 9 7 8 8

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `place_first`_
     - 2026-12-22
     - 9ba8870
     - placement
     - +7.8
     - 0
     - not repaired
     - 92 (probe)
     -
     - 72,561
     - 15,456
   * - `cts_sram_clocks`_ trial 1
     - 2026-12-22
     - 9ba8870*
     - clock tree
     - -19.5
     - -394
     - -54.6
     -
     -
     -
     -
   * - `cts_sram_clocks`_ trial 2
     - 2026-12-22
     - 9ba8870*
     - clock tree
     - +11.2
     - 0
     - +10.0
     -
     -
     -
     - 15,817
   * - `cts_sram_clocks`_ kept
     - 2026-12-22
     - 9ba8870*
     - clock tree
     - +14.3
     - 0
     - +10.1
     -
     -
     - 75,291
     - 15,782
   * - `grt_m6_capacity`_ stock reserve
     - 2026-12-22
     - 9ba8870*
     - global route
     -
     -
     -
     - 81
     -
     -
     -
   * - `grt_m6_capacity`_ no M6 reserve
     - 2026-12-22
     - 9ba8870*
     - global route
     - +12.7
     - 0
     - +7.9
     - 0
     -
     -
     - 15,918
   * - `route_sram_pins`_ site grid
     - 2026-12-22
     - 9ba8870*
     - detailed route
     -
     -
     -
     - 0
     - 387
     -
     -
   * - `grt_channel4`_ no cap
     - 2026-12-22
     - 691e8ae*
     - global route
     - +2.6
     - 0
     - +0.3
     - 2
     -
     -
     -
   * - `route_sram_pins`_ M3 and no M5
     - 2026-12-22
     - 691e8ae*
     - detailed route
     - +16.2
     - 0
     - +6.6
     - 0
     - 6
     -
     - 16,171
   * - `route_sram_pins`_ clear of bars
     - 2026-12-22
     - 0eee975*
     - detailed route
     -
     -
     -
     - 0
     - 358
     -
     -
   * - `signoff_first`_ pin phase
     - 2026-12-22
     - 0eee975*
     - sign-off slack
     - +19.5
     - 0
     - +6.0
     - 0
     - 0
     -
     - 16,169
   * - `signoff_first`_ slew margin
     - 2026-12-22
     - 0eee975*
     - detailed route
     - +10.0
     - 0
     - +6.5
     - 0
     - 0
     - 77,300
     - 16,169
   * - `signoff_first`_ reserve a fifth
     - 2026-12-22
     - 0eee975*
     - sign-off slack
     - +13.8
     - 0
     - +7.4
     - 0
     - 0
     - 78,160
     - 16,209
   * - `signoff_whole`_
     - 2026-12-22
     - 99fbd09
     - whole sign-off
     - +13.8
     - 0
     - +7.4
     - 0
     - 0
     - 78,160
     - 16,209

   * - `synth_reset_bound`_ AO22x1
     - 2026-12-22
     - 678bb67*
     - detailed route
     - -55
     - -25,800
     - +1.6
     - 2
     -
     -
     -
   * - `synth_reset_bound`_ bound cut, `seed_placement`_
     - 2026-12-22
     - 97b5a7d*
     - sign-off slack
     - +17.9
     - 0
     - +6.2
     - 0
     - 0
     - 79,409
     - 16,342
   * - `ir_share`_ first grid
     - 2026-12-22
     - 678bb67*
     - detailed route
     - -92.0
     - -62,100
     - +1.9
     - 0
     - 0
     - 79,052
     - 16,220
   * - `ir_share`_ three M7 pairs, M5 at 2.7 um
     - 2026-12-22
     - 678bb67*
     - detailed route
     - -69.3
     - -45,200
     - +1.6
     - 0
     - 0
     - 78,999
     - 16,221
   * - `ir_share`_ closing layout
     - 2026-12-22
     - 059c9ae
     - sign-off slack
     - +18.3
     - 0
     - +2.9
     - 0
     - 0
     - 79,208
     -
   * - `recovery_first`_ on a closed copy
     - 2026-12-22
     - 97b5a7d*
     - recovery ECO, sign-off slack
     - +2.0
     - 0
     - +6.2
     -
     -
     - 79,409
     -
   * - `signoff_release`_ record, bme
     - 2026-12-22
     - 56d0bea
     - whole sign-off
     - +18.3
     - 0
     - +2.9
     - 0
     - 0
     - 79,208
     - 16,191
   * - `signoff_release`_ record, bme_recovery
     - 2026-12-22
     - 05644c5
     - whole sign-off
     - +2.05
     - 0
     - +2.9
     - 0
     - 0
     - 79,208
     - 16,191
   * - `signoff_release`_ release, bme
     - 2026-12-22
     - f30b1b4
     - whole sign-off
     - +18.3
     - 0
     - +2.9
     - 0
     - 0
     - 79,208
     - 16,191
   * - `signoff_release`_ release, bme_recovery
     - 2026-12-22
     - f30b1b4
     - whole sign-off
     - +2.05
     - 0
     - +2.9
     - 0
     - 0
     - 79,208
     - 16,191

   * - `compact_floorplan`_ trial 1
     - 2026-12-22
     - bd6c66b*
     - global route
     - +8.3
     - 0
     - +10.9
     - 3
     -
     -
     - 16,359
   * - `compact_floorplan`_ trial 2
     - 2026-12-22
     - bd6c66b*
     - detailed route
     - +16.9
     - 0
     - +9.8
     - 0
     - 0
     -
     - 16,350
   * - `signoff_compact`_ record, bme_compact
     - 2026-12-22
     - 58d7f82
     - whole sign-off (gatesim fails)
     - +23.3
     - 0
     - +9.7
     - 0
     - 0
     - 79,483
     - 16,350
   * - `signoff_compact`_ record, bme_compact_recovery
     - 2026-12-22
     - 58d7f82
     - whole sign-off (gatesim fails)
     - +2.04
     - 0
     - +10.1
     - 0
     - 0
     - 79,483
     - 16,350
   * - `signoff_compact`_ release, both compact databases
     - 2026-12-22
     - 194452d
     - whole sign-off (gatesim fails)
     - +23.3 / +2.04
     - 0
     - +9.7 / +10.1
     - 0
     - 0
     - 79,483
     - 16,350
   * - `bench_powerup`_ release, all four databases
     - 2026-12-23
     - 80c1329
     - whole sign-off, SIGNOFF PASS on all four
     - +18.3 / +2.05 / +23.3 / +2.04
     - 0
     - +2.9 / +2.9 / +9.7 / +10.1
     - 0
     - 0
     - 79,208 / 79,483
     - 16,191 / 16,350

   * - `grade_closure`_ baseline, bme_compact at 769 ps
     - 2026-12-23
     - 37c1acd*
     - sign-off slack (setup fails)
     - -40.7
     - -11,703
     - +9.7
     - 0
     - 0
     - 79,483
     - 16,350
   * - `grade_closure`_ trial 1
     - 2026-12-23
     - 37c1acd
     - global route
     - +8.2
     - 0
     - +9.6
     - 4
     -
     -
     - 16,502
   * - `grade_closure`_ trial 2
     - 2026-12-23
     - 6d3489d*
     - detailed route
     - +12.6
     - 0
     - +6.1
     - 0
     - 0
     - 81,201
     - 16,517
   * - `grade_closure`_ trial 2, sign-off slack
     - 2026-12-23
     - 6d3489d*
     - sign-off slack, electrical, clocks
     - +17.5
     - 0
     - +3.8
     - 0
     - 0
     - 81,201
     - 16,517
   * - `grade_closure`_ record, both grade databases
     - 2026-12-23
     - d1e0d98
     - whole sign-off, SIGNOFF PASS on both
     - +17.5 / +2.01
     - 0
     - +3.8 / +9.2
     - 0
     - 0
     - 81,201
     - 16,517
   * - `grade_closure`_ release, all six databases
     - 2026-12-23
     - a8f7652
     - whole sign-off, SIGNOFF PASS on all six
     - +18.3 / +2.05 / +23.3 / +2.04 / +17.5 / +2.01
     - 0
     - +2.9 / +2.9 / +9.7 / +10.1 / +3.8 / +9.2
     - 0
     - 0
     - 79,208 / 79,483 / 81,201
     - 16,191 / 16,350 / 16,517
   * - `rev2_eco`_ trial 1, bme_fast_eco (sign-off slack)
     - 2026-12-23
     - f47ecbb*
     - ECO, sign-off slack
     - -54.3
     - -9,231
     -
     - 0
     - 0
     - 81,235
     -
   * - `rev2_eco`_ trial 4, bme_fast_eco (sign-off slack)
     - 2026-12-23
     - f47ecbb*
     - ECO, sign-off slack
     - -0.05
     - -0.05
     -
     - 0
     - 0
     - 81,265
     -
   * - `rev2_eco`_ record runs, bme_compact_eco / bme_fast_eco
     - 2026-12-23
     - 4ea5586
     - whole sign-off --record, SIGNOFF PASS on both
     - +2.03 / +2.03
     - 0
     - +10.1 / +9.2
     - 0
     - 0
     - 79,548 / 81,265
     - 16,234 / 16,401 (sign-off cell and macro area)
   * - `spare_metal`_ trial 1, bme_compact_metal (sign-off slack)
     - 2026-12-23
     - f833e52*
     - metal ECO, sign-off slack
     - -3.6
     - -7.0
     - +10.1
     - 0
     - 0
     - 80,289
     -
   * - `spare_metal`_ trial 2, bme_fast_metal (sign-off slack)
     - 2026-12-23
     - f833e52*
     - metal ECO, sign-off slack
     - -29.0
     - -2,264
     -
     - 0
     - 0
     - 81,891
     -
   * - `spare_metal`_ trial 3, bme_compact_metal / bme_fast_metal (sign-off slack)
     - 2026-12-23
     - f833e52*
     - metal ECO, sign-off slack
     - -2.3 / -17.8
     - -3.7 / -21.8
     - +10.1 / +9.3
     - 0
     - 0
     - 80,251 / 81,969
     -
   * - `spare_metal`_ trial 5, with the guard and the spacing rule (sign-off slack)
     - 2026-12-23
     - f8829b4*
     - metal ECO, sign-off slack
     - +2.77 / +1.68
     - 0
     - +10.1 / +9.3
     - 0
     - 0
     - 80,251 / 81,969
     -
   * - `spare_metal`_ record runs, bme_compact_spare / bme_fast_spare
     - 2026-12-23
     - 11f9036
     - whole sign-off --record, SIGNOFF PASS on both
     - +5.00 / +2.64
     - 0
     - +10.1 / +9.3
     - 0
     - 0
     - 80,251 / 81,969
     - 11,590 / 11,757 (sign-off cell area)
   * - `spare_metal`_ record runs, bme_compact_metal / bme_fast_metal
     - 2026-12-23
     - 11f9036
     - whole sign-off --record, FAIL on crossings only (listed since)
     - +4.94 / +1.90
     - 0
     - +10.1 / +9.3
     - 0
     - 0
     - 80,251 / 81,969
     - 11,590 / 11,757 (sign-off cell area)
   * - `test_modes`_ trial 1, both clocks on one edge in capture, bme_compact_spare (sign-off timing)
     - 2026-12-23
     - 6fbb465*
     - sign-off timing, four modes
     - +5.00
     - 0
     - -123.8 (capture, SS)
     -
     -
     - 80,251
     -
   * - `test_modes`_ trial 3, bme_compact_spare / bme_fast_spare / bme_compact_metal / bme_fast_metal
       (sign-off timing)
     - 2026-12-23
     - 6fbb465*
     - sign-off timing, four modes
     - +5.00 / +2.64 / +4.94 / +1.90
     - 0
     - +10.1 / +9.3 / +10.1 / +9.3
     -
     -
     - 80,251 / 81,969 / 80,251 / 81,969
     -
   * - `test_modes`_ record runs of the timing group, the same four
     - 2026-12-23
     - ba1d62f
     - sign-off timing --record, 8 of 8 checks passed on each
     - +5.00 / +2.64 / +4.94 / +1.90
     - 0
     - +10.1 / +9.3 / +10.1 / +9.3
     -
     -
     - 80,251 / 81,969 / 80,251 / 81,969
     -
   * - `test_modes`_ release runs, all twelve databases (figures of the tape-out line)
     - 2026-12-24
     - ee0e160
     - whole sign-off --release, SIGNOFF PASS on all twelve
     - +5.00 / +2.64 / +4.94 / +1.90
     - 0
     - +10.1 / +9.3 / +10.1 / +9.3
     - 0
     - 0
     - 80,251 / 81,969 / 80,251 / 81,969
     - 11,590 / 11,757 (sign-off cell area)

   * - `rev3_power`_ trial 1, bme_compact_rev3 / bme_fast_rev3 (global route)
     - 2026-12-24
     - 774b2d5
     - global route; compact fails its overflow check
     - +11.4 / -6.2
     - 0 / -17.6 ps
     - +1.0 / +5.6
     - 1 (M4) / 0
     -
     - 66,308 / 66,733 (synthesis)
     -

   * - `rev3_power`_ trial 2, bme_compact_rev3 / bme_fast_rev3 (detailed route, flow's extraction)
     - 2026-12-24
     - 7175472
     - detailed route, 0 router violations; sign-off power 65.46 / 71.47 mW
     - +19.1 / +10.3
     - 0
     - +8.5 / +8.1
     - 0
     - 0
     -
     -

   * - `fast_period`_ bme_fast_metal with the unmended configuration, from the project root
     - 2026-12-24
     - 0f852f4
     - whole sign-off --release, SIGNOFF FAIL: core_clk at 833 ps in func and atspeed
     - +52.1
     - 0
     - +9.3
     - 0
     - 0
     - 81,969
     - 11,757 (sign-off cell area)

   * - `fast_period`_ release runs, bme_fast_spare / bme_fast_metal, from the project root
     - 2026-12-24
     - fb95a73
     - whole sign-off --release, SIGNOFF PASS on both at 769 ps
     - +2.64 / +1.90
     - 0
     - +9.3 / +9.3
     - 0
     - 0
     - 81,969 / 81,969
     - 11,757 (sign-off cell area)

.. _place_first: place_first.rst
.. _cts_sram_clocks: cts_sram_clocks.rst
.. _grt_m6_capacity: grt_m6_capacity.rst
.. _route_sram_pins: route_sram_pins.rst
.. _grt_channel4: grt_channel4.rst
.. _signoff_first: signoff_first.rst
.. _signoff_whole: signoff_whole.rst
.. _synth_reset_bound: synth_reset_bound.rst
.. _seed_placement: seed_placement.rst
.. _ir_share: ir_share.rst
.. _recovery_first: recovery_first.rst
.. _signoff_release: signoff_release.rst
.. _compact_floorplan: compact_floorplan.rst
.. _signoff_compact: signoff_compact.rst
.. _bench_powerup: bench_powerup.rst
.. _grade_closure: grade_closure.rst
.. _rev2_eco: rev2_eco.rst
.. _spare_metal: spare_metal.rst
.. _test_modes: test_modes.rst
.. _rev3_power: rev3_power.rst
.. _fast_period: fast_period.rst
