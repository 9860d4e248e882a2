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

Detailed route, fill and GDS
----------------------------

``make gds`` from the global-route database: detailed routing took 84 min on 8 threads
(23,517 violations after the first pass, 5,097 after the second, 203 after the fourth, none
after the last), 593.5 mm of wire and 619,178 vias, with no antenna violation by the
kit's rules (which are empty for ASAP7). Final report and stream-out took 5 min.

Whole run 1
-----------

``signoff run signoff/numazu_fse.toml --record`` on that database (the configuration of
commit 5a8f303), both modes, 15 min on 8 cores: SIGNOFF FAIL, 21 checks passed, 7 failed.

.. list-table:: Failed checks of whole run 1
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Figure and cause
   * - slack
     - setup at SS -31.1 ps in func mode (35 endpoints, ``u_ingress.ctrl_shift`` to
       ``u_policers.touched_current``); hold in shift mode -77.3 / -60.6 / -59.4 ps at
       SS / TT / FF (260 to 268 endpoints, all between ``clk_reg`` and ``clk_core``, such as
       ``u_regs.window[45]`` to ``u_cmd_cdc.cmd_data[45]``). Shift mode clocks both domains in
       phase from the tester, and the flow's SDC, which has no hold check across the
       asynchronous clocks, never repaired those paths. All other slacks met: hold in func
       mode +25.0 / +16.0 / +3.3 ps, setup at TT and FF +129 / +200 ps.
   * - electrical
     - 83 / 22 / 7 pins over the Liberty slew limit of 320 ps at SS / TT / FF (worst
       ``place6558/A``, 385 ps at SS).
   * - constrained
     - ``scan_in`` and ``scan_out`` had no port budget in func mode.
   * - crossings
     - the shift-mode entry for the two resets matched nothing, since signoff does not search
       the shift mode.
   * - gatesim
     - the directed run failed from random start 1 on both netlists: the vectors relied on an
       unwritten rule being zero (now written first; see the bench notes).
   * - ir
     - 10.6% (VDD) and 6.7% (VSS) against 2.4%, worst at ``u_counters.g_sram[3]``; the bump
       map then in the repository was written from an older, narrower floorplan and lacked the
       bumps at x = 225 um. With the renewed map (``--only power,ir``): VDD 6.29% (44.0 mV at
       ``u_policers.u_sram``), VSS 5.57% (39.0 mV at ``u_counters.g_sram[3]``). Standard cells
       near the east edge drop up to 35 mV. The power is 105.2 mW, of which 92.1 mW is in the
       SRAMs (Liberty's internal power plus the specification's per-macro figures); each
       register file draws about 8.3 mW.
   * - drc
     - 11 markers of V7.M7.EN.1 in the 69 windows that the deck ran: the grid's M7 straps stop
       flush with the M8 straps along the core's south and north edges, leaving 4 nm of M7
       beyond the last V7 cut, against 11 nm.

Passed: lock, design, bench, coverage (99.4% of lines, 99.0% of branches), mutants (100% over
all modules, 95% of control mutants), size (36,792 cells after synthesis), equiv, rtl,
structure, placement, macros, grid, routing (no violation, no open or short), lvs, corners,
parasitics, clocks (clock-pin slew 45.9 ps at TT; port registers within 29.6 ps of the mean at
SS), sdc, exceptions, power, goals (1,060.4 lookups per us, latency 9 cycles over twice the tree
levels). Die 228.096 x 142.560 um (32,517 um2), utilization 57.1% after routing.

Timing ECO (open)
-----------------

``make eco`` (``flow/eco.tcl``) on the routed database, with ``6_final.spef`` read for the slow and
fast corners. Its session's own figures (8 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Slew violators
   * - before the ECO
     - -31.1
     - +3.3
     - 83
   * - after repair_design and setup repair
     - +5.1
     - -0.2
     - 13
   * - after hold repair with the crossings' hold checks
     - +5.1
     - +5.0
     - 13

The first figures equal whole run 1's. The routing that follows did not complete twice. With the
3,225 nets on changed or moved cells taken up, detailed routing stopped ten minutes into its
first pass on DRT-1231 (``u_key_pipe.g_stage[11].g_key.key_q[153]/SE`` has no access point). With
the nets of the 9,063 cells within a micron of the 2,316 changed ones taken up as well (11,038
nets), it ran 45 minutes and stopped in its third pass on DRT-1231 at
``u_key_pipe.g_stage[3].g_key.key_q[108]/D`` (1,653 violations left). The sign-off configuration's
``variant`` stays ``base`` until the ECO completes, so whole runs 2 and 3 read the routed database
without it.

Whole run 3
-----------

After run 1: the bench's vectors write every rule that they read, the scan ports have budgets in
func mode (``flow/sdc/func_scan.sdc`` and two ``[[timing.port]]`` entries), the shift-mode crossing
entry is gone, and the bump map is renewed. Run 2 on the same database found the missing scan
port entries in the sdc check and was stopped; run 3 is the recorded one
(``runs/signoff.csv``), with ``signoff/pending`` in place.

``signoff run signoff/numazu_fse.toml -D variant=base --record`` on 12 cores, 10.5 min:
SIGNOFF OPEN, 24 checks passed, 4 open (every failing item under a row of ``signoff/pending``):

* slack: setup/func/SS -31.1 ps (35 endpoints); hold/shift -77.3 / -60.6 / -59.4 ps at
  SS / TT / FF. Hold in func mode +21.0 / +16.0 / +3.3 ps; setup at TT and FF +129 / +200 ps;
  shift setup +4.56 ns at SS; output setup at SS +132 ps (``scan_out[1]``).
* electrical: slew over 320 ps on 83 / 22 / 7 pins at SS / TT / FF, in both modes.
* ir: VDD 6.29% (44.0 mV at ``u_policers.u_sram``), VSS 5.57% (39.0 mV at
  ``u_counters.g_sram[3]``) at the nominal bump map. ``make signoff-shifted``
  (``--only power,ir`` at the map shifted by half a pitch): VDD 7.51% (52.6 mV at
  ``u_counters.g_sram[3]``), VSS 8.40% (58.8 mV at ``u_counters.g_sram[1]``).
  ``runs/ir_map.png`` and ``runs/ir_map_shifted.png`` draw both.
* drc: the 11 V7.M7.EN.1 markers of run 1.

Passed: gatesim (all twelve runs on both netlists from three random starts and all ones),
coverage (99.4% of lines, 99.0% of branches), mutants (30 of 30; 19 of 20 control, the survivor in
``u_egress.key_valid_7`` listed in the bench notes), crossings, clocks (slew 45.9 ps at TT; port
registers within 29.6 ps of the mean at SS, limit 47.2 ps), sdc, constrained, exceptions, routing,
lvs, placement, grid, macros, equiv, rtl, structure, size, power (105.2 mW), goals (1,060.4
lookups per us; latency 9 cycles over twice the tree levels). Die 228.096 x 142.560 um
(32,517 um2), utilization 53.8% placed and 57.1% routed.

Own measurements on the same database (``make signoff-own``): SLVT 4.9%; ``clk_core`` skew
64.7 / 47.2 / 41.1 ps and mean insertion 379 / 279 / 224 ps at SS / TT / FF, ``clk_reg`` skew
13.1 / 10.3 / 9.0 ps, the same in both modes; the SRAM clock pins within 85 ps ahead of the
registers' mean at SS; the flush of all 16 chains passed; each measurement failed on its planted
defect.
