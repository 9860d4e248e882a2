Numazu-FSE Specification
========================

Numazu-FSE is the flow-specification rule enforcement engine for one
6x100GbE port group of a DDoS mitigation router. The chip carries eight
slices, for 4.8 Tb/s in all. The control plane compiles BGP flow-specification
rules into a range-expanded decision tree and a precedence-ordered rule table.
The block walks the tree for every packet header key, verifies up to two
candidate rules, enforces the winner's action, and updates the winner's
counter and policer. It is built in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as
one flat level, ``numazu_fse``, of 36,792 cells after synthesis and 14 SRAMs
(five tree levels).

Function and data flow
----------------------

A 352-bit key and a 16-bit handle arrive from the parser on a valid/ready link
at the west edge, one per core cycle. The root node, held in flops, selects a
node of tree level 1, and each level selects a node of the next, each level in
its own 256x64 SRAM. An internal node cuts on a window of up to four key bits
(up to 16 ways). A leaf names up to two candidate rules, one in each of two
banks, and an internal node at the last level cuts straight into both banks.
The verifier reads both rule words, evaluates eight terms of each on two
lanes, and takes the matching rule with the lower precedence number. The
winner's packet and byte counter and its token-bucket policer are updated by
read-modify-write, and a 52-bit result leaves at the east edge a fixed number
of cycles after the key was accepted, with no backpressure.

The block takes one key per cycle, 1.06 G lookups/s, above the 893 Mpps of six
100GbE ports at minimum packet size. Software reaches the tables through a
register port on its own clock, with commands that take one pipeline slot
each. Every format, command and ordering rule is given in the Numazu-FSE
Interface.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 18 38

   * - Clock
     - Port
     - Period
     - Relation
   * - core
     - ``clk_core``
     - 943 ps
     - main clock, 1.0604 GHz
   * - register
     - ``clk_reg``
     - 4.0 ns
     - asynchronous to ``clk_core``
   * - shift
     - ``clk_core`` and ``clk_reg``
     - 10 ns
     - shift mode only, both from the tester and in phase

The modes are functional (``func``) and scan shift (``shift``), each with its
own constraint set. Setup uncertainty is 30 ps and hold uncertainty 8 ps on
every clock in both modes, with a 5% derate on cells and nets and 10% on the
SRAM macros, whose Liberty has only a typical view. Timing is closed at SS, TT
and FF, and hold is met at SS and FF. The two domains meet only in the command
crossing and the reset-state crossings, through two-flop synchronizers and
data held stable by the handshake.

The clock tree is balanced at its branch heads after it is built. Each clock
gate, and each buffer of the ungated tree that drives registers, is hung on
the tree net whose arrival brings its registers to the clock's mean at SS, and
a branch that is still early takes buffers at its head. A head behind a
repeater that clock-net repair put on a long wire is moved at the repeater.
At most one head moves onto a tree net in each pass of the balance, since a
head's load slows the net that it joins. The SRAM clock buffers load the tree
in turn, so late branches are balanced once more after them. The timing ECO
balances the routed tree again with extracted parasitics. Clock buffers and
gates that clock only registers more than 35 ps late take their SLVT twin, and
those that clock only registers more than 35 ps early take their RVT twin. The
``clk_reg`` root is delayed until its registers' mean insertion equals
``clk_core``'s, because shift mode drives both ports in phase and times the
command crossings between them. Each scan chain ends on the clock leaf nearest
the mean, since its last register drives ``scan_out``. Hold repair may use the
library's delay cells (``HB1xp67`` to ``HB4xp67``), and the data ports are
repaired to 10 ps of hold more than the rest, which flat timing at the top
needs. Before hold repair, every signal wire over 130 um takes repeaters,
because global routing reads the capacitance of such a wire a fifth to a
quarter low, and one driver on about 150 um then misses the slew limit once
extracted. A pin that is still over the slew limit after the timing ECO's
swaps takes a ``BUFx4`` repeater halfway from its driver, and an input-port
path still under the ECO's hold target takes ``BUFx2`` hold buffers at its
capture pin. Only the new cells are placed, and the design is then routed
again. The ECO repairs the data inputs to 8 ps of hold past its target of
10 ps, measured from the register that the port-hold measurement takes as the
mean clock arrival at FF.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous at the port.
Each goes through a two-flop synchronizer in its own domain, and a third flop
after it is the domain's internal synchronous reset. No flop has an
asynchronous reset, because no ASAP7 scan flop has one. The internal reset
clears control state only: valid bits, handshake and state-machine state,
sticky status, the policer idle flags, the cycle counter and the control
register (lookup disabled, k = 2). SRAM contents, the root, the staging window
and datapath registers keep their values. Each domain's internal reset reaches
the other domain through its own two-flop synchronizer, so each side refuses
transfers while the other is in reset.

