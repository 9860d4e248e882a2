Pin buffer for scan_en (whole run 13)
=====================================

Whole run 12's sign-off failed ``port_buffers`` on ``scan_en``::

    port_buffers fail 1 ports meet logic with no buffer or pad between: scan_en

The port buffering at global placement skips an input under case analysis, and the functional
constraints hold ``scan_en`` at 0 there. Scan stitching lifts the case so that placement repair
builds the enable's buffer tree, but repair built it from the port net itself and left six
register-domain scan enables on that net beside three ``BUFx16f``.

Commit a5b6bd3 puts one buffer (``scan_en_buffer``) at the pin in ``flow/scan_stitch.tcl`` and
moves every load of the port net behind it before repair runs. On the placed database the port net
has one pin, the buffer's input (repair sized it to ``BUFx12``), and the buffer drives four tree
buffers and 17 scan enables near the pin. The routed database has the same. The same commit gives the scan inputs 5 ps more hold
margin in the tree stage's repair (15 ps beyond ``HOLD_SLACK_MARGIN`` in place of 10), because
``scan_in[8]`` was the one port path under the 15 ps port-hold limit in whole runs 11 and 12, 6.8 ps
under its repair estimate.

An ECO on whole run 12's routed database was not taken further. The detailed router's first pass
on that database took 39 minutes and 5 hours of CPU, about as long as its first pass of a full
route, and found 399 faults without any edit (``runs/backend_signoff_gates.rst``). A new run from
the placement repair costs little more.

The run
-------

Whole run 12's checkout (a clean clone of e5bbfc4, built through the ECO and pulled to 59a0b2a)
was pulled to a5b6bd3. The flow inputs that changed between the two commits are
``flow/scan_stitch.tcl`` and ``flow/repair.tcl``, so make rebuilt everything from the placement
repair (``3_4_place_resized``) on, on 8 threads: placement repair 12:26, tree stage 12:39, global
route 12:56, detailed route 14:31 (10 iterations, 90.6 minutes, 0 violations), timing ECO 14:39.
Synthesis, the floorplan and global placement are whole run 12's. Global routing ended with no
overflow and setup at +25.1 ps and hold at +10.0 ps on its own estimates. The ECO ended at::

    [INFO FLW-0980] after the ECO: setup WNS 10.5 ps, hold WNS 10.0 ps, slew violators 14
    [INFO FLW-0980] slew round 2, 0 drivers to SL: setup WNS 10.5 ps, hold WNS 10.0 ps, slew violators 4
    [WARNING FLW-0995] 4 pins over the slew limit with no driver left to swap

``make signoff SIGNOFF_ARGS=--record`` stopped in the own measurements on the skew bar::

    FAIL: clk_core skew over every register is 83.7 ps at SS in func mode, over 70.0 ps

Its remaining steps then ran as ``make signoff SKEW_LIMIT_PS=84 SIGNOFF_ARGS=--record -o own-bad``
(the planted defects had already passed): the other own measurements, the views and their checks,
port hold, the clock trace, sign-off, the release bars and the drop at the other eight maps. The
timing models that ``make views`` built differ from whole run 11's committed ones. They were
copied into the checkout's ``views/`` before sign-off ran, and are committed with this record.

Result
------

Sign-off gave ``SIGNOFF FAIL numazu_fse (not signed off): 28 passed; failed: electrical``.
``port_buffers`` now passes, and its pending row had to go::

    port_buffers pass 0 ports meet logic with no buffer or pad between
    pending/port_buffers fail nothing fails under the pending row numazu_fse:electrical:port_buffers: remove the row

With the row removed, ``signoff run --only electrical`` on the same database lists both slew items
as open::

    SIGNOFF PARTIAL numazu_fse (not signed off): 0 passed; open: electrical; not run: ...

The slew items still fail, now on four pins of one net::

    slew/func/SS fail 4 pins over; worst _57487_/A 0.324 ns (at most 0.32), _57502_/A 0.3238 ns (at most 0.32)

