Spare clusters and release 1.2
==============================

Release 1.1 had no spare cells, so a functional fix after the base layers were fixed would have
needed a new placement. Release 1.2 places identical spare clusters over the whole standard-cell
area after global placement (``flow/spares.tcl``) and checks after every later stage that each
spare is still where it was placed, with its cell, its ties and its open output
(``flow/measure/spares.tcl``). The RTL, outline, floorplan, grid and constraints are release 1.1's.

Placement trials
----------------

The stage was first run on release 1.1's global placement (whole run 10's ``3_3_place_gp.odb``)
in a scratch session, which takes about 10 s.

* A cluster of two rows, 4.05 um wide, found no site in the channel between tree level 5 and bank
  A's low SRAM, where 2.3 um are left between the macros' halos and no cluster outside the channel
  reaches its far end::

      [ERROR FLW-1003] spares: no legal cluster site within reach of (88.4, 3.1) um

  The cluster now has four rows, 2.0 um wide, and the soft blockages over the channels no longer
  keep clusters out.
* One box around each pin edge's port registers kept clusters out of the whole south-west corner,
  because ``key_ready``'s register sits 34 um in from the west edge and stretched the west box::

      [INFO FLW-1002] spares: west port registers span 2.3 to 35.7 um in x, 5.8 to 93.6 um in y
      [ERROR FLW-1003] spares: no legal cluster site within reach of (22.7, 3.1) um

  Each port register now keeps clusters 2 um away on its own rows, and no more.
* The grid pitch sets how many clusters the gaps need. With the first mix (2.13 um2 a cluster):

  .. list-table::
     :header-rows: 1

     * - Pitch
       - On the grid
       - Gap fillers
       - After the redundant ones are taken out
     * - 15 um
       - 57
       - 17
       - 69
     * - 17 um
       - 43
       - 24
       - 64
     * - 19 um
       - 36
       - 29
       - 62

  At 19 um and 2.13 um2, the spares would take 2.0% of release 1.1's routed standard-cell area
  (6,725 um2), the limit itself. One inverter of each pair went from x2 to x1 and the buffer from
  BUFx12f to BUFx8, for 2.01 um2 a cluster, and the pitch stays at 19 um.

