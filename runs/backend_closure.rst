Closure: grid over the register files and scan chains by clock leaf
===================================================================

The locked limits now charge each SRAM at least its specification figure and no more than its
Liberty view requires: ``power.macro_mw`` keeps only 0.65 mW on each 256x128 SRAM, so a 256x64
SRAM counts 2.85 mW, a 256x128 3.5 mW and a register file 5.70 mW (its two clock pins). Whole
run 6's database was judged again with these limits, its grid and placement were probed for the
causes of the drop that remained, and whole run 7 rebuilt everything from a clean checkout with
the fixes.

Drop on whole run 6
-------------------

``signoff run --only power,ir`` at each bump map (``-D bumps=nominal`` and ``shifted``, each with
its own ``--out``), on whole run 6's ECO database:

.. list-table::
   :header-rows: 1

   * - Map
     - VDD
     - Worst VDD instance
     - VSS
     - Worst VSS instance
   * - nominal
     - 2.04% (14.3 mV)
     - ``u_policers.u_sram`` (221.8, 71.2)
     - 2.17% (15.2 mV)
     - ``u_counters.g_sram[2].u_sram`` (201.1, 18.7)
   * - shifted
     - 2.15% (15.1 mV)
     - ``u_policers.u_sram`` (221.8, 71.2)
     - 2.89% (20.2 mV)
     - ``clkbuf_sram_6`` (216.0, 138.8)

Power is 71.9 mW at TT, 58.7 mW of it in the macros (whole run 6: 105.3 mW with 92 mW in the
SRAMs). Only VSS at the shifted map is over 2.4%. The shifted map puts the nearest VSS bumps at
(200, 50) and (150, 100) um, about 70 um from the north-east corner, where counter SRAMs 0 and 1
sit. Each register file read 7 to 10 mV more than the cells around it (counter 1: 19.5 mV against
10.0 mV nearby), and the SRAM clock buffers between counters 0 and 1, on the top row, 4 to 5 mV
more than their neighbours.

Scratch probes reran the check's own static analysis on the same database (the check's script,
cell powers and sources), first with one group of layers at a tenth of its resistance, then with
the grid taken up and built again by pdngen with the changes to be judged. Figures are VSS at the
shifted map:

.. list-table::
   :header-rows: 1

   * - Probe
     - Worst
     - Counter 1
     - Policer
   * - as built
     - 20.25 mV
     - 19.51 mV
     - 15.36 mV
   * - M4 at a tenth
     - 19.89 mV
     - 17.89 mV
     - 12.36 mV
   * - M5, V4, V5 at a tenth
     - 16.98 mV
     - 15.35 mV
     - 11.76 mV
   * - M6, V6 at a tenth
     - 15.22 mV
     - 13.33 mV
     - 11.07 mV
   * - M7, V7 at a tenth
     - 17.04 mV
     - 16.62 mV
     - 13.63 mV
   * - M8, M9, V7, V8 near zero
     - 8.48 mV
     - 5.59 mV
     - 8.48 mV
   * - grid over the register files
     - 18.82 mV
     - 16.16 mV
     - 9.94 mV
   * - M5 and M6 straps wider (0.216 and 0.544 um)
     - 18.14 mV
     - 16.50 mV
     - 12.09 mV
   * - both of the above
     - 17.46 mV
     - 15.51 mV
     - 9.55 mV
   * - grid over the register files, core M5 at 2.7 um
     - 15.95 mV
     - 15.95 mV
     - 9.86 mV
   * - the same, core M6 0.544 um wide
     - 15.45 mV
     - 15.45 mV
     - 9.53 mV

A register file's M4 rails run its whole 8.36 um width, and the core's M5 straps at a 5.4 um pitch
crossed it once or twice a net, so most of each macro's current ran along 96 nm rails. The grid
over the register files (M5 at 0.96 um and M6 at 1.92 um, via arrays to the rails, over each
macro and its halo) took the policer from 15.4 to 9.9 mV. The worst point was then the SRAM clock
buffer on the top row, which sat up to 2.7 um along its 18 nm rails from the nearest M5 strap;
halving the core's M5 pitch removed that. Both are in ``flow/pdn.tcl``. The same probe read
1.26% and 1.18% on VDD and 1.60% on VSS at the nominal map. With M8 and M9 near zero resistance
the worst point fell to 3.9 mV, so most of what is left is the spread across the M8/M9 mesh
from the bumps, which is at the deck's widest strap (2 um) and the spacing of long straps (1 um).
Wider M6 straps gained 0.5 mV for 1.9 times the M6 that the grid takes from the buses, and were
not used. Moving counter SRAMs 0 and 1 inward would shorten their distance to the shifted map's
VSS bumps, but the probes showed the grid changes enough to meet the limit, so the floorplan was
left as frozen.

