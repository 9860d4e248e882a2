Numazu-FSE Integration Notes
============================

Numazu-FSE is one hardened slice of the flow-specification engine, and the
chip carries eight of them, one for each 6x100GbE port group. Each slice takes
keys from its parser on the west edge, sends results toward queueing on the
east edge, and has its register port, scan, clocks and resets on the south
edge. The port-by-port behaviour is specified in the Numazu-FSE Interface, and
the design in the Numazu-FSE Specification.

Slices and bumps
----------------

Each slice is a rectangle 1.6 times as wide as it is tall, 228.096 x
142.560 um, fixed at RTL freeze. The chip's bump array has a 50 um pitch
with VDD and VSS alternating, and it feeds M9. The outline is not a multiple
of the array's repeat, so each slice sees the bumps at its own offset. The
slice's M8 and M9 mesh is uniform and does not depend on where the bumps fall.

Static drop is signed off at the nominal bump map, with a bump 25 um from the
slice's lower-left corner in x and y, at the map shifted by half a pitch (25 um)
in x and y, and at the map of each other slice in a row of eight abutted
slices whose slice 0 sees the nominal map. Each bump's 16 um pad feeds the M9
straps of its net beneath it over the pad's whole length. A bump on the
slice's edge feeds the straps under the part of its pad that lies over the
slice.

Slice N's first bump column lies (25 - 228.096 N) mod 50 um from its west
edge, and that column's bump at 25 um above the south edge is VSS where the
column is an odd one of the array. The flow's bump script derives each map
from the frozen outline (``make bumps``), and ``make signoff`` fails when the
drop at any map is over the limit. Drop at the power-virus power on the routed
database of whole run 16, against 2.4%:

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 14 14 12 12

   * - Slice
     - West edge (um)
     - First bump column (um)
     - Its bump at 25 um
     - Map
     - VDD
     - VSS
   * - 0
     - 0
     - 25.000
     - VDD
     - nominal
     - 1.17%
     - 1.60%
   * - 1
     - 228.096
     - 46.904
     - VSS
     - slice1
     - 1.27%
     - 2.06%
   * - 2
     - 456.192
     - 18.808
     - VSS
     - slice2
     - 1.61%
     - 1.10%
   * - 3
     - 684.288
     - 40.712
     - VDD
     - slice3
     - 2.14%
     - 1.54%
   * - 4
     - 912.384
     - 12.616
     - VDD
     - slice4
     - 1.16%
     - 1.74%
   * - 5
     - 1,140.480
     - 34.520
     - VSS
     - slice5
     - 1.63%
     - 2.36%
   * - 6
     - 1,368.576
     - 6.424
     - VSS
     - slice6
     - 1.85%
     - 1.13%
   * - 7
     - 1,596.672
     - 28.328
     - VDD
     - slice7
     - 1.11%
     - 1.51%
   * - any
     - 
     - 0
     - VDD at 0 um
     - shifted (rows at 0, 50 and 100 um)
     - 1.26%
     - 2.27%

The slice's drop limit is the specification's, 3% of 0.7 V per rail at 1.25
times the power-virus power. The worst map above (VSS at slice 5's, 2.36%)
reaches 2.96% at 1.25 times, so the chip's own drop above M9 (package, bumps
and any redistribution layer) has 0.04% of the supply left within the same 3%
at that slice.
The drop in these checks starts at ideal sources on the M9 straps under each
bump's pad.

