Second routed pass: power grid at the rules' limit, repair margins, crossings
===========================================================================

Whole run 4: the flow of commit 6d589b6 from the floorplan to GDS (``make gds``, 8 threads, 2 h
0 min, of which detailed route 83 min), then ``make signoff SIGNOFF_ARGS=--record`` and
``make signoff-shifted``. Synthesis is the same netlist as in whole run 3.

Drop
----

Whole run 3 fed each M9 strap under a bump from one point at the bump's centre, and the shifted
map left out the bumps whose pads reach over the die's edge. A pad feeds its straps over its
whole 16 um, so ``flow/bumps.tcl`` now gives a source point every strap width along each strap
under a pad, and includes pads that overlap the die from outside. On run 3's routed database this
alone moved the drop from 6.29% to 3.70% (VDD) and from 5.57% to 4.57% (VSS) at the nominal map
(``signoff run --only power,ir`` with the new sources).

Scratch probes of the same database (the kit's resistances with one group of layers scaled, cell
power from the run's power check) put the remaining drop in the spread of current across the
mesh rather than in any one via stack:

.. list-table:: VSS drop at the nominal map, run 3's database, one change at a time
   :header-rows: 1

   * - Change
     - Drop
   * - none
     - 4.57%
   * - V4 and V5 at a tenth
     - 4.35%
   * - M1, M2 and V1 to V4 at a tenth
     - 4.28%
   * - M8 and M9 at two thirds (straps 1.5 times wider)
     - 3.72%
   * - M6 and V6 at a tenth
     - 2.76%
   * - M8, M9 and V8 near zero
     - 2.03%

M8 and M9 straps went from 1.6 um at a 7.2 um pitch to 2.0 um at 6.0 um, the widest strap and the
spacing that the deck's rules for long straps allow, and the M7 straps from a 3.84 um pitch to
1.92 um. The strap-end fix for V7.M7.EN.1 moved from the ECO into the grid step (234 ends
lengthened by 20 nm).

.. list-table:: Static drop (ir check)
   :header-rows: 1

   * - Map
     - Run 3, VDD
     - Run 3, VSS
     - Run 4, VDD
     - Run 4, VSS
   * - nominal
     - 6.29%
     - 5.57%
     - 2.75%
     - 3.10%
   * - shifted
     - 7.51%
     - 8.40%
     - 2.91%
     - 4.01%

The worst points are the counter register files in the east corners and the policer between
them (``u_counters.g_sram[2]``, 21.7 mV on VSS at the nominal map; ``u_counters.g_sram[0]``,
28.1 mV at the shifted map). The power check gives 105.3 mW, of which the SRAMs draw 92 mW: it
adds each SRAM's figure from the specification to the 2.85 mW per clock pin that the SRAM's
Liberty view charges, so a register file counts 8.3 mW where the specification gives 2.0 or
2.5 mW. The drop stays open against 2.4%.

Timing
------

Repair now aims 25 ps above zero setup (run 3 lost 31 ps from global route to sign-off), with
20% slew and 10% capacitance margin (83 pins had gone over 320 ps at SS), and ``flow/repair.tcl``
lifts the functional SDC's hold exceptions between ``clk_reg`` and ``clk_core`` before hold
repair, so the crossings that shift mode times with both clocks in phase are repaired at the tree
and again at global route.

.. list-table:: Flow and sign-off figures
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - 4_1_cts
     - +25.0 ps
     - +15.0 ps
     - 11,200 hold buffers counted by the resizer
   * - 5_1_grt
     - +25.2 ps
     - +15.0 ps
     - zero overflow, 715,808 um of wire
   * - 6_report (flow)
     - -9.1 ps
     - -2.0 ps
     - 4 setup endpoints, no slew miss
   * - sign-off, func SS
     - -9.1 ps
     - +16.1 ps
     - 4 of 18,157 endpoints, 15.8 ps in all
   * - sign-off, func FF
     - +219.7 ps
     - +4.9 ps
     -
   * - sign-off, shift SS / TT / FF
     - +4.52 ns
     - +16.1 / +15.3 / +0.6 ps
     - run 3: -77.3 / -60.6 / -59.4 ps

The setup misses are bank A's low rule SRAM read data into ``u_verifier.g_select[0].data_q``
(``rd_out[98]`` to ``data_q[3][1]``), an SRAM-to-flop path that detailed routing lengthened past
the 25 ps margin. Slew passes at every corner (run 3: 83 / 22 / 7 pins over the limit). DRC is
clean in the deck's windows (run 3: 11 markers of V7.M7.EN.1).

Other figures
-------------

Own measurements (``make signoff-own``): SLVT 4.7% of 52,589 cells; utilization 54.0% after scan
stitching and 58.1% after routing; ``clk_core`` skew 78.3 / 51.6 / 49.1 ps and mean insertion
415 / 306 / 245 ps at SS / TT / FF; ``clk_reg`` skew 11.1 / 10.6 / 13.4 ps; all 16 chains
flushed. Whole run 4 ends SIGNOFF FAIL only because three pending rows (slew, shift hold, DRC) no
longer had a miss under them; with those rows removed the remaining misses are the setup and
drop rows of ``signoff/pending``.

Timing ECO
----------

``make eco`` on this database: repair_design found nothing over the limits at the slow corner
with extracted parasitics, setup repair took the four endpoints from -9.1 ps to +6.4 ps, and hold
repair with the crossings checked inserted 3 buffers (+5.1 ps). With 28 changed cells and the
cells within 1 um of them, 1,085 nets were routed again. The router then ran over the whole die:
7,321 violations after its first pass, 1,268 after the second, and in the third it stopped::

    [ERROR DRT-1231] Pin u_key_pipe.g_stage\[8\].g_key.key_q\[138\]$_DFF_P_/SE does not have access point

on a register that the ECO did not touch. The retry (``Makefile``) named that cell and took up
the wires of every cell within 3 um as well; the next attempt stopped the same way in its third
pass at ``g_level[4].u_tree_stage.leaf[17]``'s D pin, and the third attempt was stopped. The ECO
is not in the signed-off layout, and the router's behaviour on an ECO of this size (8,000
violations from 1,100 rerouted nets) is not yet explained. The run record "Timing ECO by
threshold-voltage swap" replaces this ECO with one that routes nothing.

Not run: the drop with the SRAM power as the specification states it, which the sign-off command
cannot be told.
