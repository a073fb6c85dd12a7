Mutant draws
============

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic, and ``--seed``
picks another draw. The bars are 26 of 30 and 14 of 20. With the testbench of commit d5b1f63 the draw of
seed 1 failed the first bar, and every draw left survivors that no test had looked at. We ran the default
draw and seeds 1, 2 and 3 on the RTL of d5b1f63, once with that commit's testbench and once with the new
tests in the working tree::

    signoff run signoff/bme.toml --only mutants [--seed N] -j 4

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - default
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - seed 1
     - 23 of 30 (fail)
     - 16 of 20
     - 27 of 30
     - 18 of 20
   * - seed 2
     - 27 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - seed 3
     - 27 of 30
     - 16 of 20
     - 29 of 30
     - 18 of 20

The seed 1 run before the new tests ended::

    FAIL  mutants      1 of 2 items passed, 244 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

and after them::

    PASS  mutants      2 of 2 items passed, 207 s

Survivors that a test now catches
---------------------------------

Each test checks what *BME design plan* or *BME interface* fixes. The run named is the first that
failed on the mutant in the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Draw, number
     - Mutant
     - Test that catches it
   * - 1, 1
     - the scale factors' valid flag never set, so they are formed for every block
     - directed: a timed row, in which a block that follows a DISTANCE write must take the 38 factor
       cycles more from first seed to result than its neighbours, and the others must not
   * - 1, 6
     - none_behind stuck at 0 in the row alignment
     - restart: the reference stream eight rows ahead, with the seed sender paused at its marker; the
       current port must drop its row alone
   * - 1, 28
     - factor_d0 loaded in every cycle except when the factors are formed
     - directed: d0 from 12 to 2 with d1 = 11, where the old d0's half in the division's rounding term
       gives f = 1409 for 1408 and projects the seed (1, 3) to (6, 17) for (5, 16)
   * - 1, 29
     - the fill's "behind the current stream" term stuck at 0
     - restart: the current stream ahead, with the seed sender paused; the reference port must drop
       its row alone
   * - 1, 92
     - the factors' valid flag stuck at 1 (not cleared by reset)
     - core_reset: a reset that lands while the seeder forms factors for swapped distances; the first
       block after it must form them again. The directed run's first block, at d0 = d1 = 127, also
       catches it when the flops power up as ones.
   * - 1, 97
     - a block no longer starts in cycle 18 of the last pass of the block before
     - workload: the longest interval between results must be 83 x 6 = 498 cycles; the mutant gives 500
   * - 2, 2
     - bit 8 of n stuck at 0 in the block count's increment
     - directed: a row of 258 blocks in which the reference sender holds back strips 262 and 263 until
       the block before their first reader has its result; block 257 starts early and reads strip 255
   * - 2, 19; 3, 16
     - core_rst left out of the gate on cur_ready
     - core_reset: a last reset with every port idle, where all three ports must lower ready at the
       same edge (cur_ready fell one edge after the other two)
   * - 3, 13
     - the result queue's tail loaded when nothing is pushed, and not on a push
     - directed: the receiver holds a row's first result for 82, 83 and 84 cycles, so that it is taken
       in the cycle after the second result enters the queue; the second then carries the first's row
       marker
   * - 3, 91
     - 'gap != 0' inverted in the fill's "behind" test
     - restart: the seed stream seven rows ahead with the current sender paused
   * - 3, 93
     - 'cur_id != fill_id' inverted in the current stream's drop
     - restart: the reference stream eight rows ahead with the seed sender paused

In a first seed 3 run on the working tree before d5b1f63, whose reset bypass used other cells, the draw
held a stuck-at-1 on the bypass input of the core reset multiplexer, which made the raw reset live. The
core_reset run now holds a result at the port across a reset and checks that it stays until the second
rising edge after core_rst_n falls, which caught that mutant. The d5b1f63 draw does not hold it.

A further directed row moves a block's snapshot across a DISTANCE write in steps of about 1.7 ns and
checks that the snapshot holds both distances or neither. It catches no survivor of these draws (seed 3's
number 97, which it was written for, moves the snapshot one apb_clk edge earlier as a whole), but it covers
the rule for single registers of the holding word.

The remaining survivors, and why none of them can fail a run, are in *BME design plan*, section
Verification.

Bench and run time
------------------

The bench check passes with all 12 runs (``--only bench,coverage``), with lines at 99.9% and branches at
99.8%; bench_block_cycles stays at 498. The runs simulate 201,697 core cycles in all, against 141,113
before. The directed run grew from 24,405 to 58,211 cycles, of which the 258-block row takes 23,685 (about
0.25 s in Verilator on its own), and restart from 15,985 to 36,018. The 12 runs took 0.65 s before and
1.29 s after in sign-off's bench check, measured at different machine loads. All 12 runs also pass in the
four-state simulator.

Gate-level runs and what was not run
------------------------------------

The new bench also passes the gatesim check (24 of 24 items, all 12 runs on the synthesized and the
routed netlist, from three random starts and from all ones). Those netlists were the ones in the
working tree's build folder, synthesized at 13:00 and routed at 13:04 on the day of these runs, less
than a minute before the RTL of 97b5a7d was committed. We take them to be of that RTL, which d5b1f63
keeps, but did not check it.

Seeds other than 0 to 3 were not drawn. The RTL's own assertions are not held off before the first
reset, so an RTL run in Verilator from random flop contents stops at time 0 on the fill rule count's
assertion. Sign-off's bench runs the RTL from zeros and gatesim runs netlists without assertions, so
neither meets it.