Each bump's current at 1.25 times the power-virus power (89.1 mW, from
71.25 mW at TT in whole run 14), from the ir check's segment currents
(``make bump-currents``):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Map
     - VDD bumps (mA)
     - VSS bumps (mA)
   * - nominal
     - 8.3 at (25, 25), 15.8 at (25, 125), 14.8 at (75, 75), 18.3 at
       (125, 25), 8.1 at (125, 125), 23.4 at (175, 75), 20.2 at (225, 25),
       18.3 at (225, 125)
     - 14.9 at (25, 75), 14.3 at (75, 25), 15.6 at (75, 125), 17.4 at
       (125, 75), 23.6 at (175, 25), 15.1 at (175, 125), 26.4 at (225, 75)
   * - shifted
     - 1.6 at (0, 0), 11.7 at (0, 100), 15.3 at (50, 50), 7.7 at (100, 0),
       15.4 at (100, 100), 20.9 at (150, 50), 21.8 at (200, 0), 32.8 at
       (200, 100)
     - 5.2 at (0, 50), 5.5 at (50, 0), 24.0 at (50, 100), 18.9 at (100, 50),
       11.7 at (150, 0), 21.5 at (150, 100), 40.3 at (200, 50)

Each rail carries 127 mA in all at 1.25 times the power. A bump on the
slice's edge feeds only the straps beneath the part of its pad that lies over
the slice, so its figure is that part's share.

Ports
-----

Budgets count from the mean clock arrival at the slice's port registers, and
the minimum delay is 0 everywhere. The slice's clock insertion delay is in its
Liberty model, and the top's clock should arrive balanced to it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 13 13

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - key ingress
     - ``key_valid``, ``key_data``, ``key_handle``, ``key_ready``
     - ``clk_core``
     - 380 ps
     - 425 ps
   * - result
     - ``res_valid``, ``res_data``
     - ``clk_core``
     -
     - 425 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``clk_reg``
     - 2.0 ns
     - 2.0 ns
   * - scan, shift mode
     - ``scan_in``, ``scan_out``
     - shift clocks
     - 4.0 ns
     - 4.0 ns

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with
a 10 fF load. ``scan_en`` is static, low in functional mode and high through a
shift. ``rst_core_n`` and ``rst_reg_n`` are asynchronous. Every port is
registered inside the slice with no logic in front of the flop, and
``key_ready`` does not depend on ``key_valid``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 943 ps
     - core clock
   * - ``clk_reg``
     - 4.0 ns
     - asynchronous to ``clk_core``, with any phase and frequency offset,
       and may stop while no request is outstanding and neither reset is
       asserted
   * - shift
     - 10 ns
     - both clock ports driven by the tester, in phase

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock. The slice
generates no clock of its own, and every crossing between ``clk_core`` and
``clk_reg`` is inside it.

Resets
------

Both resets are active low and asynchronous, and both clocks must run through
either of them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``rst_core_n``
     - 33 ``clk_core`` cycles and 4 ``clk_reg`` cycles
   * - ``rst_reg_n``
     - 9 ``clk_reg`` cycles, and at least 3 ``clk_reg`` plus 24 ``clk_core``
       cycles

At power-up, both resets are asserted with both clocks running and held for
their minimum lengths. They may be released in either order, and either can
also be asserted alone at any time. After release, software waits until
STATUS[1] reads 0 before its first command, since a command written while the
core is in reset is aborted. A core reset leaves lookup disabled, so keys are
accepted and returned as misses until software writes the control register
with lookup enable set. Keys in flight at a core reset are dropped with no
result.

Register port
-------------

* The master holds ``reg_req`` high, with ``reg_we``, ``reg_addr`` and
  ``reg_wdata`` stable, until ``reg_ack``, and drops ``reg_req`` in the cycle
  after ``reg_ack``.
* The master drops ``reg_req`` while ``rst_reg_n`` is low. After that reset
  the port takes a request only once it has sampled ``reg_req`` low.
* Only one request is outstanding at a time. A COMMAND write is acknowledged
  when the command has run in the core, after its clock crossing and one pass
  of the pipeline.
* Each command takes one pipeline slot and holds ``key_ready`` low for one
  ``clk_core`` cycle.

Routing layers
--------------

Signals inside the slice route on M1 to M7. One M7 track in three is reserved
for the chip's buses that cross the slice, over the whole die, and the slice
puts none of its own wiring on those tracks. M8 and M9 carry only the slice's
power mesh, and the top routes no signal on them over the slice.

Power grid
----------

