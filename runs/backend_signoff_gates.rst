Sign-off gates on the drop maps, shift mode and the release bars
================================================================

Three checks that the README presented as signed-off targets could not fail. ``make signoff`` judged
the drop at the nominal bump map only, ``make ir-slices`` piped every slice run through
``grep ... || true``, and its seven maps were typed from the integration notes' example at the
planned width of 230 um. The shift-mode constraints held the ``scan_en`` port at 1, which is also
the test enable of every clock gate. The README's release bars (setup at SS in func at least
+10 ps, ``clk_core`` skew at most 70 ps, hold buffers at most 4,200, routed utilization at most
57.2%, power at most 71.7 mW, and fewer standard cells than release 1.0's 48,971) were printed and
not checked. Commit 59a0b2a changed the three, and whole run 12 ran the corrected checks on the
database that main builds.

Whole run 12
------------

A clean clone of e5bbfc4 ran ``make eco`` on 8 threads (06:16 to 08:41). Its timing ECO ended as
whole run 11's did::

    [INFO FLW-0980] after the ECO: setup WNS 14.7 ps, hold WNS 10.0 ps, slew violators 3
    [INFO FLW-0980] slew round 2, 0 drivers to SL: setup WNS 14.7 ps, hold WNS 10.0 ps, slew violators 1

The clone was then pulled to 59a0b2a. Between the two commits the only inputs of a flow stage that
changed are ``flow/repair.tcl`` and ``flow/sdc/func_scan.sdc``, in comments alone, so their dates
were set back and no stage was rebuilt. ``make signoff SIGNOFF_ARGS=--record`` ran from 08:41 to
10:09, with ``make ir-bad`` on 4 threads beside it, and a sign-off timing run with the old shift
constraint (``--only timing`` on a scratch copy of the configuration) after that.

Drop at every map
-----------------

``flow/bumps.tcl`` now derives slice N's map from the die width: its first column is the array's
first at or beyond N widths, VSS where the column is odd. The maps came out as::

    [INFO FLW-0950] VSS bump at 46.904, 25.000 um: 136 VDD and 144 VSS source points
    [INFO FLW-0950] VSS bump at 18.808, 25.000 um: 144 VDD and 168 VSS source points
    [INFO FLW-0950] VDD bump at 40.712, 25.000 um: 128 VDD and 128 VSS source points
    [INFO FLW-0950] VDD bump at 12.616, 25.000 um: 168 VDD and 144 VSS source points
    [INFO FLW-0950] VSS bump at 34.520, 25.000 um: 136 VDD and 136 VSS source points
    [INFO FLW-0950] VSS bump at 6.424, 25.000 um: 136 VDD and 168 VSS source points
    [INFO FLW-0950] VDD bump at 28.328, 25.000 um: 144 VDD and 136 VSS source points

The nominal and shifted maps' sources did not change. ``make signoff`` now runs ``make ir-maps``
after the whole run, and each map's verdict counts:

.. list-table::
   :header-rows: 1

   * - Map
     - VDD
     - VSS
     - Verdict
   * - nominal (whole run)
     - 1.17%
     - 1.60%
     - pass
   * - shifted
     - 1.26%
     - 2.27%
     - pass
   * - slice 1, VSS at 46.904 um
     - 1.27%
     - 2.06%
     - pass
   * - slice 2, VSS at 18.808 um
     - 1.61%
     - 1.10%
     - pass
   * - slice 3, VDD at 40.712 um
     - 2.14%
     - 1.54%
     - pass
   * - slice 4, VDD at 12.616 um
     - 1.16%
     - 1.74%
     - pass
   * - slice 5, VSS at 34.520 um
     - 1.63%
     - 2.37%
     - pass
   * - slice 6, VSS at 6.424 um
     - 1.85%
     - 1.13%
     - pass
   * - slice 7, VDD at 28.328 um
     - 1.11%
     - 1.52%
     - pass

The worst drop on record was 2.27% (shifted map, VSS). Slice 5's map gives 2.37%, at counter SRAM 3
in the south-east corner, 0.03 points inside the limit::

    drop/VSS pass 2.3654 % (at most 2.4), 16.6 mV at u_counters.g_sram[3].u_sram.g_macro.u_macro

``make ir-bad`` ran the same gate with a scratch limits copy at 1.0%, at three maps, and each
failed::

    the drop gate rejects a limit of 1.0% at the nominal map: FAIL: drop at the nominal map, SIGNOFF FAIL numazu_fse (not signed off): 1 passed; failed: ir; ...
    the drop gate rejects a limit of 1.0% at the shifted map: FAIL: drop at the shifted map, SIGNOFF FAIL ...
    the drop gate rejects a limit of 1.0% at the slice1 map: FAIL: drop at the slice1 map, SIGNOFF FAIL ...

Shift mode behind the clock gates
---------------------------------

With the case on the ``scan_en`` port, OpenSTA passes only the falling edge through an ``ICGx1`` or
``ICGx4``, so the registers behind the gates had no capturing clock edge. On the placed database,
with the old constraint::

    registers: 8534 clock pins, 7950 without a clock edge
    FAIL: shift_port_case.sdc: 7950 register clock pins have no clock, among them {g_level[1].u_tree_stage.carried$_DFF_P_/CLK} ...