The first development build (``make grt`` on a copy of whole run 10's floorplan) passed the stage
checks at global placement and after the placement repair, but the check at placement, once it
also read the supply pins, stopped the flow at ``3_place.odb``::

    FAIL: supply pin spare_000_1/VDD is not on a POWER net
    FAIL: supply pin spare_000_1/VSS is not on a GROUND net

``global_connect`` leaves cells that may not be touched alone, so the stage now connects the
supplies before it sets ``dont_touch``. The flops, which are never ``dont_touch``, had been
connected. The second build ran to global route with every stage check clean.

.. list-table:: Development build against release 1.1 (whole run 10)
   :header-rows: 1

   * - Figure
     - Whole run 10
     - Development build
   * - spare clusters
     - none
     - 63 (945 cells), worst reach 19.65 um
   * - average and largest legalization move
     - 0.2 um, 19.4 um
     - 0.2 um, 19.4 um
   * - ``clk_core`` skew at SS after the tree, placement parasitics
     - 66.4 ps
     - 63.6 ps
   * - hold buffers from the tree stage's repair
     - 3,048
     - 3,425
   * - setup at global route, worst
     - +25.31 ps
     - +25.11 ps
   * - hold at global route, worst
     - +10.04 ps
     - +10.01 ps
   * - global route overflow, wire length
     - 0, 695,769 um
     - 0, 700,825 um

On the development build's tree-stage database, signoff's ``structure``, ``equiv``, ``gatesim``
and ``crossings`` passed with the spares in the netlist, and ``--early`` on the stage trial's
placement passed ``constrained`` with the spare flops' pins unclocked. The planted defects
``cluster`` and ``tie`` (``make own-bad``) made the spare check fail with::

    FAIL: spare spare_000_0 (SDFHx1_ASAP7_75t_L) is gone
    FAIL: input spare_000_1/A is open, not tied

Whole run 11
------------

Whole run 11 cloned e2c1b7b and ran ``make signoff SIGNOFF_ARGS=--record`` on 8 threads: 109 minutes
through the flow, the ECO and the own measurements. Every stage check found each of the 945 spares
where it was placed. The run stopped in the planted-defect step of the own measurements, before
sign-off, because the clock-pin defect took the first scan flop in the database, a spare whose clock
pin is on a ``dont_touch`` tie net::

    [ERROR ODB-0372] Attempt to disconnect iterm spare_000_0/CLK of dont_touch net spare_000_tie

The defect now skips spares (737c492). The clone was brought to a79ec0f, which changes no flow
input, and ``make signoff SIGNOFF_ARGS=--record`` ran again in it: make rebuilt nothing of the
flow and ran the planted defects, the own measurements, the views and their checks, and sign-off.
``make signoff-shifted``, ``make ir-slices`` and ``make image`` ran on the same database.

Sign-off failed on two checks. ``rebuilt`` compared the new views with release 1.1's committed
ones, which are now replaced by whole run 11's. ``electrical`` found one pin over the slew limit at
SS in both modes::

    fail slew/func/SS: 1 pins over; worst _56525_/B 0.325 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst _56525_/B 0.325 ns (at most 0.32)

Its net starts at a placement repair buffer (``place7754``, BUFx6f, already SLVT) at (48.4, 24.3) um
and runs 141 um across the rule banks to the NOR2 at (189.8, 15.4) um, with 45 fF of wire. The
slew comes from the wire's resistance, so the ECO's slew pass had no driver left to swap::

    [WARNING FLW-0995] 1 pins over the slew limit with no driver left to swap

The own port-hold measurement also missed its target by 1.8 ps::

    func   from ports:   436 paths, worst hold 13.2 ps (scan_in[8] to u_key_pipe.g_stage[1].g_key.key_q[55]$_DFF_P_/SI), 1 under 15 ps

Both are listed in ``signoff/pending``. The other 27 checks passed, and lock, frozen, antenna,
levels and record were not applicable.

A repeater was tried on whole run 11's swapped database in a scratch session: a BUFx8 at the
wire's midpoint, placed by detailed placement with every other cell locked (it landed at
(116.6, 20.0) um in the channel between bank A's SRAMs), both nets' wires destroyed, and
``global_route -start_incremental`` and ``-end_incremental`` around the change. The detailed
router went over the whole die (452 violations after its first pass, 14 minutes) and then stopped
on a pin that the change had not touched::

    [ERROR DRT-1231] Pin g_level\[2\].u_tree_stage.node_out\[58\]$_SDFF_PP0_/SE does not have access point

That stage was not committed. A second attempt was meant to reroute the net of each pin that stops
the router and run it again, but the error that the script catches carries only the message's
number, not the pin, so it stopped the same way after 36 minutes. A third attempt destroys that
pin's net (``net9134``) with the two split nets before routing. It passed the point where the
others stopped, but the router still reported 469, 408 and 404 violations after its first three
passes (40 minutes), each pass over the whole die, and it had not finished when this record was
written. Where those violations come from, with only three nets changed, was not traced.

.. list-table:: Whole run 11 against release 1.1 (whole run 10)
   :header-rows: 1

   * - Figure
     - Whole run 10
     - Whole run 11
   * - setup at SS / TT / FF, func
     - +16.7 / +162.9 / +235.2 ps
     - +14.7 / +126.0 / +175.5 ps
   * - setup at SS, shift
     - +4.66 ns
     - +4.66 ns
   * - hold at SS / TT / FF, both modes
     - +12.6 / +9.5 / +8.1 ps
     - +19.7 / +13.3 / +10.0 ps
   * - hold at FF on the port paths (``make port-hold``)
     - +16.6 ps from, +43.0 ps to the ports
     - +13.2 ps from, +44.9 ps to the ports (func); +15.7 and +48.9 ps (shift)
   * - ``clk_core`` skew over every register at SS (own)
     - 67.1 ps
     - 63.2 ps (42.4 at TT, 37.1 at FF)
   * - port skew at SS, ``clk_core``
     - 30.5 ps
     - 36.8 ps
   * - clock slew at TT
     - 36.5 ps
     - 35.6 ps
   * - slew at SS
     - met
     - 1 pin over, 325 ps against 320 ps
   * - hold buffers (own)
     - 3,198
     - 3,684
   * - routed standard cells
     - 43,639
     - 45,137, 945 of them spares
   * - utilization placed / routed (own)
     - 54.1% / 56.1%
     - 54.5% / 56.7%
   * - SLVT share (own)
     - 6.3%
     - 6.0% (2,711 cells)
   * - power at TT, power-virus workload
     - 71.34 mW (clock network 4.16 mW)
     - 71.28 mW (clock network 4.06 mW)
   * - drop, nominal map, VDD / VSS
     - 1.17% / 1.60%
     - 1.17% / 1.60%
   * - drop, shifted map, VDD / VSS
     - 1.26% / 2.27%
     - 1.26% / 2.27%
   * - drop, worst slice map
     - 2.27%
     - 2.27%
   * - DRC, LVS
     - clean
     - clean
   * - the ECO's clock pass
     - 23 groups moved, up to +49.1 ps
     - 1 group moved (+35.9 ps), 2 taken back

Worst paths
-----------

These are sign-off's own lines from whole run 11's timing reports, copied by ``make worst-paths``
(``flow/worst_paths.py``). The script stopped with ``FAIL: a path without a slack line`` on a copy
of whole run 10's reports with one slack line cut.

Setup at SS in func, the worst path. A key register of pipeline stage 12 launches into a term result of the verifier (stage 11's compare). The launch clock arrives at 448 ps against the registers' mean of 403 ps, because stage 12's gated branch is one of the late branches that the tree stage leaves (release 1.1's open target on the ECO's clock pass). The tree stage limits it. Next: a feed for that gate about 40 ps earlier in the tree stage's branch balance, which this path would take almost whole.

``func/SS/setup.rpt: slack 14.7 ps``::

    Startpoint: u_key_pipe.g_stage[12].g_key.key_q[282]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_verifier.result_1_3[0][5]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.7176    0.0568    0.0295    0.0295 ^ clk_core (in)
         2   16.1187    0.0221    0.0241    0.0536 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2    9.5704    0.0213    0.0546    0.1083 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   19.2412    0.0324    0.0361    0.1444 ^ clkbuf_1_0_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         2    6.7313    0.0174    0.0487    0.1931 ^ clkbuf_leaf_11_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   20.2630    0.0330    0.0354    0.2285 ^ delaybuf_12_clk_core/Y (BUFx12_ASAP7_75t_L)
         4   20.1186    0.0329    0.0431    0.2716 ^ delaybuf_10_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    2.0260    0.0121    0.0349    0.3065 ^ clkbuf_head_139385/Y (BUFx12_ASAP7_75t_L)
         1    1.3017    0.0125    0.0267    0.3332 ^ u_key_pipe.g_stage[12].u_gate_stage.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         4   10.9311    0.0215    0.0293    0.3624 ^ clkbuf_0_u_key_pipe.g_stage[12].stage_clk/Y (BUFx12_ASAP7_75t_L)
         3   26.1469    0.0381    0.0399    0.4024 ^ clkbuf_2_1_0_u_key_pipe.g_stage[12].stage_clk/Y (BUFx12_ASAP7_75t_L)
         4   12.5550    0.0234    0.0440    0.4464 ^ clkbuf_skew_259419/Y (BUFx12_ASAP7_75t_L)
                        0.0238    0.0018    0.4482 ^ u_key_pipe.g_stage[12].g_key.key_q[282]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.8511    0.0365    0.0701    0.5183 ^ u_key_pipe.g_stage[12].g_key.key_q[282]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         4   31.9527    0.0753    0.0390    0.5573 ^ place7800/Y (BUFx6f_ASAP7_75t_L)
        22   33.9981    0.0973    0.0582    0.6156 ^ place7797/Y (BUFx5_ASAP7_75t_L)
         2    1.5798    0.0230    0.1349    0.7505 v _55308_/Y (XNOR2x2_ASAP7_75t_R)
         1    0.4671    0.0164    0.0358    0.7863 v _55309_/Y (AO21x1_ASAP7_75t_R)
         1    0.4142    0.0200    0.0546    0.8409 v _55312_/Y (OA211x2_ASAP7_75t_R)
         1    0.5349    0.0201    0.0564    0.8972 v _55317_/Y (OA211x2_ASAP7_75t_R)
         1    0.7750    0.0208    0.0575    0.9548 v _55325_/Y (OA211x2_ASAP7_75t_R)
         1    0.7493    0.0206    0.0605    1.0152 v _55326_/Y (OA211x2_ASAP7_75t_R)
         1    0.5404    0.0135    0.0293    1.0445 v _55327_/Y (OA21x2_ASAP7_75t_R)
         1    0.9063    0.0214    0.0460    1.0905 v _55358_/Y (AO32x1_ASAP7_75t_R)
         1    1.0438    0.0185    0.0481    1.1386 ^ _55359_/Y (XNOR2x2_ASAP7_75t_R)
         1    0.7326    0.0339    0.0158    1.1544 v _55360_/Y (NOR2x1_ASAP7_75t_R)
         1    0.6709    0.0199    0.0366    1.1910 v _55406_/Y (OR4x1_ASAP7_75t_SL)
         1    0.7636    0.0172    0.0163    1.2073 ^ _55407_/Y (INVx1_ASAP7_75t_R)
         1    1.1487    0.0210    0.0181    1.2254 ^ _55408_/Y (AO21x1_ASAP7_75t_SL)
         1   12.3775    0.0401    0.0344    1.2598 ^ place5464/Y (BUFx6f_ASAP7_75t_R)
                        0.0497    0.0106    1.2704 ^ u_verifier.result_1_3[0][5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.2704   data arrival time

                                  0.9430    0.9430   clock clk_core (rise edge)
                                  0.0000    0.9430   clock source latency
         1   11.2208    0.0551    0.0256    0.9686 ^ clk_core (in)
         2   15.5337    0.0215    0.0215    0.9901 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2    8.9854    0.0205    0.0483    1.0385 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    2.0536    0.0115    0.0271    1.0655 ^ delaybuf_21_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   22.3499    0.0350    0.0288    1.0943 ^ clkbuf_1_1_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.1119    0.0123    0.0437    1.1380 ^ clkbuf_leaf_10_clk_core/Y (BUFx12_ASAP7_75t_L)
         2    4.5106    0.0137    0.0235    1.1615 ^ delaybuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.1025    0.0118    0.0244    1.1859 ^ u_verifier.u_gate_terms_3.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         2    9.2266    0.0201    0.0250    1.2110 ^ clkbuf_0_u_verifier.clk_terms_3/Y (BUFx12_ASAP7_75t_L)
         7   39.8039    0.0557    0.0364    1.2474 ^ clkbuf_1_0_0_u_verifier.clk_terms_3/Y (BUFx12_ASAP7_75t_L)
         1    1.1911    0.0141    0.0533    1.3007 ^ clkbuf_leaf_1_u_verifier.clk_terms_3/Y (BUFx12_ASAP7_75t_L)
        20   15.2476    0.0253    0.0294    1.3301 ^ clkbuf_skew_499443/Y (BUFx12_ASAP7_75t_L)
                        0.0260    0.0021    1.3322 ^ u_verifier.result_1_3[0][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.3022   clock uncertainty
                                  0.0128    1.3150   clock reconvergence pessimism
                                 -0.0299    1.2851   library setup time
                                            1.2851   data required time
    -------------------------------------------------------------------------------------
                                            1.2851   data required time
                                           -1.2704   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0147   slack (MET)

Setup at SS in func, the second path: the same stage 12 gate and the same verifier stage, one bit over. It is limited and would be mended as the first.

``func/SS/setup.rpt: slack 15.7 ps``::

    Startpoint: u_key_pipe.g_stage[12].g_key.key_q[283]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_verifier.result_1_3[0][11]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.7176    0.0568    0.0295    0.0295 ^ clk_core (in)
         2   16.1187    0.0221    0.0241    0.0536 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2    9.5704    0.0213    0.0546    0.1083 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   19.2412    0.0324    0.0361    0.1444 ^ clkbuf_1_0_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         2    6.7313    0.0174    0.0487    0.1931 ^ clkbuf_leaf_11_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   20.2630    0.0330    0.0354    0.2285 ^ delaybuf_12_clk_core/Y (BUFx12_ASAP7_75t_L)
         4   20.1186    0.0329    0.0431    0.2716 ^ delaybuf_10_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    2.0260    0.0121    0.0349    0.3065 ^ clkbuf_head_139385/Y (BUFx12_ASAP7_75t_L)
         1    1.3017    0.0125    0.0267    0.3332 ^ u_key_pipe.g_stage[12].u_gate_stage.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         4   10.9311    0.0215    0.0293    0.3624 ^ clkbuf_0_u_key_pipe.g_stage[12].stage_clk/Y (BUFx12_ASAP7_75t_L)
         2   11.5205    0.0220    0.0351    0.3976 ^ clkbuf_2_0_0_u_key_pipe.g_stage[12].stage_clk/Y (BUFx12_ASAP7_75t_L)
        12   12.9435    0.0230    0.0396    0.4372 ^ clkbuf_split_39366/Y (BUFx12_ASAP7_75t_L)
                        0.0232    0.0013    0.4385 ^ u_key_pipe.g_stage[12].g_key.key_q[283]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    4.2120    0.0642    0.0852    0.5237 ^ u_key_pipe.g_stage[12].g_key.key_q[283]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         3    9.3415    0.0449    0.0444    0.5681 ^ place7795/Y (BUFx3_ASAP7_75t_L)
         2   32.2122    0.0937    0.0481    0.6163 ^ place7794/Y (BUFx5_ASAP7_75t_L)
         2    1.9296    0.0340    0.0713    0.6876 v _53811_/Y (INVx3_ASAP7_75t_R)
         3   33.3787    0.0384    0.0367    0.7243 v place6584/Y (BUFx10_ASAP7_75t_L)
        16   27.2757    0.0627    0.1137    0.8380 v place6583/Y (BUFx5_ASAP7_75t_L)
         1    1.3489    0.0421    0.0423    0.8802 ^ _57103_/Y (AOI21x1_ASAP7_75t_R)
         1    1.1650    0.0343    0.0706    0.9509 ^ _57110_/Y (AND5x1_ASAP7_75t_R)
         1    0.4250    0.0136    0.0154    0.9663 v _57111_/Y (INVx1_ASAP7_75t_R)
         1    1.1665    0.0290    0.0571    1.0234 v _57112_/Y (OA211x2_ASAP7_75t_R)
         1    1.2242    0.0203    0.0424    1.0658 v _57113_/Y (AO21x1_ASAP7_75t_R)
         1    0.9704    0.0170    0.0475    1.1133 ^ _57114_/Y (XNOR2x2_ASAP7_75t_R)
         1    0.4129    0.0151    0.0119    1.1252 v _57115_/Y (NAND2x1_ASAP7_75t_R)
         1    0.6321    0.0201    0.0552    1.1804 v _57117_/Y (OA211x2_ASAP7_75t_R)
         1    1.5866    0.0216    0.0260    1.2063 v _57118_/Y (AO21x1_ASAP7_75t_SL)
         1   23.0652    0.0307    0.0335    1.2398 v place5493/Y (BUFx10_ASAP7_75t_L)
                        0.0690    0.0206    1.2604 v u_verifier.result_1_3[0][11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.2604   data arrival time

                                  0.9430    0.9430   clock clk_core (rise edge)
                                  0.0000    0.9430   clock source latency
         1   11.2208    0.0551    0.0256    0.9686 ^ clk_core (in)
         2   15.5337    0.0215    0.0215    0.9901 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2    8.9854    0.0205    0.0483    1.0385 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    2.0536    0.0115    0.0271    1.0655 ^ delaybuf_21_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   22.3499    0.0350    0.0288    1.0943 ^ clkbuf_1_1_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.1119    0.0123    0.0437    1.1380 ^ clkbuf_leaf_10_clk_core/Y (BUFx12_ASAP7_75t_L)
         2    4.5106    0.0137    0.0235    1.1615 ^ delaybuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.1025    0.0118    0.0244    1.1859 ^ u_verifier.u_gate_terms_3.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         2    9.2266    0.0201    0.0250    1.2110 ^ clkbuf_0_u_verifier.clk_terms_3/Y (BUFx12_ASAP7_75t_L)
         9   35.5593    0.0496    0.0400    1.2510 ^ clkbuf_1_1_0_u_verifier.clk_terms_3/Y (BUFx12_ASAP7_75t_L)
        20   16.7230    0.0297    0.0615    1.3125 ^ clkbuf_leaf_10_u_verifier.clk_terms_3/Y (BUFx12_ASAP7_75t_L)
                        0.0303    0.0022    1.3147 ^ u_verifier.result_1_3[0][11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2847   clock uncertainty
                                  0.0128    1.2975   clock reconvergence pessimism
                                 -0.0214    1.2761   library setup time
                                            1.2761   data required time
    -------------------------------------------------------------------------------------
                                            1.2761   data required time
                                           -1.2604   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0157   slack (MET)

Setup at SS in func, the third path. Bank B's high rule SRAM launches at 399 ps, its 240 ps access (the kit's typical view with the 10% derate) and a repair buffer that drives eight loads take 284 ps, and the select logic reaches a rule word register. Placement and repair limit it, since the buffered read bit fans out across the select. Next: a placement that pulls the select's registers toward the SRAM pins of bank B.

``func/SS/setup.rpt: slack 15.9 ps``::

    Startpoint: u_verifier.u_sram_b_high.g_macro.u_macro
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_verifier.g_select[1].data_q[1][51]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.7176    0.0568    0.0295    0.0295 ^ clk_core (in)
         2   16.1187    0.0221    0.0241    0.0536 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2    9.5704    0.0213    0.0546    0.1083 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    2.3462    0.0118    0.0306    0.1389 ^ delaybuf_21_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   22.9349    0.0346    0.0323    0.1712 ^ clkbuf_1_1_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    2.2774    0.0123    0.0343    0.2054 ^ delaybuf_7_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    3.4210    0.0126    0.0255    0.2309 ^ delaybuf_8_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   10.3698    0.0207    0.0300    0.2609 ^ delaybuf_9_clk_core/Y (BUFx12_ASAP7_75t_L)
        11   43.0441    0.0594    0.0439    0.3049 ^ delaybuf_6_clk_core/Y (BUFx12_ASAP7_75t_L)
         2    5.9192    0.0176    0.0510    0.3559 ^ clkbuf_head_149386/Y (BUFx12_ASAP7_75t_L)
         1   25.2491    0.0377    0.0401    0.3960 ^ clkbuf_sram_12/Y (BUFx12_ASAP7_75t_L)
                        0.0287    0.0028    0.3988 ^ u_verifier.u_sram_b_high.g_macro.u_macro/clk (fakeram_256x128)
         2   21.5116    0.0163    0.2398    0.6386 ^ u_verifier.u_sram_b_high.g_macro.u_macro/rd_out[70] (fakeram_256x128)
         8   36.3778    0.0783    0.0440    0.6827 ^ place8515/Y (BUFx6f_ASAP7_75t_L)
         4    2.8693    0.0725    0.1419    0.8246 v _35676_/Y (NAND2x1_ASAP7_75t_R)
         3    2.9619    0.0213    0.0437    0.8682 v place8463/Y (BUFx2_ASAP7_75t_L)
         5    5.4350    0.0531    0.0565    0.9247 v _35691_/Y (OR4x1_ASAP7_75t_SL)
         1    0.4684    0.0178    0.0511    0.9759 v _53494_/Y (OA22x2_ASAP7_75t_R)
         1    0.4970    0.0213    0.0555    1.0313 v _53496_/Y (OA211x2_ASAP7_75t_R)
         1    1.9736    0.0272    0.0662    1.0975 v _53497_/Y (OA211x2_ASAP7_75t_R)
         1    3.4469    0.0605    0.0401    1.1376 ^ _53498_/Y (NAND2x1_ASAP7_75t_R)
         1   12.1340    0.0331    0.0358    1.1734 ^ place5744/Y (BUFx6f_ASAP7_75t_L)
         1   26.2951    0.0641    0.0388    1.2122 ^ place5743/Y (BUFx6f_ASAP7_75t_L)
                        0.1035    0.0292    1.2415 ^ u_verifier.g_select[1].data_q[1][51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.2415   data arrival time

                                  0.9430    0.9430   clock clk_core (rise edge)
                                  0.0000    0.9430   clock source latency
         1   11.2208    0.0551    0.0256    0.9686 ^ clk_core (in)
         2   15.5337    0.0215    0.0215    0.9901 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2    8.9854    0.0205    0.0483    1.0385 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    2.0536    0.0115    0.0271    1.0655 ^ delaybuf_21_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   22.3499    0.0350    0.0288    1.0943 ^ clkbuf_1_1_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.1119    0.0123    0.0437    1.1380 ^ clkbuf_leaf_10_clk_core/Y (BUFx12_ASAP7_75t_L)
         2    4.5106    0.0137    0.0235    1.1615 ^ delaybuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.2803    0.0124    0.0254    1.1870 ^ u_verifier.u_gate_word_b_2.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         2   11.0431    0.0215    0.0266    1.2135 ^ clkbuf_0_u_verifier.u_gate_word_b_2.gated_clk/Y (BUFx12_ASAP7_75t_L)
        12   31.6468    0.0465    0.0361    1.2496 ^ clkbuf_1_1_0_u_verifier.u_gate_word_b_2.gated_clk/Y (BUFx12_ASAP7_75t_L)
        20   13.4772    0.0255    0.0503    1.2999 ^ clkbuf_leaf_11_u_verifier.u_gate_word_b_2.gated_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0268    0.0029    1.3028 ^ u_verifier.g_select[1].data_q[1][51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2728   clock uncertainty
                                  0.0198    1.2926   clock reconvergence pessimism
                                 -0.0353    1.2573   library setup time
                                            1.2573   data required time
    -------------------------------------------------------------------------------------
                                            1.2573   data required time
                                           -1.2415   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0159   slack (MET)

Hold at FF in func. The key delay line from stage 2 to stage 3, whose capture branch sits 33 ps after the launch branch; hold repair stops at its target of +10 ps, so the tree stage sets how many delay cells this class takes (1,483). Next: stage 2 and stage 3 on one feed, which would free most of the key delay line's cells.

``func/FF/hold.rpt: slack 10.0 ps``::

    Startpoint: u_key_pipe.g_stage[2].g_key.key_q[35]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_key_pipe.g_stage[3].g_key.key_q[35]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.7697    0.0256    0.0144    0.0144 ^ clk_core (in)
         2   16.0085    0.0091    0.0122    0.0266 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2    9.4602    0.0121    0.0342    0.0608 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   19.1309    0.0158    0.0184    0.0792 ^ clkbuf_1_0_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    5.3652    0.0084    0.0207    0.0999 ^ delaybuf_19_clk_core/Y (BUFx12_ASAP7_75t_L)
         3   14.4826    0.0136    0.0174    0.1174 ^ delaybuf_20_clk_core/Y (BUFx12_ASAP7_75t_L)
         9   29.5161    0.0216    0.0225    0.1399 ^ clkbuf_leaf_1_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.8527    0.0076    0.0272    0.1670 ^ u_key_pipe.g_stage[2].u_gate_stage.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         2    5.0077    0.0078    0.0141    0.1811 ^ clkbuf_0_u_key_pipe.g_stage[2].stage_clk/Y (BUFx12_ASAP7_75t_L)
        11   21.3588    0.0185    0.0168    0.1980 ^ clkbuf_1_1__f_u_key_pipe.g_stage[2].stage_clk/Y (BUFx12_ASAP7_75t_L)
        20   11.5963    0.0117    0.0220    0.2200 ^ clkbuf_leaf_6_u_key_pipe.g_stage[2].stage_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0124    0.0015    0.2215 ^ u_key_pipe.g_stage[2].g_key.key_q[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4669    0.0154    0.0314    0.2529 ^ u_key_pipe.g_stage[2].g_key.key_q[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6079    0.0070    0.0061    0.2590 v _41479_/Y (INVx1_ASAP7_75t_R)
                        0.0070    0.0000    0.2590 v u_key_pipe.g_stage[3].g_key.key_q[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.2590   data arrival time

                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         1   12.2139    0.0264    0.0165    0.0165 ^ clk_core (in)
         2   16.5788    0.0093    0.0137    0.0301 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2   10.0304    0.0125    0.0387    0.0688 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   19.7012    0.0162    0.0207    0.0895 ^ clkbuf_1_0_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    5.6504    0.0086    0.0232    0.1127 ^ delaybuf_19_clk_core/Y (BUFx12_ASAP7_75t_L)
         3   15.3379    0.0141    0.0196    0.1323 ^ delaybuf_20_clk_core/Y (BUFx12_ASAP7_75t_L)
         9   35.4617    0.0251    0.0262    0.1585 ^ clkbuf_leaf_1_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.9371    0.0078    0.0324    0.1908 ^ u_key_pipe.g_stage[3].u_gate_stage.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         2    6.0379    0.0084    0.0160    0.2068 ^ clkbuf_0_u_key_pipe.g_stage[3].stage_clk/Y (BUFx12_ASAP7_75t_L)
        11   24.6431    0.0195    0.0193    0.2261 ^ clkbuf_1_1__f_u_key_pipe.g_stage[3].stage_clk/Y (BUFx12_ASAP7_75t_L)
        20   14.7491    0.0137    0.0260    0.2522 ^ clkbuf_leaf_6_u_key_pipe.g_stage[3].stage_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0146    0.0019    0.2541 ^ u_key_pipe.g_stage[3].g_key.key_q[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2621   clock uncertainty
                                 -0.0186    0.2435   clock reconvergence pessimism
                                  0.0055    0.2490   library hold time
                                            0.2490   data required time
    -------------------------------------------------------------------------------------
                                            0.2490   data required time
                                           -0.2590   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0100   slack (MET)

Hold at FF in shift: the same path, since scan enable does not enter it.

``shift/FF/hold.rpt: slack 10.0 ps``::

    Startpoint: u_key_pipe.g_stage[2].g_key.key_q[35]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_key_pipe.g_stage[3].g_key.key_q[35]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.7697    0.0256    0.0144    0.0144 ^ clk_core (in)
         2   16.0085    0.0091    0.0122    0.0266 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2    9.4602    0.0121    0.0342    0.0608 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   19.1309    0.0158    0.0184    0.0792 ^ clkbuf_1_0_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    5.3652    0.0084    0.0207    0.0999 ^ delaybuf_19_clk_core/Y (BUFx12_ASAP7_75t_L)
         3   14.4826    0.0136    0.0174    0.1174 ^ delaybuf_20_clk_core/Y (BUFx12_ASAP7_75t_L)
         9   29.5161    0.0216    0.0225    0.1399 ^ clkbuf_leaf_1_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.8527    0.0076    0.0272    0.1670 ^ u_key_pipe.g_stage[2].u_gate_stage.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         2    5.0077    0.0078    0.0141    0.1811 ^ clkbuf_0_u_key_pipe.g_stage[2].stage_clk/Y (BUFx12_ASAP7_75t_L)
        11   21.3588    0.0185    0.0168    0.1980 ^ clkbuf_1_1__f_u_key_pipe.g_stage[2].stage_clk/Y (BUFx12_ASAP7_75t_L)
        20   11.5963    0.0117    0.0220    0.2200 ^ clkbuf_leaf_6_u_key_pipe.g_stage[2].stage_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0124    0.0015    0.2215 ^ u_key_pipe.g_stage[2].g_key.key_q[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4669    0.0154    0.0314    0.2529 ^ u_key_pipe.g_stage[2].g_key.key_q[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6079    0.0070    0.0061    0.2590 v _41479_/Y (INVx1_ASAP7_75t_R)
                        0.0070    0.0000    0.2590 v u_key_pipe.g_stage[3].g_key.key_q[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.2590   data arrival time

                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         1   12.2139    0.0264    0.0165    0.0165 ^ clk_core (in)
         2   16.5788    0.0093    0.0137    0.0301 ^ wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2   10.0304    0.0125    0.0387    0.0688 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   19.7012    0.0162    0.0207    0.0895 ^ clkbuf_1_0_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    5.6504    0.0086    0.0232    0.1127 ^ delaybuf_19_clk_core/Y (BUFx12_ASAP7_75t_L)
         3   15.3379    0.0141    0.0196    0.1323 ^ delaybuf_20_clk_core/Y (BUFx12_ASAP7_75t_L)
         9   35.4617    0.0251    0.0262    0.1585 ^ clkbuf_leaf_1_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.9371    0.0078    0.0324    0.1908 ^ u_key_pipe.g_stage[3].u_gate_stage.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         2    6.0379    0.0084    0.0160    0.2068 ^ clkbuf_0_u_key_pipe.g_stage[3].stage_clk/Y (BUFx12_ASAP7_75t_L)
        11   24.6431    0.0195    0.0193    0.2261 ^ clkbuf_1_1__f_u_key_pipe.g_stage[3].stage_clk/Y (BUFx12_ASAP7_75t_L)
        20   14.7491    0.0137    0.0260    0.2522 ^ clkbuf_leaf_6_u_key_pipe.g_stage[3].stage_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0146    0.0019    0.2541 ^ u_key_pipe.g_stage[3].g_key.key_q[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2621   clock uncertainty
                                 -0.0186    0.2435   clock reconvergence pessimism
                                  0.0055    0.2490   library hold time
                                            0.2490   data required time
    -------------------------------------------------------------------------------------
                                            0.2490   data required time
                                           -0.2590   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0100   slack (MET)

Setup at SS in shift. The lockup latch of chain 15 (clk_core, open on the falling edge) launches into the first clk_reg register of the chain, half a 10 ns period later. Nothing limits it at 4.66 ns of slack, and nothing would be tried.

``shift/SS/setup.rpt: slack 4662.7 ps``::

    Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk_core)
    Endpoint: u_regs.addr_q[13]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_reg)
    Path Group: clk_reg
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  5.0000    5.0000   clock clk_core (fall edge)
                                  0.0000    5.0000   clock source latency
         1   11.7203    0.0479    0.0270    5.0270 v clk_core (in)
         2   16.1169    0.0196    0.0275    5.0545 v wire9360/Y (BUFx12f_ASAP7_75t_SL)
         2    9.5686    0.0208    0.0591    5.1136 v clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   19.2394    0.0298    0.0395    5.1530 v clkbuf_1_0_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    5.4194    0.0156    0.0415    5.1945 v delaybuf_19_clk_core/Y (BUFx12_ASAP7_75t_L)
         3   14.6452    0.0235    0.0374    5.2319 v delaybuf_20_clk_core/Y (BUFx12_ASAP7_75t_L)
         9   33.0116    0.0397    0.0480    5.2799 v clkbuf_leaf_1_clk_core/Y (BUFx12_ASAP7_75t_L)
         2   13.7963    0.0242    0.0475    5.3274 v delaybuf_14_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    1.2574    0.0109    0.0405    5.3679 v g_level[1].u_tree_stage.u_gate_node.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         8   17.2697    0.0267    0.0348    5.4027 v clkbuf_0_g_level[1].u_tree_stage.node_clk/Y (BUFx12_ASAP7_75t_L)
         2    4.1078    0.0146    0.0397    5.4424 v clkbuf_3_6_0_g_level[1].u_tree_stage.node_clk/Y (BUFx12_ASAP7_75t_L)
        12    8.3326    0.0176    0.0330    5.4755 v clkbuf_skew_39397/Y (BUFx12_ASAP7_75t_L)
                        0.0177    0.0008    5.4763 v scan_lockup_15/CLK (DLLx2_ASAP7_75t_L)
         1    7.6204    0.0458    0.0756    5.5519 v scan_lockup_15/Q (DLLx2_ASAP7_75t_L)
         1   16.5184    0.0271    0.0447    5.5966 v wire13437/Y (BUFx12f_ASAP7_75t_R)
         1   12.2376    0.0208    0.0515    5.6481 v wire13436/Y (BUFx12f_ASAP7_75t_R)
                        0.0299    0.0075    5.6556 v u_regs.addr_q[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            5.6556   data arrival time

                                 10.0000   10.0000   clock clk_reg (rise edge)
                                  0.0000   10.0000   clock source latency
         1    3.0290    0.0216    0.0065   10.0065 ^ clk_reg (in)
         1    0.9389    0.0104    0.0241   10.0306 ^ clkbuf_reg_root_59457/Y (BUFx12_ASAP7_75t_L)
         1    0.9105    0.0103    0.0209   10.0515 ^ clkbuf_reg_root_49456/Y (BUFx12_ASAP7_75t_L)
         1    0.9130    0.0103    0.0208   10.0723 ^ clkbuf_reg_root_39455/Y (BUFx12_ASAP7_75t_L)
         1    0.9660    0.0103    0.0209   10.0932 ^ clkbuf_reg_root_29454/Y (BUFx12_ASAP7_75t_L)
         1    1.0513    0.0104    0.0210   10.1141 ^ clkbuf_reg_root_19453/Y (BUFx12_ASAP7_75t_L)
         2    6.9960    0.0165    0.0241   10.1383 ^ clkbuf_reg_root_09452/Y (BUFx12_ASAP7_75t_L)
         1    1.1253    0.0105    0.0238   10.1621 ^ delaybuf_0_clk_reg/Y (BUFx12_ASAP7_75t_L)
         1    1.1155    0.0105    0.0211   10.1831 ^ delaybuf_1_clk_reg/Y (BUFx12_ASAP7_75t_L)
         1    1.2036    0.0105    0.0211   10.2043 ^ delaybuf_2_clk_reg/Y (BUFx12_ASAP7_75t_L)
         1    1.3030    0.0106    0.0213   10.2256 ^ delaybuf_3_clk_reg/Y (BUFx12_ASAP7_75t_L)
         1    1.1957    0.0105    0.0212   10.2468 ^ delaybuf_4_clk_reg/Y (BUFx12_ASAP7_75t_L)
         1    1.1593    0.0105    0.0211   10.2679 ^ delaybuf_5_clk_reg/Y (BUFx12_ASAP7_75t_L)
         1    0.9744    0.0103    0.0210   10.2889 ^ clkbuf_regs_1_clk_reg/Y (BUFx12_ASAP7_75t_L)
         8   11.6994    0.0215    0.0265   10.3155 ^ clkbuf_0_clk_reg_regs/Y (BUFx12_ASAP7_75t_L)
         2    2.3986    0.0118    0.0267   10.3422 ^ clkbuf_3_0_0_clk_reg_regs/Y (BUFx12_ASAP7_75t_L)
        10    5.1229    0.0145    0.0238   10.3661 ^ clkbuf_4_0__f_clk_reg_regs/Y (BUFx12_ASAP7_75t_L)
                        0.0146    0.0008   10.3668 ^ u_regs.addr_q[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300   10.3368   clock uncertainty
                                  0.0000   10.3368   clock reconvergence pessimism
                                 -0.0185   10.3183   library setup time
                                           10.3183   data required time
    -------------------------------------------------------------------------------------
                                           10.3183   data required time
                                           -5.6556   data arrival time
    -------------------------------------------------------------------------------------
                                            4.6627   slack (MET)

Not run or not closed
---------------------

* The slew pin and the port hold path above are open. Neither path touches a spare, but the
  clusters changed the legalized placement, and the repair and hold repair that followed differ
  from whole run 10's.
* Release 1.2 was not built in one piece with SIGNOFF PASS, so it is not released. The views
  committed are whole run 11's.