The slice's grid is built by the flow's grid script from the core's lower-left
corner at (2.16, 2.16) um. Every strap runs the length of the core, or of the
die on M8 and M9, and each pair below is listed in the order in which it
repeats.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 12 20 18

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - First strap centre (um)
     - Order
   * - M1, M2
     - horizontal rails
     - 0.018
     -
     - 0.54
     - y 2.16 (VSS)
     - VSS, VDD on alternate row edges
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - x 2.46 (VSS)
     - VSS, VDD
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - y 2.673 (VSS)
     - VSS, VDD
   * - M7
     - vertical
     - 0.032
     - 0.16
     - 1.92
     - x 2.416 (VSS)
     - VSS, VDD, in the gaps between reserved tracks
   * - M8
     - horizontal
     - 2.0
     - 1.0
     - 6.0
     - y 3.16 (VSS)
     - VSS, VDD
   * - M9
     - vertical
     - 2.0
     - 1.0
     - 6.0
     - x 3.16 (VSS)
     - VSS, VDD

The register files (counters and policer) have a grid of their own over each
macro and a 1 um halo: M5 straps 0.12 um wide at 0.12 um spacing and a 0.96 um
pitch, and M6 straps 0.288 um wide at 0.096 um spacing and a 1.92 um pitch,
with via arrays down to their M4 rails. The other macros meet the core's M5
straps through their M4 rails. Vias fill every crossing of two straps of one
net (M2 to M5 as stacks on the rails). The V6 arrays use a cut pitch of
0.08 um and the V8 arrays 0.114 um, since the deck rejects the default
spacing there. M7 strap ends on the M8 straps along the north and south core
edges are lengthened by 20 nm for the V7 enclosure rule.

The LEF gives VDD and VSS as pins on every M9 strap. The top must land its
bumps or its own distribution on these straps and route no signal on M8 or
M9 over the slice.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - final layout of the slice
   * - LEF
     - abstract with the pins and the VDD and VSS straps on M9, M1 to M6, M8
       and M9 blocked over the whole slice, and M7 blocked only between the
       reserved tracks (each reserved track is kept clear by half its wire
       width plus the M7 spacing)
   * - Liberty
     - timing models at the slow, typical and fast corners, functional mode,
       each written in a session that loads only its own corner, with the
       sign-off derates already in every arc, so the top must not derate the
       block again; each output has a late and an early clock-to-output arc
       (Liberty modes ``late`` and ``early``)
   * - scan chains
     - each chain's ports, length, domains and elements in shift order with
       their polarity, for the tester program
   * - netlist
     - final scan-inserted Verilog netlist, with the spare clusters
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints for the functional and shift modes

``make views`` writes these into ``build/numazu_fse/views`` from the final
layout (the timing ECO's). The timing models are written by the flow's own
model writer from flat timing of the routed netlist with its SPEF, under a
copy of the functional constraints without ``set_driving_cell``, because the
model would otherwise count the driver into every input arc. Input setup and
hold are taken at zero input slew. ``make views-check`` compares each model
with flat timing under the same constraints (1% or 2 ps for every port) and
the LEF with the database, and ``make views-bad`` shows both checks failing on
a planted defect. The GDS, netlist and SPEF are copies of the final layout's,
which the whole sign-off run judges on the same database (drc, lvs, equiv,
gatesim and parasitics). The SRAMs are the kit's
abstract macros, so their cells in the GDS carry no real layout, and their
timing (one typical view, derated by 10%) and power figures are estimates.
The power grid is defined by the flow's grid script and the two bump maps in
the sign-off configuration.

The netlist, the GDS and the timing models carry the spare clusters that the
specification's section on spare cells describes. Their instances are named
``spare_NNN_M`` (cluster NNN, cell M), and each cluster's tie net
``spare_NNN_tie``. Every spare input is tied low and every output is open, so
the spares add leakage and nothing else. The spare flops have their clock pins
tied off and are on no scan chain, so a top-level check sees them as
unclocked registers and should list them as such.
