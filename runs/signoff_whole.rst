First whole sign-off run
========================

The routed block of commit 99fbd09 (RTL of 0eee975, frozen at 65be0a0 with the same RTL) was held to
every check with ``signoff run signoff/bme.toml -j 4``, on a copy of its netlist, DEF and GDS. The run
took 62 minutes, most of it in the clock check's port-register audit and in DRC. It ended::

    SIGNOFF FAIL bme (not signed off): 25 passed; failed: gatesim, structure, crossings, record

Timing, electrical rules, clocks, DRC, LVS, routing, the grid, power and the drop all passed, as did
equivalence of the final netlist with the synthesized one and with the RTL, the bench, coverage and the
mutants::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    figures: setup_slack_ns=0.013799 hold_slack_ns=0.007383 power_mw=141.02 placed_cells=78160

The four failures and what followed:

- gatesim. Every run failed from random start states with "a result came before the three input
  streams met at a row start (cycle 2)". The bench drove res_ready from time zero, so a res_valid left
  high by the power-up state counted as a result before the synchronized reset had reached the port
  (reset assertion takes two core_clk edges since both edges are synchronized). The bench's receiver now
  starts with its senders, once the first reset has reached the ports. A rerun of gatesim on the same
  netlists then passed, 24 of 24 items.
- structure. 33 inputs are unread: APB write data bits 31:24 and seed bits 35 and 63:40, which no
  register field or format uses. They are allowed with that reason, and a rerun of structure passed
  (7 of 7).
- crossings. apb_rst_n reaches about 130 APB registers in functional mode. Synthesis maps the scan
  bypass multiplexer of the APB reset synchronizer to an OA222 whose third term, apb_rst_n | stage, is
  redundant, so the raw reset stays structurally live behind scan_mode = 0. The core reset's multiplexer
  mapped without that term and passed. The fix is a bypass built from cells that synthesis keeps as
  written. It stays in signoff/pending.
- record. runs/signoff.csv did not exist. A partial run with ``--record`` wrote the placement and size
  figures; the whole run with ``--record`` is still to be made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +13.8 / +188.1 / +239.4 ps
   * - Hold slack, func SS / TT / FF
     - +25.5 / +15.4 / +7.4 ps
   * - Clock latency, skew, port skew, slew at TT
     - 257 ps, 15.1 ps, 7.4 ps, 28.4 ps
   * - Static drop VDD / VSS
     - 2.25% / 2.13% (15.8 mV)
   * - Power on the workload (TT), of which SRAMs and leakage
     - 141.0 mW, 112.1 mW, 2.32 mW
   * - Placed cells, cell area, utilization
     - 78,160, 11,352 um2, 67.4%
   * - Wire length
     - 473,144 um (M7 23,769 um)
   * - Coverage, lines and branches
     - 99.89%, 99.76%
   * - Mutants, all and control
     - 27 of 30, 18 of 20

The SRAM figures rest on the kit's typical view and are estimates. The macro power (112.1 mW, about
6.6 mW a macro) is well above the 1.5 mW a macro that the limits give; its make-up was not examined.