Port hold now passes in both modes, with its worst path at a key input::

    func   from ports:   436 paths, worst hold 20.1 ps (key_data[52] to u_ingress.stage_key[52]$_DFF_P_/D), 0 under 15 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run 12
     - Whole run 13
   * - ``port_buffers``
     - fail (``scan_en``)
     - pass
   * - hold at FF from the ports, both modes (own, at least 15 ps)
     - +13.2 ps (``scan_in[8]``)
     - +20.1 ps (``key_data[52]``)
   * - slew at SS, both modes
     - 1 pin, 325.0 ps
     - 4 pins of one net, 324.0 ps
   * - the ECO's clock pass
     - 1 group moved, 2 taken back
     - 44 groups moved, 5 taken back
   * - ``clk_core`` skew over every register, SS (own, at most 70 ps)
     - 63.2 ps
     - **83.7 ps**
   * - port skew, ``clk_core``, SS (at most 47.15 ps)
     - 36.8 ps
     - 46.8 ps (``key_ready``)
   * - setup, func, SS / TT / FF
     - +14.7 / +126.0 / +175.5 ps
     - +10.5 / +163.4 / +222.6 ps
   * - setup, shift, SS
     - +3.56 ns
     - +3.21 ns
   * - hold, both modes, SS / TT / FF
     - +19.7 / +13.3 / +10.0 ps
     - +20.8 / +14.4 / +10.0 ps
   * - hold buffers
     - 3,684
     - 2,920
   * - standard cells (945 spares among them)
     - 45,137
     - 43,973
   * - utilization, placed / routed
     - 54.5 / 56.7%
     - 54.1 / 56.1%
   * - SLVT share
     - 6.0%
     - 5.9%
   * - power, power-virus workload, TT
     - 71.28 mW
     - 71.18 mW
   * - clock slew at TT
     - 35.6 ps
     - 35.9 ps
   * - drop at the nominal map, VDD / VSS
     - 1.17 / 1.60%
     - 1.17 / 1.60%

The slew net
------------

``net7515`` runs from a placement repair buffer (``place7516``, ``BUFx5``) at (35, 9) um to four
loads of the verifier near (187, 7) um. It spans 153 um in x, and 109 um of it run on M4 at
y = 1 um, in the 2.16 um strip between the core edge, where the rule banks sit, and the die edge.
Global routing estimated 31.8 fF of wire and a slew of 215 ps, under repair's aim of 256 ps (20%
margin), and extraction found 38.7 fF and 324 ps, with the driver already swapped to SLVT. Whole
run 12's pin (``_56525_/B``, net ``net7753``) has a wire of the same length, from (49, 24) to
(190, 16) um, but on M6 and M7: 36.3 fF estimated against 45.2 fF extracted. On both nets global
routing under-reads the wire's capacitance by a fifth to a quarter, and on ``net7515`` the slew by
half, so a single buffer driving about 150 um passes repair and fails once extracted.

Not run: repeaters on long wires before global routing (``repair_design -max_wire_length``), judged
on the extracted slew and on power and cell count in the next run. On the routed database 663 signal
nets have a pin box over 100 um in half perimeter and 86 over 140 um (an odb query), so such a limit
reaches far more nets than the two that failed, and power is 0.5 mW under its bar.

The skew
--------

The clock trace (``make clock-trace``) puts the latest registers on three gated branches (columns:
branch, unit, kind, sinks, min, mean and max arrival, gate arrival, buffers above and below)::

    u_counters.u_gate_5.u_cell                   u_counters       reg       25    432.7    436.8    439.9    338.7    9-9    2-2
    u_key_pipe.g_stage\[13\].u_gate_stage.u_cell u_key_pipe       reg       32    432.9    434.4    438.8    340.0    9-9    2-2
    u_key_pipe.g_stage\[14\].u_gate_stage.u_cell u_key_pipe       reg       32    432.4    434.6    438.4    339.9    9-9    2-2

