Tree-stage balance and long-wire repeaters (whole run 14)
=========================================================

Whole run 13 missed two limits: the slew at SS on the four loads of ``net7515`` (324.0 ps against
320 ps, sign-off) and the ``clk_core`` skew over every register at SS (83.7 ps against the release
bar of 70 ps, own). Its port skew met the 47.15 ps limit by 0.35 ps. The causes are in
``runs/backend_scan_enable.rst``. This run changes the tree stage (``flow/repair.tcl``), and after
its first ECO the timing ECO (``flow/eco.tcl``).

The changes
-----------

Commits 2aa3277 and dbf026a change the tree stage's branch balance in four ways.

* Heads move worst first, and at most one head moves onto a tree net in a pass. In whole run 13
  every head moved against one timing snapshot, heads gathered on one net, slowed it, and moved off
  in the next pass, so the worst branch cycled between 50 and 58 ps.
* The pass that is kept is scored on the heads that a feed could bring nearer the mean. In whole
  run 13 the score was the single worst head, a branch that no move mended.
* Late branches are balanced once more after the SRAM clock step, whose buffers loaded the feed of
  eleven clock gates by 20 ps in whole run 13. The second balance moves late heads, and early ones
  only where it moved them itself. The port budgets are taken again after it.
* A head behind a repeater that clock-net repair put on a long wire is taken at the repeater. The
  ungated head of the command synchronizers (16 registers, with the ``key_ready`` and
  ``key_valid`` port registers among them) hung 129 um from such a repeater (``wire9046``), and
  from every feed within the balance's reach. The leaf buffer saw 79 ps of slew at its input and
  took 47 ps to its registers, 56 ps after the mean on placement estimates. This branch set the
  port skew.

Commit 2aa3277 also gives every signal wire over 130 um repeaters (``repair_design
-max_wire_length 130``) before hold repair, because global routing read the wire of the two
nets that failed the slew limit in whole runs 12 and 13 (141 and 153 um) a fifth to a quarter low.

Trials on whole run 13's placement, tree stage only, judged on placement estimates:

.. list-table::
   :header-rows: 1

   * - tree stage
     - first balance, worst head that a move could mend
     - command synchronizers' head
     - after the SRAM step
     - hold buffers inserted at the tree stage
   * - whole run 13
     - 50.6 ps (worst head overall)
     - +46.6 ps
     - not balanced again
     - 2,784
   * - one head per net, second balance of every head
     - 16.5 ps
     - +53.6 ps
     - mean drifted from 415.7 to 432.6 ps over the passes, heads -18 to +36 ps
     - 3,578
   * - second balance of late heads
     - 16.5 ps
     - +53.6 ps
     - +56.0 ps, other heads -12 to +28 ps
     - 3,352
   * - the same, dummy loads not counted as loads of a feed
     - 17.0 ps
     - +56.7 ps
     - +62.7 ps, one head at -60.7 ps
     - 3,043
   * - the same as the third row, heads taken at a clock-net repair repeater (this run)
     - 15.7 ps
     - -10.8 ps (at ``wire9046/A``)
     - every head within -16.9 and +29.2 ps
     - 3,296

A repeater halfway along the synchronizers' input wire was also tried and made the branch 15 ps
later (+58.0 to +73.5 ps), because an LVT ``BUFx12`` at SS costs more than the wire delay it
saves. It is not in the flow.

The run
-------

Whole run 13's placement is used unchanged: a copy of its checkout, pulled to dbf026a, was rebuilt
from the tree stage on, on 8 threads, with ``make signoff SIGNOFF_ARGS=--record``. Tree stage
18:49 to 18:57, global route to 19:06 (no overflow, setup +25.3 ps and hold +10.0 ps on its own
estimates), detailed route to 20:14 (67 minutes, 0 violations), routed database 20:17, then the
timing ECO. The tree stage's balances ended at::

    [INFO FLW-0979] heads kept where the worst branch that a move could mend was 15.7 ps from the mean
    [INFO FLW-0969] wire9046/A: 20 registers, -10.8 ps from the mean
    [INFO FLW-0979] heads kept where the worst branch that a move could mend was 10.9 ps from the mean
    [INFO FLW-0969] u_ingress.u_gate_key.u_cell/CLK: 368 registers, +29.2 ps from the mean

and the repeaters on long wires::

    [INFO RSZ-0037] Found 168 long wires.
    [INFO RSZ-0038] Inserted 281 buffers in 197 nets.

The first ECO left a port path under the port-hold limit, which ``make port-hold`` reported::

    FAIL: func hold from ports: 3 paths under 15 ps, worst 2.77836087470007 ps at u_verifier.g_select[1].word_q[195]$_DFF_P_/SI

The ECO aimed at 10 ps of hold on the constraints' own input budgets, while the port limit of
15 ps is read with flat timing at the top. Commit 2dc8a86 gives the ECO the tree stage's extra
margin on the input ports (-10 ps, scan inputs -15 ps), and make rebuilt the ECO and everything
after it. The ECO's hold rounds then swapped 50 cells to RVT (46 before) and ended with no cell left
to swap::

    [INFO FLW-0980] min round 2, 0 cells to R: setup WNS 10.9 ps, hold WNS 2.4 ps, slew violators 1
    [WARNING FLW-0995] 1 pins over the slew limit with no driver left to swap

