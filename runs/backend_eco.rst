Timing ECO by threshold-voltage swap
====================================

Whole run 4 left four SRAM-to-flop endpoints at the slow corner below zero, the worst at -9.1 ps
(bank A's low rule SRAM, ``rd_out[98]`` to ``u_verifier.g_select[0].data_q[3][1]``). The earlier
ECO, which resized and buffered cells and routed their nets again, never finished its detailed
route (DRT-1231 on untouched pins, see the grid run's record). This ECO changes no wire: each
combinational cell on a path under +10 ps at the slow corner takes its SLVT twin, which has the
same outline and pin shapes, so the routed wires stay as they are and only the GDS changes.

Run: ``make eco`` on whole run 4's database (``flow/eco.tcl``, 8 threads, 4.5 minutes with the
final report and stream-out), then ``make signoff SIGNOFF_ARGS=--record`` and ``make
signoff-shifted`` on the result (whole run 5, variant ``eco``, 17.7 and 4.4 minutes).

Method
------

The script reads the routed database with its extracted parasitics at the slow and fast
corners, and keeps the hold checks between ``clk_reg`` and ``clk_core`` in view, as the flow's
repair does. For the worst path to every endpoint under the target, it takes the path's
combinational cells that drive no clock net and swaps each RVT or LVT cell for the SLVT cell of
the same name, where the two masters' sizes and pin shapes match exactly. A swap that brings the
worst hold slack through the cell under the hold target (+10 ps) at the fast corner, and lowers
it, is taken back. Rounds repeat until no endpoint is under the setup target or no cell is left
to swap.

The first version passed the target to ``find_timing_paths -slack_max`` in seconds, which the
command reads in the library's unit (ps). It then found only the negative endpoints and stopped
at +1.9 ps after 35 swaps. With the target converted, one round swapped 171 cells::

    [INFO FLW-0980] before the ECO: setup WNS -9.1 ps, hold WNS 0.6 ps, slew violators 0
    [INFO FLW-0980] round 1, 171 cells to SLVT: setup WNS 11.8 ps, hold WNS 0.6 ps, slew violators 0
    [INFO FLW-0981] 171 cells swapped to SLVT, 0 taken back for hold

143 of the cells were RVT and 28 LVT; the most common were BUFx2 (31), AND2x2 (26) and AOI21x1
(23). The worst hold in the session, +0.6 ps, is the shift-mode crossing
``u_cmd_cdc.reg_rst`` to ``u_cmd_cdc.u_sync_reg_state.stage[0][0]``, which the ECO did not touch.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - Whole run 4
     - Whole run 5 (ECO)
     - Limit
   * - setup, func SS / TT / FF
     - -9.1 / +148 / +220 ps
     - +11.8 / +147.8 / +218.9 ps
     - 0
   * - hold, func SS / TT / FF
     - +16.1 / +15.3 / +4.9 ps
     - +16.1 / +15.3 / +4.9 ps
     - 0
   * - hold, shift SS / TT / FF
     - +16.1 / +15.3 / +0.6 ps
     - +16.1 / +15.3 / +0.6 ps
     - 0
   * - setup, shift SS
     - +4.52 ns
     - +4.52 ns
     - 0
   * - SLVT share (own)
     - 4.7%
     - 5.1% (2,664 of 52,589)
     - 32%
   * - power, TT
     - 105.3 mW
     - 105.3 mW
     -
   * - drop VDD / VSS, nominal
     - 2.75% / 3.10%
     - 2.75% / 3.10%
     - 2.4%
   * - drop VDD / VSS, shifted
     - 2.91% / 4.01%
     - 2.91% / 4.01%
     - 2.4%

Whole run 5 gives SIGNOFF OPEN with 27 checks passed and only ``ir`` open, as listed in
``signoff/pending``. DRC (in the deck's 69 windows), LVS, routing, gatesim, equivalence and the
rest pass on the swapped database. The worst setup endpoint is now bank B's low SRAM into
``u_verifier.g_select[1].data_q[0][54]``.

Not checked: the swap's effect on leakage, which the power check reads at TT only (171 SLVT
cells in 52,589).
