Timing ECO by threshold-voltage swap
====================================

Whole run 4 left four SRAM-to-flop endpoints at the slow corner below zero, the worst at -9.1 ps
(bank A's low rule SRAM, ``rd_out[98]`` to ``u_verifier.g_select[0].data_q[3][1]``). The earlier
ECO, which resized and buffered cells and routed their nets again, never finished its detailed
route (DRT-1231 on untouched pins, see the grid run's record). This ECO changes no wire: each
combinational cell on a path under +10 ps at the slow corner takes its SLVT twin, and each cell on
a hold path under +10 ps at the fast corner, the launching register included, its RVT twin. A
twin has the same outline and pin shapes, so the routed wires stay as they are and only the GDS
changes.

Runs: ``make eco`` on whole run 4's database (``flow/eco.tcl``, 8 threads, about 5 minutes with
the final report and stream-out), then ``make signoff SIGNOFF_ARGS=--record`` and ``make
signoff-shifted`` on the result. Whole run 5 had the setup swaps only; whole run 6 has both
passes and is the one recorded in ``runs/signoff.csv`` (16.7 minutes for the whole run).

Method
------

The script reads the routed database with its extracted parasitics at the slow and fast
corners, and keeps the hold checks between ``clk_reg`` and ``clk_core`` in view, as the flow's
repair does. For the worst path to every endpoint under the target, it takes the path's
combinational cells that drive no clock net and swaps each RVT or LVT cell for the SLVT cell of
the same name, where the two masters' sizes and pin shapes match exactly. A swap that brings the
worst hold slack through the cell under the hold target (+10 ps) at the fast corner, and lowers
it, is taken back. Rounds repeat until no endpoint is under the setup target or no cell is left
to swap. The hold pass then does the same at the fast corner with the RVT twin, and takes back a
swap that brings setup through the cell under +10 ps at the slow corner.

The first version passed the target to ``find_timing_paths -slack_max`` in seconds, which the
command reads in the library's unit (ps). It then found only the negative endpoints and stopped
at +1.9 ps after 35 swaps. With the target converted, one round swapped 171 cells::

    [INFO FLW-0980] before the ECO: setup WNS -9.1 ps, hold WNS 0.6 ps, slew violators 0
    [INFO FLW-0980] round 1, 171 cells to SLVT: setup WNS 11.8 ps, hold WNS 0.6 ps, slew violators 0
    [INFO FLW-0981] 171 cells swapped to SLVT, 0 taken back for hold

143 of the cells were RVT and 28 LVT; the most common were BUFx2 (31), AND2x2 (26) and AOI21x1
(23). Whole run 5 left hold at +4.9 ps (func) and +0.6 ps (shift) at FF, the latter on the
crossing ``u_cmd_cdc.reg_rst`` to ``u_cmd_cdc.u_sync_reg_state.stage[0][0]``. Because hold inside
a block can read several picoseconds worse in the chip's flat timing than alone, the hold pass
was added::

    [INFO FLW-0980] min round 1, 43 cells to R: setup WNS 11.8 ps, hold WNS 5.1 ps, slew violators 0
    [INFO FLW-0981] min: 43 cells swapped to R, 0 taken back

35 of the 43 are scan flops (SDFHx1, LVT to RVT); the rest are buffers and one inverter. The
+5.1 ps left in the session is at the slow corner on ``scan_in[13]``, which sign-off reads as
+16.1 ps there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (sign-off)
     - Whole run 4
     - Whole run 6 (ECO)
     - Limit
   * - setup, func SS / TT / FF
     - -9.1 / +148 / +220 ps
     - +11.8 / +147.8 / +218.9 ps
     - 0
   * - hold, func SS / TT / FF
     - +16.1 / +15.3 / +4.9 ps
     - +16.1 / +18.7 / +10.1 ps
     - 0
   * - hold, shift SS / TT / FF
     - +16.1 / +15.3 / +0.6 ps
     - +16.1 / +18.7 / +10.1 ps
     - 0
   * - setup, shift SS
     - +4.52 ns
     - +4.52 ns
     - 0
   * - SLVT share (own)
     - 4.7%
     - 5.1% (2,663 of 52,589)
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

Whole run 5 (setup swaps only) had the same setup figures, hold +4.9 ps (func) and +0.6 ps
(shift) at FF, and the same drop. Whole run 6 gives SIGNOFF OPEN with 27 checks passed and only
``ir`` open, as listed in ``signoff/pending``. DRC (in the deck's 69 windows), LVS, routing,
gatesim, equivalence and the rest pass on the swapped database. The worst setup endpoint is now
bank B's low SRAM into ``u_verifier.g_select[1].data_q[0][54]``, and the worst hold at FF is
``u_key_pipe.g_stage[5].g_key.key_q[78]`` into ``g_stage[6]``.

Rebuild
-------

``make eco`` on a clean clone of commit 76de3d1, with an empty build folder and 8 threads, took
107.5 minutes from synthesis to the ECO's GDS. Its scan netlist, global-route slack (+25.45 ps),
final netlists of the routed and the ECO variants, and the ECO's DEF were the same to the byte as
those of whole run 6, and its ECO log showed the same swaps.

Not checked: the swaps' effect on leakage, which the power check reads at TT only (214 cells
changed in 52,589).
