Clock tree trace of release 1.0
===============================

``make clock-trace`` (``flow/measure/clock_trace.tcl``) was run on whole run 8's database (release
1.0, ECO variant, extracted parasitics, ``func`` constraints) and on whole run 6's. It walks
``clk_core`` from the port and groups every register by its branch: the nearest clock gate above
it, or the ungated root. For each branch it gives the sinks, their arrival at SS (midway between
early and late at the active edge, as ``flow/measure/clock_tree.tcl`` takes it), the buffers
above the gate and the buffers between gate and register. It then follows every hold-buffer
chain to the register or port that launches into it and the register that captures behind it.

Branches
--------

Arrivals at SS in ps (min / mean / max), with the buffer levels above the gate. Both runs have
8,010 ``clk_core`` registers in 48 gated branches and the ungated root.

.. list-table::
   :header-rows: 1

   * - Branch (gate)
     - Registers
     - Run 6
     - Levels above
     - Run 8
     - Levels above
   * - ``u_key_pipe.g_stage[1]``
     - 368
     - 400.1 / 402.7 / 411.8
     - 5
     - 392.9 / 397.3 / 405.8
     - 5
   * - ``u_key_pipe.g_stage[7]``
     - 368
     - 419.2 / 423.1 / 430.3
     - 6
     - 374.9 / 381.4 / 397.4
     - 6
   * - ``u_key_pipe.g_stage[11]``
     - 368
     - 408.9 / 416.7 / 433.4
     - 6
     - 386.0 / 394.5 / 407.5
     - 5
   * - ``u_ingress.u_gate_key``
     - 368
     - 404.3 / 407.0 / 410.7
     - 5
     - 381.8 / 388.5 / 406.2
     - 5
   * - ``u_verifier.u_gate_word_a_2``
     - 408
     - 386.4 / 401.4 / 425.0
     - 3
     - 363.5 / 384.3 / 399.6
     - 4
   * - ``u_cmd_cdc.u_gate_command``
     - 270
     - 396.7 / 407.3 / 428.6
     - 5
     - 382.8 / 390.3 / 402.9
     - 6
   * - ungated root, ``u_policers``
     - 204
     - 397.0 / 404.1 / 415.6
     - 12 (to the register)
     - 383.1 / 394.5 / 406.2
     - 13 (to the register)
   * - ``u_policers.u_gate_8``
     - 159
     - 430.4 / 432.8 / 435.5
     - 8
     - 430.5 / 434.4 / 438.2
     - 9
   * - ``u_counters.u_gate_6``
     - 89
     - 423.0 / 425.9 / 428.5
     - 8
     - 464.5 / 467.0 / 468.8
     - 10
   * - ``u_counters.u_gate_stored``
     - 73
     - 422.0 / 423.9 / 425.4
     - 8
     - 442.2 / 446.9 / 449.0
     - 10
   * - ``g_level[4].u_tree_stage.u_gate_node``
     - 75
     - 430.4 / 433.1 / 435.3
     - 8
     - 450.0 / 452.3 / 453.9
     - 10
   * - ``u_egress.u_gate_5``
     - 51
     - 402.7 / 403.9 / 405.1
     - 8
     - 439.4 / 440.4 / 441.2
     - 10
   * - ``u_key_pipe.g_stage[14]``
     - 32
     - 426.8 / 428.5 / 430.1
     - 8
     - 476.2 / 477.3 / 478.3
     - 11
   * - all registers
     - 8,010
     - 385.0 / 415.3 / 463.3 (78.3 ps)
     -
     - 363.5 / 401.1 / 478.3 (114.8 ps)
     -

The large gates (the key pipeline, the key input registers, the verifier's rule words and the
command crossing, 368 to 408 registers each) hang 4 to 6 buffers below the port and have 3 to 5
below them. The small gates (16 to 160 registers) hang 8 to 11 buffers deep with 2 below. In
whole run 8 each large key-pipeline branch had two repair buffers (``clkbuf_skew``) on every
leaf, 192 in all, which brought its leaves up to about 395 ps, while a few leaves with one
register stayed at about 320 ps on an inner net of the branch.

Hold buffers by where they sit
------------------------------