Hold buffers
------------

``flow/measure/hold_buffers.tcl`` sorts the hold buffers by the end points that each one feeds,
through plain buffers and inverters (a buffer that feeds several classes is listed as shared).
Whole run 6 has 11,835:

.. list-table::
   :header-rows: 1

   * - Class
     - Whole run 6
     - Whole run 7
   * - scan shift only
     - 3,753
     - 1,020
   * - scan shift shared with the key delay line
     - 1,915
     - 284
   * - input ports
     - 2,013
     - 1,744
   * - gate inputs (logic)
     - 1,114
     - 2,115
   * - key delay line only
     - 943
     - 1,628
   * - crossings (timed in phase in shift mode)
     - 699
     - 794
   * - SRAM inputs
     - 108
     - 177
   * - other, or shared between other classes
     - 1,290
     - 618
   * - all
     - 11,835
     - 8,380

The scan chains dominate for a local reason. Stitched by location before the clock tree, 5,268
scan links joined flops on different clock leaves and carried 6,503 hold buffers (1.23 a link),
while the 2,986 links within one leaf carried 148 (0.05 a link). ``flow/scan_order.tcl`` now runs
after the tree and before hold repair and orders each chain leaf by leaf, nearest flop next,
keeping each chain's flops, the domain order, the lockup latch and whole synchronizers::

    [INFO FLW-0984] scan: 8394 flops in 16 chains, links between clock leaves from 5362 to 1109, 97 buffers removed

