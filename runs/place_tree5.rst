Placement at five tree levels
=============================

The same flow at TREE_LEVELS 5 (commit f543eae). The fifth tree SRAM does not
fit on the north row beside the rule banks' columns: with the core 140 um tall,
a north macro (42 um) and a rule macro (84 um) leave less than the 20 um that
the floorplan script keeps between them, and the row of five reached past the
rule banks (``FLW-0932 the rule banks (85.7 um wide) do not fit between the
tree row and the counters``). The floorplan now keeps the facing pairs of
levels 1 to 4 on the north edge and puts level 5 on the south edge just west
of bank A, pins east, which is also on the way from level 4 to the rule banks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 43,207 (8,311 flops)
   * - standard-cell area after the scan swap, macros, taps
     - 6,128 um2, 10,487 um2, 167 um2
   * - die, core
     - 231.120 x 144.450 um, 226.800 x 140.130 um
   * - utilization (outline script, after placement)
     - 52.8%, 53.8%
   * - WNS, TNS (setup, SS)
     - -131.9 ps, -4,807 ps
   * - failing endpoints
     - 91

The failing endpoints fall into three groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack
     - Path
   * - 25 tree SRAM address pins
     - -131.9 ps
     - node register start bits, a buffer tree to hundreds of mux selects,
       the 9-level window shifter, the 8-bit add
   * - 30 rule SRAM address pins and index registers
     - -87.6 ps
     - the same window select for the last-level cut
   * - 36 term result registers
     - -111.7 ps
     - rule word component code, a 28-way component multiplexer, a 16-bit
       compare built as a chain of majority gates

Report lines (``3_global_place.rpt``)::

    tns max -4806.85
    wns max -131.89
    Startpoint: g_level[3].u_tree_stage.node_out[7]$_DFF_P_
    Endpoint: g_level[4].u_tree_stage.u_sram.g_macro.u_macro
       48   46.22   64.84   33.60  182.90 ^ place14123/Y (BUFx10_ASAP7_75t_L)
                                -131.89   slack (VIOLATED)

The longer die (231 um against 223 um) stretches the key bus, but every
failing path has the same cause at both depths: a select line or a code field
that fans out to a wide multiplexer in the same stage as the compare or add
behind it. The fix is in the RTL: the coarse part of each window select and
each term's component multiplexer move into the SRAM-to-flop stage before them,
which has slack, so the stages behind them hold only a small multiplexer and
the add or compare. The latency does not change.

signoff's early run on this database (``--early``) passed lock, placement
(taps), constrained, exceptions and sdc in 48 s.