Chains of hold buffers at FF in whole run 8, by class, with the mean arrival of the launching and
capturing registers against the ``clk_core`` mean (243.2 ps at FF).

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Launch
     - Capture
     - Main branches
   * - crossings
     - 794
     - -80.0 ps (``clk_reg``)
     - -1.3 ps
     - ``clk_reg`` registers into ``u_cmd_cdc.u_gate_command``, timed in shift mode
   * - input ports
     - 1,515
     - the mean
     - -6.5 ps
     - key ports into ``u_ingress.u_gate_key``
   * - key delay line
     - 1,628
     - -7.8 ps
     - -1.5 ps
     - stage 4 to 5 (349 buffers, +11.7 ps), 10 to 11, 2 to 3, 8 to 9
   * - gate inputs
     - 731
     - -5.5 ps
     - +7.4 ps
     - stage 4 to 5 (329), verifier terms to result (99)
   * - scan shift
     - 926
     - 0.0 ps
     - +1.3 ps
     - 295 of 701 chains within one branch
   * - all classes (``make signoff-own``)
     - 8,380
     -
     -
     -

Finding
-------

The skew rose because the tree builder balanced the gated branches differently on run 8's
placement. Its root tree takes each clock gate as a sink with an estimate of the gate's subtree.
On run 8's placement it put the small gates two or three levels deeper than on run 6's (10 and
11 against 8), which made them 20 to 50 ps late, and the large branches about 20 ps earlier.
Repair's early-leaf step then added 192 buffers on the large branches' leaves and still left the
leaves it cannot reach, and it has no step for a late branch. The other candidates do not move a
clock pin. The leaf-ordered scan runs after the tree and changes only scan inputs. The register
files' grid and the core's 2.7 um M5 pitch change no clock pin either, and the tree is built and
repaired on fixed M5 wire parasitics, so they act only through the placement that they shift.

Three of the hold-buffer classes follow from the tree:

* Crossings: in shift mode the tester drives ``clk_reg`` and ``clk_core`` in phase, and
  ``clk_reg``'s tree (385 registers) is about 130 ps shallower at SS, so every command crossing
  needs about 80 ps of delay at FF.
* Input ports: an input's minimum delay of 0 counts from the mean arrival, and with 5% on each
  side of about 245 ps of insertion at FF, 8 ps of uncertainty and the repair margin, every key
  input needs about 50 ps. BUFx2 is the only buffer that repair may use there, since the
  platform's don't-use list bars the library's HB delay cells with its other weak cells.
* Key delay line and gate inputs: consecutive key stages have separate gates, so their
  non-common clock path runs from the feed above both gates, and the later stage captures up to
  12 ps after the earlier one launches.

The fixes are in the next sections of this record.

Fix at the tree stage
---------------------

The fixes went into ``flow/repair.tcl``, which runs right after the tree is built, and
``flow/clock.mk``:

* Branch heads: each clock gate, and each buffer of the ungated tree that drives registers, is
  hung on the inner tree net (one that drives only buffers and gates) whose arrival brings its
  registers' mean to the clock's mean at SS. The step makes eight passes, keeps the assignment
  whose worst branch lies nearest the mean, puts buffers at the head of a branch that is still
  early, and removes the tree buffers left without a load. The early-leaf step that follows now
  finds fewer leaves to delay.
* ``clk_reg``: its root takes buffers until its registers' mean equals ``clk_core``'s (six
  BUFx12).
* Hold repair may use ``HB1xp67`` to ``HB4xp67``. The margin is 10 ps (15 before), since sign-off
  came out about 5 ps under repair's estimate, and the data ports are repaired to 10 ps more
  by moving their minimum delays in the repair session only.
* The port budgets are read once the tree is balanced, and each scan chain ends on its leaf
  nearest the mean.

Each idea was judged at the tree stage from release 1.0's placement, with estimated
parasitics, before any routing.

