Clock tree: SRAM clock pins, clock gates and scan_en
====================================================

The tree is built on the placed database with both corners loaded, a 20 ps skew bound, a 50 ps slew aim at
SS (sign-off allows 60 ps at TT) and LVT buffers from BUFx4 to BUFx12f, with clock wires priced as M5. On
other flows the SRAM clock pins ended on a macro tree of their own, 150 ps ahead of the registers, so we
tried the tree builder as it is and a design of our own.

Trial 1, stock handling
-----------------------

The builder gave every SRAM clock pin a leaf buffer of its own (BUFx12f for the window SRAMs) and balanced
it with the registers. The four pins sampled lay within 6 ps of the mean register arrival (292 ps) at SS
and within 3 ps of it (166 ps) at FF. Before repair 583 endpoints missed hold at FF: 131 SRAM inputs
(worst -17 ps), 55 scan inputs and 397 others.

Trial 2, SRAMs hung on by hand
------------------------------

We took the 34 SRAM clock pins off the tree before it was built and hung each SRAM back on through a
BUFx6f driven from the net above its nearest leaf. Inside a window that net is the first one below the
clock gate, and it spans the whole band, so the new buffers sat at the end of long wires and drove 50 fF
each::

    17.46  114.36 ^ clkbuf_0__011496_/Y (BUFx12f_ASAP7_75t_L)
    58.26  172.62 ^ u_window1_g_bank_2__u_sram_u_macro_clock/Y (BUFx6f_ASAP7_75t_L)
     4.40  177.02 ^ u_window1.g_bank[2].u_sram.u_macro/rclk (fakeregfile_128x64)

The SRAMs came out up to 54 ps late at SS and 33 ps late at FF, and hold into their write data fell to
-56 ps before repair. We dropped this design.

Result
------

The SRAMs stay on the tree, and the stage now checks every SRAM clock pin against the mean register
arrival at both corners, failing above 25 ps. Two changes of our own stay:

* Each of the 14 clock gates is moved to the centre of its registers before the tree is built. Placement
  had put all eight lane gates in one corner, 50 to 100 um from their registers.
* scan_en, which placement repair had left as a chain of buffers and inverter pairs up to 25 deep, is
  rebuilt as a tree of three levels (BUFx4 leaves of at most 24 loads, BUFx8 above).

.. list-table::
   :header-rows: 1

   * - Run
     - Clock buffers
     - Latency at SS
     - SRAM pins from the mean
     - Setup WNS after repair
     - Hold buffers
   * - trial 1
     - 585
     - 296 to 305 ps, depth 7 to 8
     - within 6 ps (four sampled)
     - -19.5 ps before repair
     - not repaired
   * - trial 2
     - 550 and 17
     - 280 to 288 ps
     - up to +54 ps at SS
     - +11.2 ps
     - 3,303
   * - kept
     - 550
     - 292 to 301 ps, depth 5 to 7
     - -2 to +6 ps
     - +14.3 ps
     - 2,404

Hold repair runs with a 10 ps margin at both corners. All figures are from placement estimates on the RTL
of commit 9ba8870. On later RTL the same stage gave 259 to 268 ps of latency and +13.5 ps after repair.
