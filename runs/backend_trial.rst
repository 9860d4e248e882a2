Back-end trial: scan, clock tree and global route
=================================================

A first pass of the new back-end stages ran on the placed database of commit
f543eae (five tree levels, before the select split), in a scratch build with
8 threads. It stopped after global route. Detailed routing, fill and GDS did
not run, so no DRC count and no extracted timing exist from it.

Scan
----

``flow/scan_stitch.tcl`` stitched the 8,311 scan flops into 16 chains of 519
and 520 flops by location, the core-domain flops first. Chain 15 is the only
one that passes from ``clk_core`` to ``clk_reg``, through one lockup latch
(``scan_lockup_15``). Each synchronizer's two stages stay adjacent in their
chain, so no chain ends on a first stage. ``tests/scan/flush.sh`` shifted a
pattern through all 16 chains of the scan netlist (``3_4_scan.v``) in 83 s
under Icarus and passed. On a copy of that netlist with the SI of
``u_key_pipe.g_stage[10].g_key.key_q[69]`` tied low it failed (exit 1): chain 5
never returned its input, and the chains held 7,791 of 8,311 flops.

Clock tree
----------

.. list-table:: Slack after the tree (placement parasitics, one corner per session)
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - slow
     - -9.5 / -17.2
     - +3.4 / 0
   * - typical
     - +222 / 0
     - -14.8 / -76.4
   * - fast
     - +323 / 0
     - -31.7 / -380

.. list-table:: Clock insertion and skew, func mode (``flow/measure/clock_tree.tcl``)
   :header-rows: 1

   * - Clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``clk_core`` mean insertion
     - 385
     - 282
     - 225
   * - ``clk_core`` skew
     - 117
     - 95
     - 87
   * - ``clk_reg`` mean insertion
     - 269
     - 199
     - 160
   * - ``clk_reg`` skew
     - 37
     - 33
     - 32

59,127 cells after the tree, 6.5% SLVT; utilization 53.9% at placement and
57.4% after the tree.

Global route
------------

With the stock layer adjustment of 0.25 the overflow swung between 700 and
3,700 east of the tree levels for 20 extra iterations, and the run was
stopped. With 0.10 on M4 and M6 and 0.15 on M5 and M7 (``flow/route.tcl``)
global route reached zero overflow on M2 to M7 with 785 mm of wire in
20 minutes. The repair that follows it then stalled for over 20 minutes on
``scan_en`` and was stopped, so no ``5_1_grt.odb`` was written.

Problems found
--------------

- ``scan_en`` is held by case analysis until after the tree, so nothing
  buffers it: it reaches 8,360 pins unbuffered.
- Clock slew at the typical corner reaches 124 ps on two leaf nets
  (``clknet_1_0__leaf_u_cmd_cdc.command_clk``, ``clknet_4_3_0_clk_reg_regs``)
  against 60 ps.
- The SRAM clock pins, hung on the register tree after the tree is built, are
  clocked about 58 ps after the flops that launch into them (the counter and
  policer SRAMs sit on a feed about 110 um away). With the SRAMs' 50 ps input
  hold this gives the fast-corner hold misses. On the database of commit
  0c903f5 the same scripts stopped in hold repair at the buffer limit
  (``RSZ-0060 Max buffer count reached`` after 8,891 buffers, hold WNS
  -112.8 ps at ``u_policers.u_sram.g_macro.u_macro/wdata_in[2]``).
- ``clk_core`` skew of 87 to 117 ps comes from gated flops, which arrive
  earlier than ungated ones.