.. list-table::
   :header-rows: 1

   * - Tree stage run
     - Skew over every register, SS
     - Hold cells
     - What it tried
   * - A
     - 120.8 ps
     - 6,680
     - gates moved to any tree net, the key input registers and key pipeline 24 ps ahead of the
       rest, BUFx2 only
   * - C
     - 95.0 ps
     - about 2,600
     - as A with the ungated registers' mean as the target, and the HB cells
   * - E
     - 66.4 ps
     - 3,048
     - inner nets only, the ungated buffers as heads too, no lead, buffers at early heads (kept)
   * - F
     - 72.2 ps
     - 2,482
     - as E, judged by the spread of the branch means, with one move onto a net a pass
   * - G
     - 58.0 ps
     - 2,909
     - as E, with feeds up to 120 um away ranked by how near they land to the wanted arrival

Run A showed that hanging gates on nets that also drive registers moves those registers, and
that moving all gates each pass does not settle. The lead of run A and C was weighed and dropped.
With a minimum input delay of 0 every key input needs about 50 ps of delay at FF, while the port
window allows at most about 25 ps of lead there (47 ps at SS). A lead also costs the skew target
the same amount for the 46% of the registers that are not in the key path, whereas the second
delay cell that each input needs without it costs 369 cells. Run E's key inputs take two HB cells
each. In every run a few ungated leaf buffers far from an early inner net stay 15 to 55 ps late,
and these now set the skew.

Whole run 9
-----------

