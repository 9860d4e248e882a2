Wire repair in the timing ECO (whole runs 15 and 16)
====================================================

Whole run 14 missed two limits that the timing ECO's swaps could not mend: the slew at SS on
``_44392_/A`` (327.5 ps against 320 ps, sign-off) and the hold at FF from ``scan_in[1]`` to
``u_verifier.g_select[1].word_q[195]$_DFF_P_/SI`` (+9.4 ps against +15 ps, own). The driver of the
slow pin was already SLVT, and every cell on the port path was already RVT. Both runs below start
from whole run 14's routed database, which is unchanged: a copy of its checkout was pulled to each
commit, and make rebuilt the ECO and everything after it on 8 threads with
``make signoff SIGNOFF_ARGS=--record``.

The wire repair
---------------

Commit 9330cff adds a wire repair to ``flow/eco.tcl`` after the swap rounds. A pin still over the
slew limit takes a ``BUFx4_ASAP7_75t_R`` repeater halfway between it and its driver, which takes
every load nearer to that pin than to the driver. An input-port path still under the hold target
takes ``BUFx2_ASAP7_75t_R`` hold buffers in front of its capture pin, up to four, until the path
meets the target on the ECO's estimate. Only the new cells are legalized, with every other cell
held FIRM, and global routing is incremental. Detailed routing then runs again and must end with
no violation. The design is extracted, and the setup, hold and slew swaps run again on the new
parasitics.

The first try kept the old wires as the start of detailed routing. It ended the first pass with
519 violations, against 27,781 at the route stage, and stopped in the second pass::

    [ERROR DRT-1231] Pin u_policers.tick_6\[4\]$_DFF_P_/SE does not have access point

That register keeps its master through the swaps and sits at (171.5, 101.3) um, far from the new
cells. Commit 96671d8 deletes every signal wire before detailed routing, so the ECO routes as the
route stage does, from the stored global routes with the new nets added. The clock-tree,
clock-trace and port-hold measurements also fail now when the SPEF that they are given is
missing, where they fell back to placement estimates; with a missing file the port-hold
measurement stops with ``Error: port_hold.tcl, 16 cannot read file``.

Whole run 15
------------

A copy of whole run 14's checkout was pulled to 96671d8. The ECO's lines::

    [INFO FLW-0970] wire repair: 1 pins over the slew limit, 1 port paths under the hold target
    [INFO FLW-0973] _44392_/A: repeater_eco13663 drives 1 loads from (122.733, 27.6785) um
    [INFO FLW-0974] u_verifier.g_select[1].word_q[195]$_DFF_P_/SI: 2 hold buffers, hold 18.8 ps at the fast corner, setup 281.9 ps at the slow one
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0980] after the wire repair: setup WNS 5.8 ps, hold WNS 9.5 ps, slew violators 0
    [INFO FLW-0980] max round 1, 13 cells to SL: setup WNS 10.8 ps, hold WNS 9.5 ps, slew violators 0
    [INFO FLW-0980] min round 1, 7 cells to R: setup WNS 10.8 ps, hold WNS 10.0 ps, slew violators 0

Detailed routing took 67 minutes. Sign-off gave ``SIGNOFF FAIL numazu_fse (not signed off): 25
passed; failed: routing, drc, lvs, electrical``. The slew items were met (electrical failed only
on its two pending rows, which nothing failed under any more), and setup, hold and the port skew
passed. Routing, DRC and LVS failed::

    fail rules/Corner_Spacing/M3: 4807 in build/signoff/numazu_fse/routing/violations.txt: ...
    fail rule/V1.M2.EN.2: 17255 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
    fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 66.843 um, ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO had extracted the design in the same session and written the database afterwards, and
extraction drops detailed routing's patches. The port-hold measurement also read a new worst
path::

    func   from ports:   436 paths, worst hold 13.0 ps (key_data[52] to u_ingress.stage_key[52]$_DFF_P_/D), 1 under 15 ps

The path is the port, a ``HB4xp67`` hold cell and the input buffer, all RVT, to a register of the
key gate's branch, 272.4 ps at FF. The ECO had judged it above its target because its reference
register differed from the measurement's. ``at_mean_arrival`` ranks the candidates over both
corners in the ECO's session and picked ``u_ingress.root[34]`` (226.3 ps at FF), and the
measurement's one-corner session picks the register nearest the FF mean before parasitics are
read, ``u_counters.entry_6[2]`` (214.6 ps at FF). The run was stopped after sign-off.