``key_ready`` and the register port's refusal of requests are taken from the
second synchronizer stage, never the first, so a metastable first stage cannot
accept a transfer that the internal reset then clears. ``key_ready`` falls at
the edge at which the core's internal reset asserts, and keys and a command in
the pipeline then are dropped without a result. A command pending across a
core reset ends with ``reg_ack`` and the sticky command-aborted bit, which says
that it may or may not have run. The master drops ``reg_req`` during
``rst_reg_n``, and the port takes no request until it has sampled ``reg_req``
low during or after that reset, so a held command never runs twice. The effect
of each reset on every port and state is tabled in the Numazu-FSE Interface,
section Resets.

The minimum length of each reset covers every synchronizer, pipeline and
handshake that it must clear, at the deepest tree (L = 5), so it holds for
every value of TREE_LEVELS. The core's internal reset is high for as long as
the port is low, since both of its edges pass the same synchronizer.

.. list-table:: ``rst_core_n``
   :header-rows: 1
   :widths: 70 30

   * - Need
     - Length
   * - port to internal reset (first stage, second stage, reset flop)
     - 3 ``clk_core``
   * - one pass of the pipeline, 2L + 9 at L = 5, so that the length also
       holds for a stage that is cleared by the empty slots behind it
     - 19 ``clk_core``
   * - sum, and the minimum at half again as much
     - 22, so 33 ``clk_core``
   * - the internal reset held across one ``clk_reg`` edge with setup margin
     - 1 ``clk_reg``
   * - the reset state through the register side's two synchronizer stages
     - 2 ``clk_reg``
   * - a pending command ended with ``reg_ack`` and the request dropped
     - 1 ``clk_reg``
   * - minimum on the register side
     - 4 ``clk_reg``

Both minimums apply. At the functional clocks 33 core cycles (31.1 ns) are
the longer.

.. list-table:: ``rst_reg_n``
   :header-rows: 1
   :widths: 60 20 20

   * - Need
     - Cycles
     - Time
   * - port to internal reset, which drops the request level
     - 3 ``clk_reg``
     - 12.0 ns
   * - the core's request synchronizer sees the fall
     - 3 ``clk_core``
     - 2.8 ns
   * - a command captured just before takes its slot (2 cycles) and leaves
       edge 2L + 9 at L = 5 (19 cycles), with no acknowledge
     - 21 ``clk_core``
     - 19.8 ns
   * - sum
     - 3 ``clk_reg`` + 24 ``clk_core``
     - 34.6 ns
   * - minimum, the larger of 9 ``clk_reg`` and the sum
     - 9 ``clk_reg``
     - 36.0 ns

An acknowledge already raised falls and crosses back within 6 ``clk_reg`` +
3 ``clk_core`` cycles (26.8 ns), inside the same bound at any clock ratio, so
both sides of the handshake are idle when the register side leaves reset.

Ports
-----

Every port is registered at the boundary, with no logic between a port and its
flop beyond the valid/ready qualification. Budgets, formats and handshakes
are given port by port in the Numazu-FSE Interface, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 16 10 50 24

   * - Interface
     - Edge
     - Ports
     - Clock
   * - key ingress
     - west
     - ``key_valid``, ``key_ready``, ``key_data[351:0]``,
       ``key_handle[15:0]``
     - ``clk_core``
   * - result
     - east
     - ``res_valid``, ``res_data[51:0]``
     - ``clk_core``
   * - register port
     - south
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - ``clk_reg``
   * - scan
     - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - shift clocks
   * - clocks and resets
     - south
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - asynchronous resets