``check_setup -no_clock`` names none of them, because the falling edge still arrives. The case now
sits on the scan registers' SE pins, the gates' test enables stay free, and ``scan_en`` takes the
scan budget. With it no register lacks a clock edge at placement (CI's ``check-place``) or on the
final database (the clock measurement in both modes), and ``check-place-bad`` and own-bad's gated
kind see both checks fail on the old constraint.

Sign-off itself was not blind to the gated registers. Its timer reads the gate's Liberty without
the condition on the falling arc, so the sign-off run with the old constraint timed them too. The
figures, old constraint and new, on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Old constraint
     - New constraint
   * - timed endpoints
     - 36,520
     - 36,568 (the 48 gates' test enables)
   * - shift setup at SS
     - +4.66 ns (lockup latch to ``u_regs.addr_q[13]``)
     - +3.56 ns (``scan_en`` to ``u_policers.u_gate_8``'s test enable)
   * - shift hold at SS / TT / FF
     - +19.7 / +13.3 / +10.0 ps
     - +19.7 / +13.3 / +10.0 ps
   * - own port hold from the ports, shift, FF
     - +15.7 ps (whole run 11)
     - +13.2 ps (``scan_in[8]`` to a key register's scan input, which the old constraint left untimed)
   * - ``port_buffers``
     - not judged (the port held)
     - fail: ``scan_en``

The new constraint thus found two things. The own port-hold measurement in shift mode now sees the
same +13.2 ps path as the functional mode, already listed as a miss. And sign-off judges the port::

    port_buffers fail 1 ports meet logic with no buffer or pad between: scan_en

The port net drives three ``BUFx16f`` of the ``scan_en`` tree and six scan enables in the register
domain directly (``u_regs.command[28]``, ``[24]``, ``[11]``, ``u_regs.armed``,
``u_cmd_cdc.u_sync_reg_reset.stage[0][1]`` and ``u_cmd_cdc.reg_rst``). The flow's port buffering
skips an input under case analysis, and the functional constraints hold ``scan_en`` at 0 at that
stage.

Two ECO attempts to mend it did not finish. Each moved the six pins onto the nearest buffer's
output (``load_slew9358``, 1.6 um from their centre), removed the fillers, destroyed the two nets'
wires and ran an incremental global route and the detailed router. The first ran on the timing
ECO's database. The router's first pass went over the whole die and found violations away from
the two nets::

    [INFO FLW-0962] 6 pins move to net9357 (load_slew9358), 1.6 um from their centre
    [INFO DRT-0199]   Number of violations = 424.
    Viol/Layer          M1     M2     M3
    Metal Spacing      146    253      2

It was stopped in the second pass, at 416. The second ran on the routed database ahead of the timing
ECO's threshold swaps, in case the swapped cells' pins caused them, and its first pass found the
same running counts (188 by half the die, 267 by 60%), so the swaps are not the cause. It was
stopped there, because at about 20 minutes a pass it could not finish with the rebuild and sign-off
runs inside the session. A third run gave the router the unchanged routed database (fillers removed,
an empty incremental global route), and its first pass found the same faults, so neither edit causes
them::

    [INFO DRT-0199]   Number of violations = 399.
    Viol/Layer          M1     M2
    Metal Spacing      146    253

The report of that run (``-drc_report_iter_step 1``) puts every one of the 399 on a net that
carries one of the clock tree's non-default rules (127 nets, ``CTS_NDR_0`` to ``CTS_NDR_49``), most
of them against the VDD and VSS rails on M1 and M2 near a pin::

    violation type: Metal Spacing
        srcs: net:u_key_pipe.g_stage\[3\].stage_clk net:VSS
        bbox = (31.5540, 73.4490) - (31.5900, 73.4670) on Layer M1

This suggests that the router, run again, holds wires that it routed under those rules to the
rules' wider spacing where it had let them pass, so an ECO that routes again could take the rules
off those nets first. That was not run, and the script is not in the flow. The item is listed in ``signoff/pending``.

Release bars
------------

The own measurements now fail when a bar is missed, and ``flow/release_bars.py`` holds the whole
run's setup and power. Each failed on a planted input (own-bad's kinds set the bar below the
figure, and ``bars-bad`` copies the report with setup 5 ps and power 0.1 mW past the bars)::

    vt_share rejects the cells defect: FAIL: 45137 standard cells, over 1000
    clock_tree rejects the skew defect: FAIL: clk_core skew over every register is 63.5 ps at SS in func mode, over 10.0 ps
    hold_buffers rejects the buffers defect: FAIL: 3684 hold buffers, over 100
    utilization rejects the routed defect: FAIL: utilization 56.7% is over 40.0%
    FAIL: setup at SS in func is +5.0 ps, under +10.0 ps
    FAIL: power is 71.80 mW, over 71.70 mW

On whole run 12 every bar holds: 45,137 cells, skew 63.2 ps, 3,684 hold buffers, 56.7% routed,
setup +14.7 ps and 71.28 mW::

    setup at SS in func +14.7 ps, bar +10.0 ps
    power on the power-virus workload 71.28 mW, bar 71.70 mW
    release_bars: pass

The target that the ECO's clock pass finds no register to fix is recorded and not checked, since it
is missed.

Result
------

Sign-off gave ``SIGNOFF FAIL numazu_fse (not signed off): 28 passed; failed: electrical``, with the
two slew items and ``port_buffers`` failing. ``make signoff`` also failed on port hold (+13.2 ps in
both modes against +15 ps). Everything else passed: the drop at all nine maps, the release bars,
the views and their checks, the clock measurement in both modes and every planted defect.