Commit ea8e281 writes the routed database right after detailed routing, and the swaps after the
extraction go to a list that ``flow/eco_apply.tcl`` makes on that database. The ECO now picks the
ports' reference register as the measurement does (``u_counters.entry_6[2]`` for ``clk_core``
and ``u_regs.window[116]`` for ``clk_reg`` on this database) and repairs every data input to 8 ps
past the hold target: the port limit of 15 ps less the target of 10 ps, and 3 ps for the second
route. On whole run 14's database, with the detailed route left out, the wire repair then takes
three port paths, ``key_data[52]``'s among them.

Whole run 16
------------

A copy of whole run 14's checkout was pulled to ea8e281, and make rebuilt the ECO and everything
after it. The ECO's lines::

    [INFO FLW-0970] wire repair: 1 pins over the slew limit, 3 port paths under the hold target
    [INFO FLW-0974] u_ingress.stage_key[52]$_DFF_P_/D: 1 hold buffers, hold 18.3 ps at the fast corner, setup 264.9 ps at the slow one
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0980] after the wire repair: setup WNS 1.4 ps, hold WNS 9.1 ps, slew violators 1
    [INFO FLW-0980] max round 1, 24 cells to SL: setup WNS 10.9 ps, hold WNS 9.1 ps, slew violators 1
    [INFO FLW-0980] min round 1, 20 cells to R: setup WNS 10.9 ps, hold WNS 9.4 ps, slew violators 1
    [INFO FLW-0980] slew round 1, 1 drivers to SL: setup WNS 10.9 ps, hold WNS 9.4 ps, slew violators 0
    [INFO FLW-0992] 45 swaps after the second detailed route

The second route put one new pin over the slew limit, and its driver's SLVT twin mended it. The ECO
took 75 minutes, 67 of them in detailed routing. ``make signoff`` then read::

    func   from ports:   436 paths, worst hold 18.1 ps (key_data[273] to u_ingress.stage_key[273]$_DFF_P_/D), 0 under 15 ps
    release_bars: pass
    SIGNOFF FAIL numazu_fse (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, record
    fail pending/slew/func/SS: nothing fails under the pending row numazu_fse:electrical:slew/func/SS: remove the row

and the drop passed at all nine maps. ``make signoff`` exited 1, on sign-off alone. The pending
rows were removed (``signoff/pending`` is empty), and ``signoff run signoff/numazu_fse.toml
-D build=build/numazu_fse -D variant=eco -j 8`` on the same database read::

    PASS  electrical   13 of 13 items passed, 150 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS numazu_fse: 30 passed; not applicable: lock, frozen, antenna, levels

Figures, whole run 14 against whole run 16, from sign-off and the own measurements:

.. list-table::
   :header-rows: 1

   * - figure
     - whole run 14
     - whole run 16
   * - slew at SS, both modes (sign-off, at most 320 ps)
     - 1 pin at 327.5 ps
     - met
   * - port hold at FF, both modes (own, at least 15 ps)
     - +9.4 ps (``scan_in[1]``)
     - +18.1 ps (``key_data[273]``)
   * - setup, func, SS / TT / FF
     - +10.9 / +165.7 / +235.6 ps
     - +10.9 / +165.1 / +235.4 ps
   * - setup, shift, SS
     - +3.20 ns
     - +3.19 ns
   * - hold, SS / TT / FF
     - +26.7 / +15.7 / +8.5 ps
     - +26.4 / +16.1 / +9.4 ps
   * - port skew, ``clk_core``, SS (sign-off, within 47.15 ps)
     - 32.2 ps
     - 33.7 ps
   * - ``clk_core`` skew over every register, SS (own, at most 70 ps)
     - 60.4 ps
     - 57.8 ps
   * - hold buffers (own, at most 4,200)
     - 3,598
     - 3,602
   * - cells
     - 44,922
     - 44,927
   * - routed utilization (own, at most 57.2%)
     - 56.5%
     - 56.5%
   * - SLVT share
     - 5.9%
     - 6.0%
   * - power, power-virus workload, TT (bar 71.7 mW)
     - 71.25 mW (clock 4.02)
     - 71.25 mW (clock 4.02)
   * - clock slew at TT
     - 35.1 ps
     - 35.3 ps
   * - static drop, VDD / VSS (at most 2.4%)
     - nominal 1.17 / 1.60%, shifted 1.26 / 2.27%, slices 1 to 7 at most 2.14 / 2.36%
     - nominal 1.17 / 1.60%, shifted 1.26 / 2.27%, slices 1 to 7 at most 2.14 / 2.36%

Not run: ``make signoff`` from a clean checkout after the pending rows were removed. The ECO's
clock pass still tries only chain 15's lockup latch (+37.4 ps) and takes its swaps back. The
timing models were copied from ``make views`` into ``views/`` before sign-off ran, and are
committed with this record.