Units
-----

Each unit is one module in its own file. SRAMs, clock gates and synchronizers
sit behind wrappers (``fse_sram_sp``, ``fse_sram_1r1w``, ``fse_clock_gate``,
``fse_sync``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Function
   * - ``fse_ingress``
     - key port, stage-0 register, ``key_ready``, command slot insertion, root
       and control registers
   * - ``fse_key_pipe``
     - key, handle, length and slot valids carried stage by stage, clock-gated
       by each stage's valid
   * - ``fse_tree_stage`` (one per level)
     - window select, child index, one 256x64 SRAM, node register
   * - ``fse_verifier``
     - two rule reads (banks A and B, each two 256x128 SRAMs), 16 term
       evaluations, combine, precedence select, sticky table error
   * - ``fse_counters``
     - four 128x64 1R1W SRAMs, packet and byte read-modify-write with
       same-entry forwarding
   * - ``fse_policers``
     - one 64x64 1R1W SRAM, cycle counter, timestamps, idle flags,
       token-bucket read-modify-write with same-entry forwarding
   * - ``fse_egress``
     - result assembly and output register
   * - ``fse_regs``
     - register port, staging window, command word, register-side status
       (``clk_reg``)
   * - ``fse_cmd_cdc``
     - reset synchronizers, reset-state crossings, the four-phase request and
       acknowledge crossing, command capture, response register

Pipeline
--------

Stage s is the register loaded s edges after acceptance, the edge at which
``key_valid`` and ``key_ready`` are both high and stage 0 is loaded. L is
TREE_LEVELS.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Edge
     - At L = 5
     - Work ending at the edge
   * - 0
     - 0
     - key, handle and slot type (key or command) registered
   * - 1
     - 1
     - root window select, level-1 index into its SRAM, lookup enable sampled
   * - 2n - 1, 2n
     - 1 to 10
     - level n index into its SRAM, level n node registered (a leaf is
       carried down) with the 11-bit key chunk for the next select
   * - 2L + 1
     - 11
     - rule indices into the four rule SRAMs
   * - 2L + 2
     - 12
     - both rule words registered (512 flops), with each term's component
       data and gate flags
   * - 2L + 3
     - 13
     - 16 term results registered (two lanes of eight)
   * - 2L + 4
     - 14
     - combine, precedence select, winning rule and action registered, table
       error
   * - 2L + 5
     - 15
     - counter and policer read addresses into their SRAMs
   * - 2L + 6
     - 16
     - read data registered with forwarding, policer elapsed ticks and idle
   * - 2L + 7
     - 17
     - counter update written, policer refill partial products
   * - 2L + 8
     - 18
     - refill final add, exponent shift and saturate
   * - 2L + 9
     - 19
     - token update written, policer verdict, result registered

Latency is 2L + 9 cycles, 19 at five levels, two cycles inside the bound of
2L + 11 (21 at five levels). The two spare cycles are a reserve for timing, and each one spent
must be justified by a placed path.

The counter SRAMs read at edge 2L + 5 and write at 2L + 7, so the two updates
ahead of a read are forwarded. The policer SRAM reads at 2L + 5 and writes at
2L + 9, so four are forwarded. Forwarding matches on the rule or policer index,
and it also covers a read and a write of one address at one edge, which return
the old data. Between a forwarded value and its write there is only one
select, one add and one saturate in a counter. In a policer there is one
select, then min(tokens + refill, burst) computed beside tokens + refill -
length in carry-save form, with the verdict taken from the sign bits. The
multiply sits in stages 2L + 7 and 2L + 8, outside the loop. Because k is at
least 2, a tick lasts at least four cycles, so a forwarded value's refill is
zero or one tick's rate and needs no multiply.

A register command takes one slot, in which ``key_ready`` is low for exactly
one cycle, and travels the pipeline like a key, reaching each table at that
table's own stage. No SRAM port is ever asked for two accesses in one cycle,
and commands are ordered with keys at every table.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 7 22 15 10 22

   * - Role
     - Count
     - Macro
     - Size (um)
     - Pins
     - IR power (estimate)
   * - tree levels 1 to 5
     - 5
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 139
     - 2.0 mW each
   * - rule banks A and B, low and high
     - 4
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 267
     - 3.5 mW each
   * - rule counters
     - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 210
     - 2.5 mW each
   * - policers
     - 1
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 208
     - 2.0 mW

Macro area is 10,487 um2. Every signal pin is on one vertical edge on M4, and
the macros block M1 to M4 only. The kit's Liberty for these macros has one
typical view (clock to output 218 ps, setup and hold 50 ps at every corner).
The kit's models for the register files have the wrong ports, so the project
keeps its own behavioural models for all four types, in which a read and a
write of one address at one edge return the old data. The register files'
write masks are tied high.

Tree depth
----------

TREE_LEVELS may be 3 to 5, which gives 12 to 14 SRAMs and moves the latency
and its bound by two cycles a level, with no change in throughput. It is set
from the cell count of the first synthesis at full size, to the value that
comes nearest 48,000 cells. The plan's value was 4. The flow's synthesis
(flat, slow corner, 13 or 14 macros included) gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - TREE_LEVELS
     - Cells
     - SRAMs
   * - 3
     - 38,544
     - 12
   * - 4
     - 41,023
     - 13
   * - 5
     - 43,207
     - 14

TREE_LEVELS is therefore 5, with a latency of 19 cycles and 14 SRAMs. The
counts per unit are in the project's run records.

The requirements estimated the block at about 48,000 cells, and the measured
size replaces that estimate. Five levels are the deepest allowed and so the
nearest to it. The RTL timing fix that moved the select into the SRAM-to-flop
stages (commit 0c903f5) took flat synthesis at five levels from 43,207 to
36,806 cells, and the frozen RTL gives 36,792. Hold buffers, the clock tree
and timing repair bring the routed block to 43,639 cells in release 1.1 (whole run
10), and brought it to 48,971 in release 1.0 (whole run 8). With the 945 spare
cells, whole run 11 has 45,137, whole run 13 has 43,973, whole run 14 has
44,922 and whole run 16 has 44,927. No logic is added to reach a size, so the block stays below the
estimate.

Timing budget
-------------

At SS a stage has the period less the setup uncertainty, the launching
register's clock to output and the capturing register's setup. The rest is
left to logic and wire, which carry the 5% late derate. Flops are taken at
about 110 ps clock to output and 25 ps setup. The SRAM figures are the
typical view with the 10% derate, 240 ps access and 55 ps setup, so the two
budgets that use them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Stage
     - Logic and wire
     - Budget
   * - flop to flop
     - (943 - 30 - 110 - 25) / 1.05
     - 740 ps
   * - SRAM to flop
     - (943 - 30 - 240 - 25) / 1.05
     - 615 ps (estimate)
   * - flop to SRAM
     - (943 - 30 - 110 - 55) / 1.05
     - 710 ps (estimate)

A window select taken whole is a 352-to-1 multiplexer for each window bit,
about nine mux levels, followed by an 8-bit add, and a term evaluation is a
28-way component multiplexer and a 16-bit compare. Neither fits behind a
select field that fans out to the whole multiplexer in the same stage (the
placed run at five levels missed by 132 and 112 ps). Both are therefore split
at the SRAM-to-flop stage before them, which otherwise holds only the leaf
carry and the register. The stage that registers a node also registers the 11
key bits from bit 8 x start[8:3] (a 44-way multiplexer of key chunks), so the
next select is an 8-way multiplexer, the width mask and the add. The root has
no SRAM stage before it, but it changes only by command, so its start field is
decoded to a one-hot when it is written. The verifier registers each term's
component data beside the rule word, so the term stage holds only the
compares. The key is the most loaded bus and fans out to L + 1 window selects
(six at five levels), so it is re-registered at every stage beside the tree
stage that reads it, and each stage's select is placed next to its SRAM's
channel. At most 32% of cells may be SLVT.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall, at 53% utilization,
fixed at RTL freeze. Utilization counts standard cells after the scan swap,
tap cells and macros over the core area. Hold buffers, the clock tree and
repair come on top, at about 8 to 10 points.

.. list-table:: Core size
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Plan
     - Synthesis at five levels
   * - standard cells after the scan swap
     - about 7,500 um2
     - 5,736 um2
   * - taps (an endcap at each row end and one every 25 um)
     - about 200 um2
     - 163 um2
   * - macros
     - 9,785 um2 (13)
     - 10,487 um2 (14)
   * - core area, the sum over 0.53
     - about 33,000 um2
     - 30,935 um2
   * - core, with a 2.16 um margin to the die
     - about 144 x 230 um
     - 223.776 x 138.240 um
   * - die
     -
     - 228.096 x 142.560 um

The outline script takes the cell area from the synthesized netlist, swaps
each flop for its scan twin, adds the taps and solves for a die of aspect 1.6
whose core holds them at 53%. The figures above come from commit 0c903f5
(runs record "Placement after the select split"). The outline is fixed at RTL
freeze.

Macros are placed by data flow, with each pair facing (MY and R0) so that
they share one pin channel.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Place
     - Macros
   * - north edge, west to east
     - tree levels 1 to 4 as two facing pairs, then counter SRAMs 0 and 1 as
       a facing pair
   * - south edge, middle
     - tree level 5 alone with its pins to the east, just west of bank A,
       then the rule SRAMs as two facing pairs, bank A then bank B, all flush
       with the core edge. At 84 um tall the rule SRAMs cannot share a column
       with the north row.
   * - south-east
     - counter SRAMs 2 and 3 as a facing pair
   * - east edge, middle
     - the policer SRAM, pins facing west, between the two counter pairs

The five register files draw 12 mW (15 mW at 1.25 times) in about 1,400 um2,
more than one bump can feed within the drop limit, so they are spread over at
least two bump areas. The logic runs west to east through the middle band:
key input registers at the west pins, the key pipeline with each tree stage's
select beside its SRAM's channel, the verifier directly above the rule SRAMs'
channels, the counter and policer logic between their SRAMs, and the result
register at the east pins. The register port, command crossing and staging
window sit in the south-west beside their pins.

Every macro input needs about 50 ps of hold at every corner, which takes
about five hold buffers (about 0.06 um2 each) placed in the channel. Of the
1,584 macro inputs, 18 are clocks and 320 are the tied write masks, which
leaves about 1,250 that need buffers, or about 6,200 buffers and 360 um2. A
channel is as wide as a 2 um pin-access strip on each macro edge plus its hold
buffers at 50% density over the channel's length. Soft blockages sit at the
channel mouths.

.. list-table:: Channels (planned)
   :header-rows: 1
   :widths: 22 12 18 16 16 16

   * - Channel
     - Pins
     - Buffered inputs
     - Buffers
     - Buffer area
     - Width
   * - tree pair
     - 278
     - 148
     - 740
     - 43 um2
     - 6 um
   * - rule pair
     - 534
     - 276
     - 1,380
     - 81 um2
     - 6 um
   * - counter pair
     - 420
     - 160
     - 800
     - 47 um2
     - 7 um

.. list-table:: Pins
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Contents
   * - west
     - 370
     - key ingress
   * - east
     - 53
     - result
   * - south
     - 120
     - register port (83), scan (33), clocks and resets (4)

Signals route on M1 to M7. One M7 track in three is reserved over the whole
die for the chip's buses that cross the slice, and the flow blocks those
tracks for the block's own signals. M8 and M9 carry power only.

Power grid
----------

Bumps sit on a 50 um pitch, alternating VDD and VSS, and feed M9. The grid is
uniform over the die and does not depend on where the bumps fall, because the
eight slices sit at different offsets from the chip's bump array.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 16 18 18 32

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Note
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 2.7
     - M4 rails of the SRAMs join here
   * - M6
     - horizontal
     - 0.288
     - 5.4
     -
   * - M7
     - vertical
     - 0.032
     - 1.92
     - centred in a gap between reserved tracks
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - widest strap the rules allow, 1 um apart
   * - M9
     - vertical
     - 2.0
     - 6.0
     - as M8

Each rail's straps cover a third of M8 and of M9, the most that the rules for
long straps (2 um wide at most, 1 um apart) allow, so a 16 um bump pad covers
two or three straps of its own net. The spread of current from the bumps
across M8 and M9 is the larger part of the drop. The V7 arrays at the core's
south and north edges would leave too little M7 beyond their last cuts, so
those M7 strap ends are lengthened by 20 nm after the grid is built.

A bump feeds every M9 strap of its net beneath its pad over the pad's whole
length, including a pad that reaches over the die's edge from the next slice.
The drop check takes these as its sources at the nominal bump map, with a bump
25 um from the lower-left corner in x and y. The same check must pass with the
map shifted by half a pitch in x and y, and at the map of each other slice in
a row of eight abutted slices whose first sees the nominal map. Slice N's
first bump column lies at (25 - 228.096 N) mod 50 um from its west edge, and
that column's bump at 25 um is VSS where the column is an odd one of the
array.

The power and bump loads are estimated by hand before the grid is built. The
SRAM figures are the given estimates for an access every cycle.

.. list-table:: Hand estimate at power-virus activity
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - SRAMs, 5 x 2.0 + 4 x 3.5 + 4 x 2.5 + 2.0 mW
     - 36 mW (estimate)
   * - logic
     - 50 to 90 mW
   * - total
     - 85 to 125 mW (estimate)
   * - density over 0.033 mm2
     - 2.6 to 3.8 W/mm2
   * - bumps per rail, one per 5,000 um2
     - about 7 VDD
   * - load per VDD bump
     - 12 to 18 mW (15 to 22 mW at 1.25 times)

The limit is 3% of 0.7 V per rail at 1.25 times the power-virus power. Static
drop is linear in current, so at the workload's own power, which the drop
check uses, the limit is 3% / 1.25 = 2.4%. The sign-off tool's closing notes
for ASAP7 record 1.3% of drop at 4 mW per bump on a stock-width M8 and M9
mesh with sources under 16 um pads. Scaled to 12 to 18 mW that mesh would give
3.9% to 5.9%, so this block needs a mesh (strap width and pitch on M8 and M9,
and via arrays down to M5) with at most 0.41 of that resistance. A third is
the target, to leave margin for the hot spots over the verifier and the
register files. The first placed
database is run through the power and drop checks to size the mesh.

The sign-off power check adds each SRAM's figure to the power that the SRAM's
Liberty view already gives, and that view charges 1.345 pJ on every clock edge,
2.85 mW for each clock pin at 1.06 GHz. In whole run 4 the SRAMs therefore drew
92 mW in the drop check (a register file 8.3 mW, with its two clock pins) where
the figures above give 35.8 mW with leakage, and the block 105.3 mW in all. The drop limit
is judged at that load, and most of the excess sits in the register files at
the east corners.

Scan and test
-------------

The chip's IEEE 1149.1 test access port drives this block's scan, as described
in the article "JTAG Technology Explained: From Boundary Scan to Embedded
Debugging in Practice" (title translated from Chinese). The block has full scan on 16
chains, balanced to within one flop and shifted at 100 MHz. Flops are mapped
to cells that have a scan twin and swapped to SDFH cells on the database, and
chains are stitched by location. Chains are ordered by clock domain, with at
most one change of domain per chain and a lockup latch (``DLLx1``) there. No
chain ends on a synchronizer's first stage. Clock gates are ``ICGx1`` cells
behind ``fse_clock_gate``, with SE on ``scan_en``. The flow resizes them to
``ICGx4`` ahead of the clock tree, because a 1x gate took 12 to 40 ps to drive
its branch. Scan stitching puts a buffer at the ``scan_en`` pin and moves every
scan enable and test enable behind it. The port buffering at global placement
cannot, because the functional constraints hold the port low there. The scan ports are declared in the RTL, with the outputs tied low
until insertion.

.. list-table:: Shift-mode port budgets
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Budget
   * - ``scan_in``
     - input delay 4.0 ns max, 0.0 min, against the 10 ns shift clock
   * - ``scan_out``
     - output delay 4.0 ns max, 0.0 min, against the 10 ns shift clock
   * - ``scan_en``
     - held low in functional mode and high through a shift, and timed in
       shift to the clock gates' test enables with input delay 4.0 ns max,
       0.0 min

The shift-mode constraints hold the scan registers' SE pins high, not the
``scan_en`` port. A clock gate whose test enable is held at 1 passes no rising
clock edge in OpenSTA, because the library conditions the gate's clock arc on
its enables, although the gate is open through a shift. With the port free,
every register and the lockup latch are clocked and timed in shift mode.

Spare cells
-----------

The block carries spare cells in its base layers so that a functional fix
after the base layers are fixed can be made in the metal layers alone. No unit
gets spares for a known change. Identical clusters sit on a grid over the whole
standard-cell area, so that a small fix anywhere in the logic finds one near
the gates it changes.

A cluster holds what a fix of a few gates needs. Two inverters correct a
polarity and, with an AOI22, make a two-way select. Two NAND2 and two NOR2
gates qualify a signal and, with the inverters, form any two-input function.
AND2 and OR2 do the same without the extra inverter on a path that has no
delay to spare. AOI22 and OAI22 cover the and-or and or-and forms that
synthesis uses most in this design, and AOI21 or OAI21 with one input left on
the tie. An XOR2 serves as a bit compare, a parity term or a controlled
inversion, since the library has no two-way select cell. A BUFx8
carries a long net. Two scan flops add a pipeline stage, a sticky bit or a
two-bit state.

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Reason for the drive and threshold voltage
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - the design's own register cell, so that a spare register times like
       its neighbours; its scan pins let a change put it on a chain
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - the design's most used inverter
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - the smallest drive that the flow does not bar
   * - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 1 each
     - the smallest drive of these cells that the flow does not bar
   * - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - the smallest drive that the flow does not bar
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - narrower than ``XOR2x1`` in this library, and ``XOR2xp5`` is barred
   * - ``BUFx8_ASAP7_75t_R``
     - 1
     - drives 160 fF within the slow corner's 320 ps slew limit
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ties every input of the cluster low

The gates are RVT, like most of the design's logic. An unused spare only
leaks, and RVT leaks far less than the faster flavours. A change cannot swap a
cell's threshold voltage later, so a fix on a path with little slack must use
the AND2 or OR2 forms or split its logic over two clusters. The register is
LVT like 8,181 of the design's 8,394 scan flops in release 1.1.

The cells of one cluster abut in four rows, 2.0 um wide and 1.08 um tall, with
2.01 um2 of cell area. Every input, the flops' ``CLK``, ``D``, ``SI`` and
``SE`` among them, is tied low by the cluster's own tie cell, and every output
is left open. The gates, the tie cell and the tie net are ``dont_touch``, so
that no repair step buffers, resizes or removes them. The flops are not,
because the tree builder stops on a flop that may not be touched. Their clock
pins are tied off, so no clock reaches them and they stay off the scan chains.

Clusters are placed after global placement and before legalization, as FIRM
cells on legal sites, so that legalization moves the logic out of their way.
Their centres start on a staggered grid: rows 19 um apart and, in each row,
clusters 38 um apart, shifted by 19 um in alternate rows, which puts every
point within 19 um (Manhattan) of a grid site. A grid site moves to the
nearest legal place clear of tap cells, of the port registers (2 um around
each register behind an input port or ahead of an output port, which must stay
at their pins) and of other clusters (2 um). The rows already stop at the
macros' halos. The soft blockages over the macro channels do not keep clusters
out, since a channel is up to 89 um long and only a cluster inside it reaches
its far end. Points of the standard-cell area that no cluster then reaches
within 19 um get a cluster of their own, at the legal site that reaches the
most of them, and a cluster whose every point another cluster also reaches is
taken out again. The 1 um left below the 20 um target covers the sampling of
points, every 1 um along every fourth row.

Every later stage keeps every spare. After each stage the flow checks each
spare against the record that placement wrote into the database (name, cell,
location and orientation), each input on its cluster's tie, each output open,
and the gates ``dont_touch``. The flow stops on the first stage that loses,
moves, resizes or swaps a spare. The measured counts by type, the reach and the
spares' share of the area are given in the README.

A metal-only change on the routed database follows these rules.

- Only M1 to M7 and the vias V1 to V6 outside the cells may change. The power
  grid on M8 and M9, every cell's own layout and every layer below M1 stay as
  they are.
- No cell is added, removed, moved, resized or swapped to another threshold
  voltage, fillers and decaps included.
- A spare that the change takes has its used inputs cut from the tie net and
  joined to the change's nets, and its output joined to its loads. Unused
  inputs stay on the tie. The change lists the spares it takes, and the spare
  check then expects exactly those to differ from the record.
- A spare flop joins the clock tree by a new connection from its ``CLK`` to
  the leaf net that clocks the registers beside the fix, taken from the same
  clock and the same clock gate, and the nearest such leaf. Its arrival then
  differs from theirs only by the new wire. Its hold at the fast corner is met
  with spare buffers or inverter pairs as delay, since no hold buffer can be
  added. Its ``SE`` and ``SI`` stay tied, which leaves the new register off
  the chains and is listed as a scan coverage loss, unless the change also
  moves it onto a chain by metal.
- The changed database is signed off with the same limits as the release.

Verification
------------

This specification and a bit-accurate Python reference model come before the
RTL. The model predicts every result, response and table state from the keys
and commands in slot order. The self-checking testbench is written from this
specification by someone other than the RTL's author. It reads vector files
made by the model, which are committed with their generator, and has twelve
runs, selected by plusarg, that take under 40 seconds in all.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``+test=power_virus``
     - a key every cycle for under 20,000 cycles, every key at a
       two-candidate leaf, every term toggling, the winner's counter and a
       policer updated every cycle. It prints ``FIGURE keys_per_kcycle``,
       ``FIGURE latency_cycles`` and ``FIGURE tree_levels`` and gives the
       activity for power.
   * - ``+test=random_a``, ``+test=random_b``
     - random trees with leaves at every level, random rules and policers,
       interleaved commands, against the model; ``random_b`` at k = 3 with
       mostly IPv6 keys
   * - ``+test=back_to_back``
     - two to five updates of one counter and one policer in consecutive
       cycles and at gaps of one to five cycles, saturation, and counter
       read-and-clear totals under traffic
   * - ``+test=tables``
     - every direct register and a sample of entries of every table through
       the register port, unused table codes and the level beyond the last
   * - ``+test=root_swap``
     - root rewritten leaf to internal and cut to cut, a key every cycle
   * - ``+test=directed``
     - leaves at every level, cuts at the last level, windows at every bit
       offset within a byte at every level and past
       bit 351, term operators, the example rule and its boundary keys, port
       lanes, protocol gating, fragments, ties, misses, table errors, lookup
       enable, rule writes returning the counter, rate zero, k = 0 to 5
   * - ``+test=idle_refill``
     - an emptied bucket left idle for 70,000 ticks, and a bucket whose burst
       is below rate x 2^15
   * - ``+test=reset_core``
     - core reset alone, mid-traffic and mid-command, at minimum length, with
       the first key after it and the dropped keys checked
   * - ``+test=reset_reg``
     - register reset alone, mid-traffic and mid-command, at minimum length,
       with the first access after it
   * - ``+test=reset_both``
     - both resets together and overlapping, at minimum length, from a
       random start state
   * - ``+test=reset_crossing``
     - each reset, and both, at minimum length in every register cycle of a
       command crossing, with a scoreboard for lost and repeated commands

The throughput target is met when ``keys_per_kcycle`` divided by the signed-off
period in ns is at least 1,060, and the latency target when ``latency_cycles``
less twice ``tree_levels`` is at most 11. Mutants and coverage are judged by
the sign-off command, mutants from the first landing whose testbench passes
and coverage from RTL freeze. The project's own scripts cover a scan shift
simulation through every chain, a short four-state simulation in Icarus in
which no control output is unknown after reset, and the targets that the
sign-off command does not measure (SLVT share, utilization, keep-outs, pin
sides, macro orientation, chains, routing layers, clock skew and insertion
delay).
