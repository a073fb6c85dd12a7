Synthesis after the bypass fix
==============================

With the reset synchronizers' bypass built from kept kit cells (AO22x1 and INVx1, RVT at first), the same
synthesis script gave a smaller and slower netlist than the RTL before the fix::

    old RTL:  66985 cells, area 14241.9; the clock of 833 ps is missed by 99 ps
    new RTL:  63334 cells, area 13882.6; the clock of 833 ps is missed by 226 ps
    latest path g_fit[1].u_fit.divisor_s3[0] -> g_fit[1].u_fit.rem_s4[7], a chain of 25 full adders

Its layout missed setup by 55 ps after detailed routing (TNS -25.8 ns, hold +1.6 ps), on paths into
u_compare.cand_* from g_fit[2].u_fit.b_cost through a ripple comparator, and its global route ended with two
tracks of overflow (M2 and M4, one each) at the south-east corner of window 1's bank 7, the mouth of the
channel between the SRAM rows into channel 4. Without the seed port region the global route missed by 78 ps.

Synthesis reports every register after the kept multiplexer as reached from core_rst_n at about 9.4 ns
against a need of 9.39 ns. The reset pins carry a one-cycle bound (set_max_delay -from the ports) that
should reach only the first synchronizer stage, since scan_mode = 0 closes the bypass. Synthesis cuts a
case-analysis path only at the pin it names, so through the kept cells the bound reached all 11,023
registers, the clock counted as out of reach, and synthesis aimed at what it took to be in reach. Other
settings did not help: eight or 32 tries kept a build at 171 and 138 ps short, other draws came out 205 to
456 ps short, and a behavioural multiplexer in a kept module mapped the APB bypass to the same OA222 with
the redundant term.

Without that bound the RTL gave 65,649 cells and a 38 ps miss, the worst path then being the reset into the
seed_ready gate through the AO22x1. With the multiplexer's cells at x2 and SLVT as well it gave 69,224
cells and a 10 ps miss. The synthesis script now cuts the bound for synthesis alone, and layout and
sign-off keep it. The wrapper uses the x2 SLVT cells.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Synthesis estimate
     - Global route overflow
     - Setup WNS after routing
     - Hold WNS after routing
   * - Bypass as AO22x1, bound in synthesis
     - 63,334
     - -226 ps
     - 2 tracks
     - -55 ps (TNS -25.8 ns)
     - +1.6 ps
   * - Bypass as AO22x2 SLVT, bound cut in synthesis
     - 69,224
     - -10 ps
     - 0
     - +13.3 ps (sign-off +17.9 ps)
     - +5.3 ps (sign-off +6.2 ps)

The first row comes from the layout of an uncommitted working tree with the AO22x1 wrapper (8 threads),
the second from the working tree of commit 97b5a7d with the seed port region, 8 layout threads; the
sign-off figures are from ``signoff run --only slack,electrical,crossings,structure`` on that layout.
That run's crossings passed every item but the stale pending row of the old fault, now removed.
