Block interval and idle latency
===============================

Two figures of *BME design plan*, section Pass turnaround, measured on the revision-1 RTL at commit
0f852f4 with the simulator (four-state, core_clk at 833 ps unless given, apb_clk at 10 ns). Both runs used
a copy of the testbench outside the repository with the three changes below; the committed testbench
has none of them.

- The workload run takes ``+passes=N`` and writes PASSES = N before its row of 24 blocks.
- Each result prints its interval to the result before it.
- The reference sender notes the cycle in which it hands over each beat of a held strip (the directed
  run's ``hold_strip`` case: the strip waits until every block before the first that reads it has its
  result, and 300 cycles more), and the result of the block that first reads the strip prints the
  cycles since the strip's last beat.

Both counts are taken on the testbench's falling edges, so each is a number of rising edges between two
handshakes. The receiver keeps res_ready high, so a result is taken one edge after it is first offered.

Interval between results at P = 1 and 2
---------------------------------------

.. list-table:: Workload row of 24 blocks, res_ready high
   :header-rows: 1
   :widths: 20 20 60

   * - PASSES
     - core_clk
     - Intervals between consecutive results (cycles)
   * - 1
     - 833 ps
     - 83 83 107 83 83 83 112 83 83 83 112 83 83 83 111 83 83 83 112 83 83 83 111
   * - 1
     - 769 ps
     - 83 83 115 83 83 83 83 83 83 128 83 83 83 83 83 83 124 83 83 83 83 83 83
   * - 2
     - 833 ps
     - 166 in all 23 intervals

Both runs ended with BENCH PASS (every result equal to the model's). At P = 1 a block takes 83 cycles
(69 ns at 833 ps), less than the clock handshake spends on a block's snapshot and the status word that
follows its result, so the next block now and then waits for its snapshot. On this row a longer
interval came every fourth interval at 833 ps and every seventh at 769 ps. Only this row was run, so
the pattern and the longer figures hold for it alone. At P = 2 the handshake keeps up and blocks follow
at 83 P.

Result latency with the search idle
-----------------------------------

A directed case file of five rows, each of 12 noise blocks with one seed, PASSES 1, 2, 3, 6 and 15, and
strips 14 and 16 held, which blocks 8 and 10 are the first to read. When a held strip is released, the
block's seeds, current beats and snapshot have long been in and the search is idle.

.. list-table:: Edges from the one that takes a held strip's last beat to the one that takes the result
   :header-rows: 1
   :widths: 20 40 40

   * - PASSES
     - Result taken
     - Result first offered
   * - 1
     - 89
     - 88 = 83 + 5
   * - 2
     - 172
     - 171 = 166 + 5
   * - 3
     - 255
     - 254 = 249 + 5
   * - 6
     - 504
     - 503 = 498 + 5
   * - 15
     - 1,251
     - 1,250 = 1,245 + 5

Blocks 8 and 10 of each row gave the same figure, and the run ended with BENCH PASS. So the result is
offered 83 P + 5 edges after the edge that takes the last beat of the block's strips.
