Placement after the select split
================================

Commit 0c903f5 moved the coarse window select and each term's component
multiplexer into the SRAM-to-flop stages before them (see the record of the
placement at five tree levels). Flat synthesis fell to 36,806 cells, and the
outline script shrank the die to 228.096 x 142.560 um (core 223.776 x
138.240 um, 53.0% planned). The run went on past global placement through the
flow's placement repair (``repair_design``), the scan stitch and detailed
placement, and then ORFS's optional ``repair_timing`` step at placement
(``do-3_6_place_repair_timing``). Timing is read at SS with placement
parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Failing endpoints
   * - global placement (``3_3_place_gp``), before the split
     - -131.9 ps
     - -4,807 ps
     - 91
   * - global placement, after the split
     - -161.5 ps
     - -1,837 ps
     - 83
   * - repair_design and detailed placement (``3_5_place_dp``)
     - -79.2 ps
     - -146 ps
     - 2
   * - repair_timing at placement (``3_6_place_repair_timing``)
     - +19.6 ps
     - 0
     - 0

At global placement the worst paths were unbuffered long wires (a term data
register's output at 318 ps of slew into 25 fF), which ``repair_design``
buffers. What remained after detailed placement were two bits of one term
result (``u_verifier.result_1_3[0][9]``): ten cells of logic behind about 60 um
of wire from ``g_select[1].data_q``. ``repair_timing`` resized seven cells
(two up, five to a faster threshold) and met setup::

       0* |  ... |  -79.226 |  -125.5 |  -145.9 |  2 | u_verifier.result_1_3\[0\]\[9\]$_DFF_P_/D
    final |  ... |   19.607 |     0.0 |     0.0 |  0 | u_verifier.result_1_3\[0\]\[9\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure at ``3_6_place_repair_timing``
     - Value
   * - cells (taps included)
     - 38,182
   * - SLVT share
     - 6.0% (2,293 cells)
   * - utilization
     - 53.4%
   * - hold at the fast corner, placement estimate
     - 23 endpoints at -6 ps repaired with 23 buffers

The scan-stitched placement passed ``check_place`` in both modes and
``check_floorplan``. Clock tree, routing and extraction were not run in this
record, so hold and the clock's skew are not judged here.
