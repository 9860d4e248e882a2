First routed pass: global route, detailed route and GDS
=======================================================

The placed and clock-tree database of commit 87c710d (five tree levels, select split), in the
project's build folder with 8 threads.

Clock nets around the rule banks
--------------------------------

With global-route parasitics the ``clk_core`` arrivals at the fast corner spread from 233.5 ps to
429.7 ps, against 217.9 ps to 259.8 ps with placement estimates (a scratch session that loaded
``4_cts.odb``, routed it globally with ``flow/route.tcl``'s settings and compared every clock net's
wire delay under both estimates). The nets that grew most were the upper branches of the
verifier's gated clocks and of the command crossing's response clock, for example
``clknet_1_1_0_u_verifier.clk_terms_3`` (21.4 ps of wire with placement estimates, 81.9 ps
routed) and ``clknet_1_1_0_u_verifier.u_gate_word_b_2.gated_clk`` (23.1 ps, 134.0 ps). Their
drivers stand in the channel west of ``u_verifier.u_sram_b_high`` and their loads east of it. The
routes did not cross the bank on M6 but ran north along M5 past its end at y = 86 um and back:
over the whole die clock nets held 3,417 M4 guides and 70 on M6, while signal nets used M6 over
the bank's interior (440 guides). About 790 registers, most of them in
``u_verifier.g_select[1]``, arrived over 330 ps.

Two more scratch routes on the same database, one change each:

.. list-table:: ``clk_core`` register arrivals at the fast corner after global route
   :header-rows: 1

   * - Global route
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - Wire (mm)
   * - stock, clock nets on M4 to M7
     - 233.5
     - 429.7
     - 196.2
     - 706.4
   * - clock nets on M2 to M7
     - 258.7
     - 533.0
     - 274.3
     - 712.3
   * - resistance-aware, clock nets on M4 to M7
     - 204.9
     - 241.3
     - 36.4
     - 696.7

Resistance-aware global routing (``ENABLE_RESISTANCE_AWARE = 1`` in ``flow/route.mk``) took the
bank crossings onto M6, kept zero overflow and shortened the wire, so the tree that was balanced
against placement estimates stays balanced once routed. No change to the tree stage was needed.

Global route
------------

``make grt`` with resistance-aware routing: zero overflow on M2 to M7 (696,699 um of wire after
the first pass). repair_design fixed 173 slew misses with 324 buffers. Setup repair at the slow
corner went from -28.6 ps (the counter and policer SRAM write data) to +0.12 ps. Hold repair
found 497 endpoints (worst -8.8 ps, ``u_cmd_cdc.ack_level``'s scan input) and inserted 517 hold
buffers to reach the 15 ps margin. After the last detailed placement and incremental route the
stage's report gives setup WNS -1.73 ps (TNS -3.29 ps, the write clock of
``u_counters.g_sram[3]``) and hold +14.66 ps; 57% utilization. The stage took 18 min 45 s.