Hold repair after the tree then inserted 8,002 buffers (whole run 4's flow: about 11,200) and
378 more at global route. On whole run 7's final database the 1,061 links between leaves carry
1,267 hold buffers (1.19 a link) and the 7,222 links within a leaf 314 (0.04 a link): 1,585 on
scan links in all, against 6,665. The key delay line and the gate inputs now count buffers that
whole run 6 listed as shared with a scan link, so those two classes grew. The hold buffers are 6%
of the instances (8,380 of 131,091 with fillers and taps), where they were 9% (11,835 of
133,829).

Whole run 7
-----------

Whole run 7 is ``make signoff SIGNOFF_ARGS=--record`` and ``make signoff-shifted`` on a clean
clone of commit 9d4cbca (8 threads): the flow from synthesis, the ECO, the own measurements and
the sign-off run. Global route had no overflow (703,911 um of wire, 715,808 in whole run 6),
detailed routing took 75 minutes and ended clean, and the ECO swapped 126 cells to SLVT for setup
(-15.6 to +12.6 ps at the slow corner) and 35 to RVT for hold (+5.2 to +10.0 ps at the fast
corner). The drop passed at both maps, and one item failed::

    FAIL  clocks       15 of 16 items passed, 345 s
            fail port_skew/func/SS/clk_core: 0.062455 ns (at most 0.04715), u_counters.stored_word[15]$_DFF_P_/CLK at 0.4638, mean 0.4013; 1 of 452 port registers over

Ordered by clock leaf, chain 12 now ends on ``u_counters.stored_word[15]``, which drives
``scan_out[12]`` and so counts as a port register in the functional mode. It sits below the
counters' clock gate for that word, on the deepest branch of the tree. The ECO gained a clock
pass (commit 413df57): for each register at a data port more than 40 ps after the mean clock
arrival, measured as the port budgets measure it, the clock gate and the buffers between it and
the register take their SLVT twin, unless setup or hold falls under its target::

    [INFO FLW-0988] u_counters.stored_word[15]$_DFF_P_/CLK, 62.5 ps after the mean: clkbuf_3_0__f_u_counters.clk_stored, clkbuf_0_u_counters.clk_stored, u_counters.u_gate_stored.u_cell to SL, now 41.8 ps

Whole run 8 reran ``make signoff SIGNOFF_ARGS=--record`` and ``make signoff-shifted`` in the same
clone at commit 413df57. Only the ECO stage and what follows it were rebuilt, since nothing
ahead of it changed. It gave SIGNOFF PASS (28 checks passed, the rest not applicable with their
reasons), and ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run 6
     - Whole run 8
   * - setup, func, SS / TT / FF
     - +11.8 / +147.8 / +218.9 ps
     - +12.5 / +167.6 / +241.1 ps
   * - setup, shift, SS
     - +4.52 ns
     - +4.54 ns
   * - hold, func and shift, SS / TT / FF
     - +16.1 / +18.7 / +10.1 ps
     - +27.7 / +17.9 / +10.0 ps
   * - clock slew at TT
     - 42.9 ps
     - 35.2 ps
   * - port skew, ``clk_core``, SS
     - 34.5 ps
     - 41.8 ps (limit 47.15)
   * - ``clk_core`` skew over every register, SS / TT / FF (own measurement)
     - 78.3 / 51.6 / 49.1 ps
     - 114.8 / 74.9 / 58.6 ps
   * - static drop, nominal map, VDD / VSS
     - 2.04% / 2.17% (corrected limits)
     - 1.17% / 1.60%
   * - static drop, shifted map, VDD / VSS
     - 2.15% / 2.89% (corrected limits)
     - 1.25% / 2.27%
   * - power, power-virus workload, TT
     - 71.9 mW (corrected limits)
     - 71.7 mW
   * - cells (own count without fillers and taps)
     - 52,589
     - 48,971
   * - hold buffers
     - 11,835
     - 8,380
   * - SLVT share
     - 5.1%
     - 5.4%
   * - utilization, placed / routed
     - 54.0% / 58.1%
     - 54.1% / 57.2%
   * - signal wire, routed
     - 604,658 um
     - 600,819 um
   * - cell area (sign-off's figure)
     - 7,325 um2
     - 7,039 um2

The worst drop, 15.9 mV on VSS at the shifted map, is at counter SRAM 1 in the north-east corner,
as the probe of the same grid predicted (15.95 mV).

Views, slice maps and release
-----------------------------

``make views`` on whole run 8's database wrote the abstract and the timing models, now from the
flow's own model writer. ``make views-check`` passed: the LEF against the database (545 pins,
1,188 of 1,188 reserved M7 tracks open) and each corner's model against flat timing (1,086 values
at each of slow, typical and fast, worst difference 0.0 ps). ``make views-bad`` saw both checks
fail on their planted defects::

    check_liberty rejects the arc defect: FAIL: res_valid setup against clk_core: model 480.6 ps, flat 436.9 ps (+43.7)
    check_lef rejects the track defect: FAIL: the reserved M7 track at x 114.256 um is covered in the abstract

``make ir-slices`` ran the power and drop checks at the seven further maps of the integration
notes' slice example. Every one passed, the worst at 2.27% (VDD, first column at 35 um). The
integration notes list them all with each bump's current.

With the views committed and named under ``[[rebuilt]]``, ``signoff run --release`` on the same
database in the same clone at commit b8177e6 gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 59 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS numazu_fse: 30 passed; not applicable: lock, frozen, antenna, levels

The clone has no locked limits beside it, so lock was not applicable there. ``signoff run --only
lock`` in the project's checkout passes.

Not run or not closed
---------------------

* The skew over every ``clk_core`` register rose from 78.3 to 114.8 ps at SS. The latest
  registers are on gated branches such as the counters' word store, and the earliest are the
  early registers that the repair step buffers. Sign-off's clock checks (port skew, slew) pass and
  setup and hold are met at every corner, but the cause of the rise has not been traced.
* Only one register needed the clock pass. ``flow/scan_order.tcl`` could instead keep a chain's
  last flop on a leaf near the mean arrival, which would make the pass unnecessary. That changes
  the tree stage and was not run.
* Hold at FF is +10.0 ps inside the block. Flat timing at the top can lose 4 to 6 ps.
* Moving counter SRAMs 0 and 1 away from the north-east corner was not tried, since the grid
  change met the limit with 0.9 mV to spare at the shifted map.