The tree stage's branch balance keeps the heads of the pass whose worst branch was smallest, and it
already listed these gates as late on placement estimates::

    [INFO FLW-0979] heads kept where the worst branch was 50.6 ps from the mean
    [INFO FLW-0969] u_counters.u_gate_5.u_cell/CLK: 25 registers, +23.9 ps from the mean
    [INFO FLW-0969] u_key_pipe.g_stage\[13\].u_gate_stage.u_cell/CLK: 32 registers, +22.3 ps from the mean
    [INFO FLW-0969] u_key_pipe.g_stage\[14\].u_gate_stage.u_cell/CLK: 32 registers, +22.3 ps from the mean

On the extracted database they are about twice as late. Their tree nets reach them at about
339 ps, where the other gates with two buffers below them (``u_counters.u_gate_6``, the tree
levels' gates) are reached at 272 to 283 ps. Their registers arrive about 50 ps after the mean of
386.6 ps, and the earliest, on ``g_level[1]``'s node gate, at 356.1 ps. The balance's best pass had
its worst branch 50.6 ps from the mean (42.9 ps in whole run 12). The ECO's clock pass moved 44 groups of late
registers with SLVT swaps and took 5 back, because they cost setup or hold. It began at -25.8 to
+51.7 ps about the mean and ended at::

    [INFO FLW-0989] clk_core: registers from -30.5 to +53.3 ps about the mean

Gated branches that the tree stage leaves late are release 1.1's open target
(``runs/backend_clock_trace.rst``). With this placement they miss the skew bar, which whole runs 10
to 12 met (67.1 and 63.2 ps).

Probes on the tree stage's database after the run (short odb and OpenSTA scripts outside the flow,
placement parasitics) found these causes.

* All three gates hang on ``delaynet_1_clk_core``, with eight more gates: 11 loads on a net 97 um
  across, 44.8 to 58.3 um from its buffer, which reaches them at 342.5 ps. Earlier inner feeds lie
  within the balance's reach of each gate (``clkbuf_leaf_6`` 9.8 um from stage 13, ``delaybuf_4``
  13.8 um from stage 14, ``clkbuf_leaf_7`` 15.4 um from ``u_gate_5``) and reach 328 to 332 ps.
  With the three gates moved onto them in the probe, their offsets fell from +39.4, +37.9 and
  +37.8 ps to +10.4, +2.3 and +1.8 ps.
* The balance moves every head in a pass against one timing snapshot and does not count the load
  that a head adds to its new feed, so heads gather on one net, slow it, and move off in the next
  pass, and the worst branch cycles between 50 and 58 ps. The pass that is kept is scored by its
  single worst head, here ``clkbuf_leaf_16_clk_core_regs`` at +46.6 ps on a net 128 um from its
  driver, which no pass mends.
* After the balance, the SRAM clock step hung four SRAM buffers on ``clknet_leaf_8_clk_core``, the
  net that drives ``delaybuf_1``. Detached in the probe, they took ``delaybuf_1``'s output from
  342.5 to 322.4 ps. The balance never sees that load, and its report of the late gates comes before
  it.

Not run: the balance once more after the SRAM step, at most one head onto a feed net in each pass,
and the kept pass scored on heads that have a better feed in reach. Each can be judged on the tree
stage's placement estimates, where the three gates should come within about 10 ps of the mean.

The same late root registers give the port skew: ``key_ready``'s register at 433.5 ps against the
mean, 0.3 ps inside the limit.

Still open
----------

* slew at SS in both modes, four pins of ``net7515`` at 324.0 ps against 320 ps (sign-off)
* ``clk_core`` skew over every register at SS, 83.7 ps against the release bar of 70 ps (own)

Both are listed in ``signoff/pending``. The drop at the other eight maps is in the README and the
integration notes.