A clean clone of commit 60aa426 ran ``make signoff SIGNOFF_ARGS=--record`` from the sources in
2 hours 24 minutes on 8 threads (detailed routing 1 hour 20 minutes, 26,766 violations after its
first pass and none after the last). Global routing had no overflow, with setup at +25.3 ps.
The sign-off run ended::

    FAIL  electrical   11 of 13 items passed, 114 s
            fail slew/func/SS: 1 pins over; worst _44639_/A1 0.3248 ns (at most 0.32)
    FAIL  rebuilt      1 of 4 items passed, 0 s
    SIGNOFF FAIL numazu_fse (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, record

``rebuilt`` fails because the committed abstract and models are release 1.0's, as expected for a
run that changes the layout. The slew miss is one data pin, 4.8 ps over the limit at SS, that the
ECO had no step for. Every other check passed, among them clocks (port skew 35.9 ps at SS, clock
slew 36.5 ps at TT), slack, drc, lvs, power and ir.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (whole run 8)
     - Whole run 9
   * - hold buffers (``make signoff-own``)
     - 8,380
     - 3,198
   * - routed standard cells
     - 48,971
     - 43,639
   * - utilization, placed / routed
     - 54.1% / 57.2%
     - 54.1% / 56.1%
   * - ``clk_core`` skew over every register, SS / TT / FF
     - 114.8 / 74.9 / 58.6 ps
     - 79.2 / 60.4 / 56.5 ps
   * - ``clk_reg`` mean insertion, SS
     - 271.4 ps
     - 397.3 ps (``clk_core`` 402.0 ps)
   * - power, power-virus workload, TT
     - 71.7 mW
     - 71.3 mW
   * - clock network power (sign-off's ``clock_power_mw``)
     - 4.23 mW
     - 4.13 mW
   * - setup, func, SS / TT / FF
     - +12.5 / +167.6 / +241.1 ps
     - +19.2 / +162.9 / +235.2 ps
   * - hold, func and shift, SS / TT / FF
     - +27.7 / +17.9 / +10.0 ps
     - +27.8 / +17.2 / +8.2 ps
   * - hold at FF from and to the ports, func / shift (``make port-hold``)
     - 13.2 and 39.6 / 10.2 and 47.2 ps
     - 20.8 and 43.0 / 18.9 and 47.9 ps
   * - ports that the ECO's clock pass moved
     - 1
     - 0
   * - static drop, nominal map, VDD / VSS
     - 1.17% / 1.60%
     - 1.17% / 1.60%
   * - SLVT share
     - 5.4%
     - 6.3%

The hold buffers by class (``make signoff-own``): key delay line 1,100 (1,628 in release 1.0),
input ports 833 (1,744), scan shift 457 (1,304), gate inputs 144 (2,115), crossings 9 and 251
shared with gate inputs (794), SRAM inputs 110. The key inputs take two HB cells each where they
took about five BUFx2.

The skew missed its 70 ps. At the tree stage it was 66.4 ps with estimated wires, and routing
moved branches by up to 20 ps, as it did in release 1.0 (87.9 ps at the tree, 114.8 ps routed).

Whole run 9b: the ECO's clock balance and slew pass
---------------------------------------------------

Commit 63ea8d4 moved the clock balance into the timing ECO as well, where the parasitics are
extracted, and added a slew pass there (``flow/eco.tcl``). Whole run 9b is a clone of that commit
with whole run 9's routed database copied in, so ``make signoff SIGNOFF_ARGS=--record`` rebuilt
the ECO and everything after it. The tree in that database is run E's. The run is therefore not a
clean build of one commit. It shows the ECO's effect on the same layout::

    [INFO FLW-0986] clk_core round 1: registers from -30.1 to +49.1 ps about the mean
    [INFO FLW-0986] clk_core round 2: registers from -28.2 to +38.9 ps about the mean
    [INFO FLW-0980] slew round 1, 1 drivers to SL: setup WNS 16.7 ps, hold WNS 8.1 ps, slew violators 0
    SIGNOFF FAIL numazu_fse (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

The balance swapped 35 clock cells in 23 groups (three groups taken back for hold), setup took
127 cells to SLVT and hold 215 cells to RVT, and one driver took SLVT for slew. ``electrical``
now passes, and ``rebuilt`` fails only because the committed views are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run 9
     - Whole run 9b
   * - ``clk_core`` skew over every register, SS / TT / FF
     - 79.2 / 60.4 / 56.5 ps
     - 67.1 / 60.5 / 56.7 ps
   * - setup, func, SS / TT / FF
     - +19.2 / +162.9 / +235.2 ps
     - +16.7 / +162.9 / +235.2 ps
   * - hold, func, SS / TT / FF
     - +27.8 / +17.2 / +8.2 ps
     - +12.6 / +9.5 / +8.1 ps
   * - hold at FF from and to the ports, func / shift
     - 20.8 and 43.0 / 18.9 and 47.9 ps
     - 16.6 and 43.0 / 18.9 and 47.9 ps
   * - port skew, ``clk_core``, SS
     - 35.9 ps
     - 30.5 ps
   * - slew
     - 1 pin over at SS
     - met at every corner
   * - power, TT (clock network)
     - 71.31 mW (4.13 mW)
     - 71.34 mW (4.16 mW)
   * - SLVT share
     - 6.3% (2,728)
     - 6.3% (2,764)

Hold buffers (3,198), cells (43,639), utilization (56.1%) and the drop (1.17% / 1.60%) are run
9's, since the ECO changes no cell count or placement.

Run G's wider reach was committed with the ECO (63ea8d4) and taken out again in the next commit.
It gave less skew and fewer hold cells at the tree, but it has not been through routing and
sign-off, while whole runs 9 and 9b have. Every flow file ahead of the ECO now equals commit 60aa426's, so a clean build at the same thread
count should repeat whole run 9 up to the ECO and whole run 9b after it. Whole run 10 below is that
build.

Whole run 10: release 1.1
-------------------------

A clean clone of commit f5e324f ran ``make signoff SIGNOFF_ARGS=--record`` in 2 hours 19 minutes on
8 threads (detailed routing 1 hour 17 minutes), then ``make signoff-shifted`` and ``make
ir-slices``. The tree stage's balance passes repeated whole run 9's, and the ECO whole run 9b's::

    [INFO FLW-0976] balance pass 0: mean 400.1 ps, worst branch 70.2 ps from it, 42 heads moved
    [INFO FLW-0976] balance pass 5: mean 408.6 ps, worst branch 52.9 ps from it, 17 heads moved
    [INFO FLW-0980] slew round 1, 1 drivers to SL: setup WNS 16.7 ps, hold WNS 8.1 ps, slew violators 0
    SIGNOFF FAIL numazu_fse (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

Its sign-off figures, its own measurements (``clock_tree``, ``port_hold``, ``hold_buffers``,
``utilization``, ``vt_share``) and its ECO's swaps equal whole run 9b's, file for file. The views
it built were committed (c7503df), and ``signoff run --release`` at that commit, in the same clone
on the same database, gave SIGNOFF PASS. The shifted map gave 1.26% (VDD) and 2.27% (VSS), and the
seven further maps passed, the worst at 2.27% (VDD, first column at 35 um). The bump currents moved
by at most 0.4 mA from release 1.0's.

The clock trace's split of a hold-buffer chain shared by several capture registers followed the
registers' pointer order, so its reads of whole runs 9b and 10, whose databases are alike,
differed in ten rows of its branch-pair table (the class totals agreed). It now orders them by name
(af7a751), and two reads of whole run 10's database agree.

Run G through routing
---------------------

Run G (branch heads may take feeds up to twice the reach, commit 63ea8d4's tree stage) was routed
from release 1.0's placement, which equals whole run 10's, and the current ECO (commit 5d10527's,
``ECO_SKEW_TARGET_PS`` 35) was run on it. Detailed routing took 1 hour 34 minutes and ended with no
violation. The ECO's own session read::

    [INFO FLW-0980] before the ECO: setup WNS -54.6 ps, hold WNS 4.3 ps, slew violators 5
    [INFO FLW-0986] clk_core round 1: registers from -25.8 to +44.7 ps about the mean
    [INFO FLW-0988] u_verifier.lookup_3$_SDFF_PP0_/CLK, +36.2 ps from the mean: 3 cells to SL
    [INFO FLW-0988] scan_lockup_15/CLK, +44.9 ps from the mean: 3 cells to SL
    [INFO FLW-0989] clk_core: registers from -25.4 to +33.3 ps about the mean
    [INFO FLW-0980] slew round 2, 0 drivers to SL: setup WNS 10.8 ps, hold WNS 10.0 ps, slew violators 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run 10
     - Run G
   * - ``clk_core`` skew over every register, SS / TT / FF, routed, before the ECO
     - 79.2 / 60.4 / 56.5 ps
     - 70.4 / 43.9 / 37.8 ps
   * - the same after the ECO
     - 67.1 / 60.5 / 56.7 ps
     - 58.7 / 43.9 / 37.8 ps
   * - groups that the ECO's clock pass moved (latest before it), clock cells swapped
     - 23 (+49.1 ps), 35
     - 2 (+44.9 ps), 6
   * - hold buffers, at the tree / after global route
     - 3,048 / 3,198
     - 2,909 / 3,321
   * - cells after global route
     - 43,639
     - 43,755
   * - setup at SS before / after the ECO (the ECO's session)
     - -27.5 / +16.7 ps
     - -54.6 / +10.8 ps
   * - slew violators after the ECO (the ECO's session)
     - 0
     - 1

Run G's wider reach took 8.8 ps off the routed skew at SS, but the repair after global route added
412 hold buffers where whole run 10's added 150, setup before the ECO was 27 ps worse, and one slew
pin stayed over the limit. Its tree left only two sinks beyond 35 ps of the mean, the lockup latch
of scan chain 15 (+44.9 ps) and one verifier register (+36.2 ps), where whole run 10's left 23
groups, but the ECO's clock pass still found work. Run G was measured by the project's
``clock_tree`` and ``hold_buffers`` scripts and the ECO's own session only. Sign-off, power, the
drop and ``port_hold`` were not run on it.

The clock trace was also run on whole run 10's tree-stage database (``4_cts``, estimated parasitics)
and on its routed database before the ECO. Across the 55 register branches, routing moved each
branch's offset from the mean by 3.9 ps (standard deviation) and by at most 10.7 ps. The late end
was already there at the tree stage: the counters' word-store gate sat 44.2 ps above the mean
there (47.7 ps routed), the key pipeline's stage-13 gate 37.1 ps (41.3 ps routed), the root's
``u_cmd_cdc`` registers 34.9 ps and the policers' word-store gate 31.6 ps. Run G, which widened the balance's reach
for every head, left only two sinks beyond 35 ps, which suggests that these branches had no earlier
feed within the reach. That has not been checked branch by branch. A third attempt would widen the
reach only for branches that stay late.

Run H: a wider reach for late branches only
-------------------------------------------

Run H kept run E's rule for every head and let only a head whose branch sat more than 15 ps late
take a feed up to twice the reach, ranked by how near it lands to the wanted arrival, as run G
did for all heads. It started from whole run 10's placement and was judged at the tree stage with
estimated parasitics::

    [INFO FLW-0979] heads kept where the worst branch was 43.6 ps from the mean
    clk_core registers 8010, SS min 399.6 mean 421.8 max 470.3 ps, skew 70.7 ps

.. list-table::
   :header-rows: 1

   * - Tree stage run
     - Skew over every register, SS
     - Hold cells
     - Register branches whose mean is more than 30 ps late
   * - E (whole run 10)
     - 66.4 ps
     - 3,048
     - 11, the latest the counters' word store at +44.2 ps
   * - H
     - 70.7 ps
     - 2,931
     - 4, the latest the key pipeline's stages 13 and 14 at +33.0 ps; one register under the third
       tree level's node gate sits at +48.5 ps

Run H left fewer branches late than run E, but one register at +48.5 ps and a wider skew, so it
missed at the tree stage. It was stopped in global routing, before detailed routing, and its
change to ``flow/repair.tcl`` was not committed.

Not run or not closed
---------------------

* The target that the ECO's clock pass finds no register to fix is not met. The pass finds no port
  register, but it now balances every register by design and moved 23 groups of inner registers,
  up to 49.1 ps from the mean, with 35 clock cells. The skew target rests on it: without it the
  tree gives 79.2 ps at SS (whole run 9). Run G's routed tree, the second attempt, left the pass
  two sinks (chain 15's lockup latch at +44.9 ps and a verifier register at +36.2 ps), at the
  cost of 123 more hold buffers, 27 ps of setup before the ECO and one slew pin that the ECO
  could not mend. Run H, the third attempt, gave the wider reach to late branches only. It left 4
  branches more than 30 ps late at the tree stage where run E left 11, but one register at
  +48.5 ps and 70.7 ps of skew, so it was not routed. The target stays open after three attempts
  with release 1.1's figure. Why the key pipeline's last stages and the counters' gates stay late
  has not been traced branch by branch.
* Run G went through routing and the ECO but not through sign-off (see above).
* Hold at FF inside the block is +8.1 ps (release 1.0: +10.0 ps). The port paths keep at least
  +16.6 ps, so flat timing at the top keeps its margin there.
* The key inputs' lead inside the port window was weighed and dropped (runs A and C above).

Release 1.1 against its targets
-------------------------------

Each figure was measured on the final database of whole run 8 (release 1.0) and whole run 10 (release
1.1) by the project's own scripts (``make signoff-own``, ``make port-hold``, ``make clock-trace``) or
by sign-off.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Release 1.1
   * - hold buffers, at most 4,200
     - 8,380
     - 3,198 (key delay line 1,100, input ports 833, scan 457, gate inputs 144, SRAM inputs 110, crossings 9 and 251 more shared with gate inputs, 294 in other or shared classes)
   * - ``clk_core`` skew over every register at SS, at most 70 ps
     - 114.8 ps
     - 67.1 ps (60.5 at TT, 56.7 at FF)
   * - power, power-virus workload at TT, below 71.7 mW
     - 71.7 mW
     - 71.3 mW
   * - clock network power (sign-off's figure)
     - 4.23 mW
     - 4.16 mW
   * - routed standard cells, below 48,971
     - 48,971
     - 43,639
   * - routed utilization, below 57.2%
     - 57.2%
     - 56.1%
   * - the ECO's clock pass finds no register to fix
     - 1 port register
     - not met: no port register, but 23 groups of inner registers up to 49.1 ps from the mean (35 clock cells swapped)
   * - hold at FF from and to the ports, at least +15 ps
     - +10.2 ps
     - +16.6 ps from ports, +43.0 ps to ports (func); +18.9 and +47.9 ps (shift)
   * - setup at SS, func, at least +10 ps
     - +12.5 ps
     - +16.7 ps
   * - hold met at SS and FF, both modes
     - +27.7 / +10.0 ps
     - +12.6 / +8.1 ps
   * - port skew, slew, DRC
     - met
     - met
   * - drop within 2.4% at both maps and every slice map
     - at most 2.27%
     - at most 2.27%
   * - bump currents and grid in the integration notes
     - 
     - bump currents renewed; the grid did not change

The ECO's clock pass was widened in release 1.1 to balance every register on the extracted
database, not only the port registers, and the skew target rests on it. With release 1.0's ECO,
which moves only port registers, the same flow gives 79.2 ps at SS (whole run 9). The three attempts
on the clock-pass target (runs E, G and H) are described above.
