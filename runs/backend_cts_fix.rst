Clock tree on the current netlist
=================================

The back-end scripts of commit d09e72a stopped in the clock-tree stage on the
netlist of commit 0c903f5 (``RSZ-0060 Max buffer count reached`` after 8,891
hold buffers, hold WNS -112.8 ps at the policer SRAM's write data). Reading
the clock arrivals gave the causes and the fixes that followed, all in
``flow/scan_stitch.tcl``, ``flow/cts.tcl`` and ``flow/repair.tcl``:

- The 14 SRAM clock buffers all hung on one net (``delaynet_9``), up to
  205 um from their macros. With 25 fF on each SRAM clock pin that gave up to
  112 ps of wire delay and 255 ps of slew, so the SRAMs were clocked late and
  their 50 ps input hold became misses. Each SRAM's buffer is now placed at the
  macro and fed from the point of the tree that clocks it 5 ps before its
  earliest launching flop; the script measures the arrival and picks again
  until it lies within -20 to +5 ps. 13 of 14 land in that window;
  ``u_counters.g_sram[2]`` is 12 ps late.
- ``scan_en`` was held by case analysis through the placement repair, so it
  reached 8,442 pins unbuffered, and the repair after global route stalled on
  it. The scan stitch now lifts the case before that repair, and ``scan_en``
  gets a buffer tree at placement.
- Clock slew at the typical corner reached 124 ps on leaves whose flops spread
  over 60 to 100 um. Any clock pin over 55 ps now gets a buffer of its own.
- Gated branches arrived early: a 1x clock gate took 12 to 40 ps to drive its
  branch. The gates are resized to ``ICGx4`` ahead of the tree, and leaves that
  arrive one buffer delay or more ahead of the clock's mean get up to three
  buffers in front (165 buffers).
- Hold repair may add buffers up to 40% of the instances.

.. list-table:: After the clock tree (placement parasitics, one corner per session, func)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold repair in the tree stage
     - stopped at 8,891 buffers, -112.8 ps
     - 335 buffers
   * - setup WNS / TNS, SS
     - (not reached)
     - -0.9 / -0.9 ps, one endpoint
   * - hold WNS, SS / FF
     - (not reached)
     - +20.1 ps / -6.3 ps (two ``u_cmd_cdc.response`` SI pins)
   * - ``clk_core`` skew, SS / TT / FF
     - 117 / 95 / 87 ps (earlier netlist)
     - 57.7 / 47.0 / 41.9 ps
   * - ``clk_core`` mean insertion, SS / TT / FF
     - 385 / 282 / 225 ps (earlier netlist)
     - 397 / 292 / 234 ps
   * - ``clk_reg`` skew, SS / TT / FF
     - 37 / 33 / 32 ps (earlier netlist)
     - 12.7 / 16.0 / 18.2 ps
   * - worst clock-pin slew, typical
     - 124 ps (earlier netlist)
     - 50.5 ps
   * - instances, utilization
     -
     - 54,048, 56.7%

Global route then reached zero overflow (706 mm of wire, 27.1% of the
resources, 4.35% on M7). Setup repair at global route brought WNS from
-179 ps (``u_verifier.rule[1]``, the combine stage) to +0.05 ps, but hold
repair found 2,385 endpoints and stayed at -136 ps (scan inputs such as
``u_verifier.g_select[1].word_q[128]/SI``) after 13 minutes, and was stopped.
The tree is balanced against placement estimates only: with global-route
parasitics the long trunks are far slower (86 ps from ``clkbuf_1_1_0`` to one
leaf of the ``word_b_2`` branch), and in a scratch run of the tree alone the
``clk_core`` skew at FF rose from 67 ps to 165 ps after global route (120 ps
with ``-distance_between_buffers 40``). The next step is to route the clock
nets globally inside the tree stage and balance against those parasitics.
Detailed routing, GDS, shift-mode timing and the scan flush on this netlist
were not run.