and ``make port-hold`` read::

    func   from ports:   436 paths, worst hold 9.4 ps (scan_in[1] to u_verifier.g_select[1].word_q[195]$_DFF_P_/SI), 1 under 15 ps

The timing models that ``make views`` built were copied into the checkout's ``views/`` before
sign-off ran, and are committed with this record.

Result
------

Sign-off gave ``SIGNOFF OPEN numazu_fse (not signed off): 28 passed; open: electrical``. The two
slew items open are one pin::

    fail slew/func/SS: 1 pins over; worst _44392_/A 0.3275 ns (at most 0.32)

``net7592`` is driven by a placement repair buffer (``place7593``, ``BUFx5``, already SLVT) at
(62, 27) um. Five of its loads sit beside it and the sixth, ``_44392_/A``, 122 um away at
(184, 28) um. The net spans 131 um in x, and the tree stage's 130 um repeater length did not reach
it, since its far load lies 122 um from the driver. This is the third net of the same kind (141,
153 and 131 um), each within 30 um of the south edge.

Figures, whole run 13 against whole run 14, from sign-off and the own measurements:

.. list-table::
   :header-rows: 1

   * - figure
     - whole run 13
     - whole run 14
   * - slew at SS, both modes (sign-off, at most 320 ps)
     - 4 pins of one net at 324.0 ps
     - 1 pin at 327.5 ps
   * - ``clk_core`` skew over every register, SS (own, at most 70 ps)
     - 83.7 ps
     - 60.4 ps
   * - port skew, ``clk_core``, SS (sign-off, within 47.15 ps)
     - 46.8 ps
     - 32.2 ps
   * - port hold at FF, both modes (own, at least 15 ps)
     - +20.1 ps
     - +9.4 ps (+2.8 ps before commit 2dc8a86)
   * - setup, func, SS / TT / FF
     - +10.5 / +163.4 / +222.6 ps
     - +10.9 / +165.7 / +235.6 ps
   * - setup, shift, SS
     - +3.21 ns
     - +3.20 ns
   * - hold, SS / TT / FF
     - +20.8 / +14.4 / +10.0 ps
     - +26.7 / +15.7 / +8.5 ps
   * - setup before the ECO, SS
     - -9.8 ps
     - -39.4 ps (139 cells to SLVT in the ECO)
   * - the ECO's clock pass
     - 44 groups moved, 5 taken back, registers -30.5 to +53.3 ps about the mean
     - only chain 15's lockup latch (+37.4 ps) tried, and taken back; registers -23.0 to +37.4 ps
   * - hold buffers (own, at most 4,200)
     - 2,920
     - 3,598
   * - cells
     - 43,973
     - 44,922
   * - routed utilization (own, at most 57.2%)
     - 56.1%
     - 56.5%
   * - SLVT share
     - 5.9%
     - 5.9%
   * - power, power-virus workload, TT (bar 71.7 mW)
     - 71.18 mW (clock 4.06)
     - 71.25 mW (clock 4.02)
   * - clock slew at TT
     - 35.9 ps
     - 35.1 ps
   * - static drop, VDD / VSS (at most 2.4%)
     - nominal 1.17 / 1.60%, shifted 1.25 / 2.27%, slices 1 to 7 at most 2.14 / 2.36%
     - nominal 1.17 / 1.60%, shifted 1.26 / 2.27%, slices 1 to 7 at most 2.14 / 2.36%

The release bars passed (setup +10.9 ps against +10 ps, power 71.25 mW against 71.7 mW), and the
drop passed at all nine maps. ``make signoff`` exited 2, on the port-hold measurement and on
sign-off's open items. The signoff pending rows were rewritten for the new slew pin, and
``signoff run --only electrical`` on the same database reads both slew items as open.

The skew bar is met with 9.6 ps to spare. The extremes are single registers: the latest at
432.9 ps behind ``g_level[1]``'s node gate, whose 76 registers average 403.0 ps, and the earliest at
372.5 ps in the verifier's word-A branch, whose 408 registers spread over 53 ps. The trace is in
``make clock-trace``.

Still open
----------

* slew at SS in both modes, ``_44392_/A`` at 327.5 ps against 320 ps (sign-off). Not run: a
  repeater length that reaches this net (under 120 um), or a larger slew margin at global routing.
  A limit of 100 um placed 715 repeaters on whole run 13's tree-stage database (an OpenROAD probe,
  placement estimates) and took setup from +24.2 to -10.6 ps there, against 230 repeaters and
  +25.2 ps at 130 um.
* port hold at FF, ``scan_in[1]`` to ``u_verifier.g_select[1].word_q[195]$_DFF_P_/SI`` at +9.4 ps
  against +15 ps (own). An OpenSTA report at FF on the final database (one corner, extracted
  parasitics) puts the register's clock at 262.2 ps, 24 ps after the mean of 238.3 ps, behind a
  leaf buffer of the verifier's word-B branch that sees 96.5 ps of slew at its input. The data path
  is the scan input's buffer and two repeaters (``wire9432``, ``wire9431``), all RVT already, so the
  ECO had no cell to swap. Whether the repeaters, which repair put on this wire, took the margin that
  whole run 13 had was not traced.

Both are listed in ``signoff/pending``.
