Numazu-FSE Interface
====================

Numazu-FSE takes one 352-bit header key per ``clk_core`` cycle, classifies it
against a decision tree and a table of 512 rules, and returns a 52-bit result
exactly 2L + 9 cycles after the key is accepted. L is the number of tree
levels held in SRAM (TREE_LEVELS, 3 to 5, set to 5, which gives 19
cycles). Every table, counter and policer is reached by commands through a
register port on its own clock. Bit positions are inclusive, with bit 0 first.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 943 ps period
     - core clock
   * - ``clk_reg``
     - in
     - 1
     -
     - 4.0 ns period
     - register clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     - register-side reset, active low
   * - ``key_valid``
     - in
     - 1
     - ``clk_core``
     - 380 ps in
     - a key is offered
   * - ``key_ready``
     - out
     - 1
     - ``clk_core``
     - 425 ps out
     - the block takes a key at this edge, from a flop
   * - ``key_data``
     - in
     - 352
     - ``clk_core``
     - 380 ps in
     - header key
   * - ``key_handle``
     - in
     - 16
     - ``clk_core``
     - 380 ps in
     - packet handle, returned in the result
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - 425 ps out
     - result strobe, one cycle per result, from a flop
   * - ``res_data``
     - out
     - 52
     - ``clk_core``
     - 425 ps out
     - result, from flops
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - 2.0 ns in
     - request, held high until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 2.0 ns in
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - 2.0 ns in
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - 2.0 ns in
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - 2.0 ns out
     - acknowledge, one cycle, from a flop
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - 2.0 ns out
     - read data, zero except on the acknowledge of a read, from flops
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - static
     - scan enable and test enable of every clock gate, low in functional
       mode and high through a shift
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - 4.0 ns in (shift)
     - chain inputs, connected at scan insertion
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - 4.0 ns out (shift)
     - chain outputs, tied low in the RTL

An input budget is the external delay after the clock edge, and an output
budget is the time that the receiver needs before the next edge. Minimum
delays are 0. Budgets count from the mean clock arrival at the port
registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF. Every input goes straight into a flop: ``key_data`` and
``key_handle`` into the stage-0 register under the acceptance enable, and the
register-port inputs into input flops.

Keys
----

A key is transferred at a ``clk_core`` rising edge at which ``key_valid`` and
``key_ready`` are both high. ``key_ready`` does not depend on ``key_valid``. It
is low only while the core is in reset (see Resets) and for exactly one cycle
per register command, in the cycle whose edge loads the command into stage 0
in place of a key.

.. list-table:: ``key_data``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [127:0]
     - destination address (IPv4 in [31:0])
   * - [255:128]
     - source address (IPv4 in [159:128])
   * - [263:256]
     - protocol
   * - [279:264]
     - source port
   * - [295:280]
     - destination port
   * - [303:296]
     - ICMP type
   * - [311:304]
     - ICMP code
   * - [323:312]
     - TCP flags
   * - [339:324]
     - packet length in bytes
   * - [345:340]
     - DSCP
   * - [349:346]
     - fragment bits: 346 DF, 347 IsF, 348 FF, 349 LF (the low nibble of
       the fragment bitmask of RFC 8955)
   * - [350]
     - IPv6 flag
   * - [351]
     - L4 header present

Results
-------

A key accepted at edge E gives exactly one result, with ``res_valid``
registered high at edge E + 2L + 9 for one cycle, unless a core reset drops it
(see Resets). Commands give no result.
There is no backpressure.

.. list-table:: ``res_data``
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Value on a hit
   * - [15:0]
     - handle
     - ``key_handle`` of the key (also on a miss)
   * - [16]
     - hit
     - 1
   * - [25:17]
     - rule
     - winning rule, 0 to 511
   * - [26]
     - rate
     - the rule's rate enable
   * - [27]
     - drop
     - 1 when rate enable is set and the policer is out of profile or its
       rate mantissa is zero, else 0
   * - [28]
     - redirect
     - the rule's redirect enable
   * - [44:29]
     - target
     - the rule's redirect target when redirect enable is set, else 0
   * - [45]
     - mark
     - the rule's mark enable
   * - [51:46]
     - DSCP
     - the rule's DSCP when mark enable is set, else 0

On a miss every field is zero except the handle.

Decision tree
-------------

The root is a 64-bit register. Tree levels 1 to L each hold 256 nodes of 64
bits.

.. list-table:: Tree node
   :header-rows: 1
   :widths: 18 18 64

   * - Kind
     - Bits
     - Field
   * - both
     - [63]
     - 1 for a leaf, 0 for an internal node
   * - internal
     - [8:0]
     - window start, a bit position in the key
   * - internal
     - [10:9]
     - window width minus 1 (widths 1 to 4)
   * - internal
     - [18:11]
     - child base
   * - leaf
     - [7:0]
     - candidate A index
   * - leaf
     - [8]
     - candidate A valid
   * - leaf
     - [16:9]
     - candidate B index
   * - leaf
     - [17]
     - candidate B valid

Other bits are reserved, written as 0 and ignored. An internal node reads the
window w = key[start + width - 1 : start], with key bits 352 and above read as
0 (so a start of 352 to 511 gives w = 0), and selects child (base + w) mod 256
in the next level. The root selects the level-1 node, and level n selects the
level n + 1 node. A leaf met at any level, the root included, is carried down
unchanged, and the levels below it do not read their SRAM. An internal node at
level L is a cut into the rule banks: i = (base + w) mod 256, and the
candidates are A[i] and B[i], both valid. Candidate A index a means rule a
(bank A) and candidate B index b means rule 256 + b (bank B).

Rules
-----

A rule word has 256 bits. Bank A holds rules 0 to 255 and bank B rules 256 to
511, each bank with bits [127:0] in its low SRAM and [255:128] in its high
SRAM.

.. list-table:: Rule word
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - [26t+25 : 26t]
     - term t, t = 0 to 7
   * - [219:208]
     - precedence, 12 bits
   * - [220]
     - rate enable
   * - [226:221]
     - policer index
   * - [227]
     - redirect enable
   * - [243:228]
     - redirect target
   * - [244]
     - mark enable
   * - [250:245]
     - DSCP
   * - [251]
     - rule valid
   * - [255:252]
     - reserved, ignored by matching and returned by a rule read

The action is bits [250:220] (31 bits).

.. list-table:: Term (bits relative to the term)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - value v
     -
   * - [20:16]
     - component
     - see the component table
   * - [21]
     - eq / prefix
     - numeric equal, or prefix form of the bitmask kind
   * - [22]
     - gt / match
     - numeric greater, or bitmask match
   * - [23]
     - lt / not
     - numeric less, or bitmask not
   * - [24]
     - kind
     - 0 numeric, 1 bitmask
   * - [25]
     - AND
     - AND with the previous term of the group

Each component is a 16-bit view d of the key.

.. list-table:: Components
   :header-rows: 1
   :widths: 12 26 62

   * - Code
     - Component
     - Data d
   * - 0
     - unused term
     - the term is true
   * - 1 to 8
     - destination address word w = code - 1
     - key[16w+15 : 16w]
   * - 9 to 16
     - source address word w = code - 9
     - key[128+16w+15 : 128+16w]
   * - 17
     - protocol
     - {8'b0, key[263:256]}
   * - 18
     - either port
     - lane 0 source port, lane 1 destination port
   * - 19
     - destination port
     - key[295:280]
   * - 20
     - source port
     - key[279:264]
   * - 21
     - ICMP type
     - {8'b0, key[303:296]}
   * - 22
     - ICMP code
     - {8'b0, key[311:304]}
   * - 23
     - TCP flags
     - {4'b0, key[323:312]}
   * - 24
     - packet length
     - key[339:324]
   * - 25
     - DSCP
     - {10'b0, key[345:340]}
   * - 26
     - fragment bits
     - {12'b0, key[349:346]}
   * - 27
     - flags
     - {14'b0, key[351] (L4 present), key[350] (IPv6)}
   * - 28 to 31
     - reserved
     - the term is false, and a table error

Term evaluation
~~~~~~~~~~~~~~~

Every term is evaluated in two lanes. For code 18, lane 0 sees the source port
and lane 1 the destination port. For every other code both lanes see the same
data.

* Numeric (kind 0): (lt and d < v) or (gt and d > v) or (eq and d = v).
* Bitmask (kind 1, eq/prefix 0): m = ((d AND v) = v) when match is set, else
  m = ((d AND v) != 0). The term is m XOR not.
* Prefix (kind 1, eq/prefix 1): mask = NOT(v XOR (v - 1)) in 16 bits, with
  wrap. m = (((d XOR v) AND mask) = 0). The term is m XOR not, and the match
  bit is ignored. A value of 0 gives mask 0, so m is always 1.

Protocol gating forces a term false, after the not bit, unless the packet
carries that protocol:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Codes
     - The term is false unless
   * - 18, 19, 20 (ports)
     - L4 present and protocol 6 or 17
   * - 23 (TCP flags)
     - L4 present and protocol 6
   * - 21, 22 (ICMP)
     - L4 present and protocol 58 when the IPv6 flag is set, 1 when it is
       clear

Combination and precedence
~~~~~~~~~~~~~~~~~~~~~~~~~~

Consecutive terms with the same component code form a group, and a term whose
code differs from the previous term's starts a new group (term 0 starts the
first). Inside a group, a term whose AND bit is 0 starts a new product, and the
first term of a group always starts one, whatever its AND bit. A product is
the AND of its terms and a group is the OR of its products, so AND binds
tighter than OR, following the operator rules of RFC 8955 (Dissemination of
Flow Specification Rules, section 4.2). With G(g, lane) the value of group g
in a lane::

   match = rule valid AND (for every group g: G(g, 0) OR G(g, 1))

A rule of eight unused terms therefore matches every key. Among the valid
candidates that match, the lower precedence number wins, and on a tie
candidate A wins. When neither matches the result is a miss.

The sticky table error is set by a key accepted while lookup is enabled when a
valid candidate has its rule valid bit clear (that candidate does not match),
or when a valid rule of a valid candidate has a term with a reserved code
(that term is false).

Prefixes
~~~~~~~~

An address prefix of n bits takes floor(n / 16) numeric equal terms on the
whole words that it covers, counted from the top word of the address (word 1
for IPv4, word 7 for IPv6), plus one prefix term on the next word when n mod
16 is not zero. A prefix term for p bits (0 to 15) within a word holds the p
prefix bits in [15 : 16-p], a marker 1 at bit 15 - p, and zeros below.

The example rule of RFC 8955 (section 4.3), destination 192.0.2.0/24, source
203.0.113.0/24 and port {>= 137 AND <= 139 OR = 8080}, takes seven terms:

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 14 26

   * - Term
     - Component (code)
     - Operator
     - Value
     - Term bits [25:0]
   * - 0
     - destination word 1 (2)
     - numeric eq
     - 0xC000
     - 0x022C000
   * - 1
     - destination word 0 (1)
     - bitmask prefix
     - 0x0280
     - 0x1210280
   * - 2
     - source word 1 (10)
     - numeric eq
     - 0xCB00
     - 0x02ACB00
   * - 3
     - source word 0 (9)
     - bitmask prefix
     - 0x7180
     - 0x1297180
   * - 4
     - either port (18)
     - numeric gt, eq
     - 137
     - 0x0720089
   * - 5
     - either port (18)
     - AND, numeric lt, eq
     - 139
     - 0x2B2008B
   * - 6
     - either port (18)
     - numeric eq
     - 8080
     - 0x0321F90
   * - 7
     - unused (0)
     -
     - 0
     - 0x0000000

The value 0x0280 gives the mask 0xFF00, so term 1 holds when key[15:8] is
0x02. The rule hits for destinations 192.0.2.0 and 192.0.2.255 and misses for
192.0.1.255 and 192.0.3.0, and the source side behaves alike. With TCP or UDP
and an L4 header, source port 53 with destination port 40000 misses, source
port 138 hits, and destination port 8080 hits. A non-first fragment carries no
L4 header, so every port term is false for it. An IPv4 rule that must not
match IPv6 packets takes one more term, on the flags component, that tests the
IPv6 flag clear.

An IPv6 rule whose address prefixes need more terms than the rule has left
must be split by the compiler. A /48 takes three terms and a /64 four, so
destination and source /64 prefixes fill all eight, and two /48 prefixes leave
two terms. The block evaluates only the eight terms of one rule word.

Counters
--------

Each rule has one 64-bit counter word: packets [63:36] (28 bits) and bytes
[35:0] (36 bits). Both saturate at all ones. Rule r is held in counter SRAM
r[8:7], row r[6:0]. Each hit of a key accepted while lookup is enabled adds 1
to the packets and the packet length (key[339:324]) to the bytes of the
winning rule. Back-to-back updates of one counter in consecutive cycles are
exact.

Policers
--------

There are 64 policers, each a 64-bit word.

.. list-table:: Policer word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [23:0]
     - tokens in bytes
   * - [39:24]
     - last tick
   * - [47:40]
     - rate mantissa
   * - [51:48]
     - rate exponent
   * - [59:52]
     - burst mantissa
   * - [63:60]
     - burst exponent

The rate is mantissa << exponent bytes per tick, and the burst is mantissa <<
exponent bytes. One tick is 2^k core cycles, with k from the control
register, and k of 0 or 1 acts as 2.

The cycle counter C (32 bits) is zero in the first cycle after the core's
internal reset ends, which is the first cycle with ``key_ready`` high, and
increments every cycle. A key or command accepted in cycle n (C = n in the
cycle that ends with its acceptance edge) has the timestamp::

   T = ((n + 2L + 6) >> max(k, 2)) mod 2^16

with the k in force in cycle n + 2L + 6. The epoch of an update is floor(Tu /
2^15), with Tu = (n + 2L + 6) >> max(k, 2) unwrapped. An entry is idle for an update
when it was not touched (by a key update or a policer write) in the update's
epoch or the epoch before it, or not at all since the core reset.

A key update is made for each hit of a key accepted while lookup is enabled
whose winning rule has rate enable set, on the rule's policer index:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Value
   * - refill
     - rate << 15 when idle, else rate × ((T - last) mod 2^16)
   * - level
     - min(tokens + refill, burst)
   * - rate mantissa 0
     - drop, tokens become level
   * - level >= length
     - pass, tokens become level - length
   * - level < length
     - drop, tokens become level
   * - always
     - last becomes T, rate and burst are unchanged, the entry is touched

Length is the packet length. Configurations with burst at most rate × 2^15
are exact for any gap between packets. With a larger burst an idle entry is
refilled by at most rate × 2^15. Updates of one policer in consecutive cycles
are exact.

Control register
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Reset value and use
   * - [0]
     - lookup enable
     - 0
   * - [7:4]
     - tick shift k
     - 2, and 0 or 1 act as 2 but read back as written
   * - others
     - reserved
     - read 0

The core reset loads 0x00000020. A key accepted while the enable is 0 is
returned as a miss at the normal latency, with no counter or policer update
and no table error.

Register port
-------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them stable until ``reg_ack``, a one-cycle pulse that carries
``reg_rdata`` for a read. The master drops ``reg_req`` in the cycle after
``reg_ack``. The port takes a new request only after it has sampled
``reg_req`` low. After its own reset the port takes a request only once it has
sampled ``reg_req`` low during or after the reset, and the master must drop
``reg_req`` while ``rst_reg_n`` is low. A direct register is acknowledged
within 2 ``clk_reg`` cycles of ``reg_req`` rising once the port is free. The
port is free again 4 ``clk_core`` plus 5 ``clk_reg`` cycles after the
acknowledge of a COMMAND write, and 5 ``clk_reg`` cycles after ``rst_reg_n``
rises. A COMMAND write is acknowledged when the command has completed or been
aborted.

.. list-table:: Register map (word addresses)
   :header-rows: 1
   :widths: 18 16 8 58

   * - Address
     - Name
     - Access
     - Function
   * - 0x0000 to 0x0007
     - WINDOW0 to WINDOW7
     - RW
     - staging window, WINDOWi = window[32i+31 : 32i]
   * - 0x0008
     - COMMAND
     - RW
     - a write runs a command, and a read returns the last command word
   * - 0x0009
     - STATUS
     - RW
     - bit 0 command aborted (sticky, cleared by writing 1), bit 1 core in
       reset (live), other bits read 0
   * - others
     -
     -
     - read 0, writes ignored, acknowledged normally

The window and the command word are not reset. STATUS[0] is cleared only by
the register reset and by software, never by a core reset.

.. list-table:: Command word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [8:0]
     - index
   * - [19:16]
     - table
   * - [31]
     - write
   * - others
     - must be 0, ignored

.. list-table:: Tables
   :header-rows: 1
   :widths: 10 14 8 36 32

   * - Table
     - Name
     - Index
     - Write, data from the window
     - Read, response loaded into the window
   * - 0
     - root
     -
     - root = window[63:0]
     - [63:0] root
   * - 1
     - control
     -
     - control = window[31:0]
     - [31:0] control
   * - 2
     - status
     -
     - ignored
     - [0] table error, and the sticky bit is cleared by the read
   * - 3 + n, n = 1 to 5
     - tree level n
     - [7:0]
     - node = window[63:0]
     - [63:0] node
   * - 9
     - rule
     - [8:0]
     - rule = window[255:0], the rule's counter is cleared, and the old
       counter word is loaded into window[63:0] with the rest zero
     - [255:0] rule
   * - 10
     - counter
     - [8:0]
     - counter = window[63:0]
     - [63:0] old counter, and the counter is cleared
   * - 11
     - policer
     - [5:0]
     - tokens, rate and burst from window[23:0], [51:40] and [63:52],
       last tick = the command's T, the entry is touched
     - [63:0] current word, with no refill, not touched, not modified
   * - others, and levels n > L
     -
     -
     - no effect
     - all zero

Index bits above those in the Index column are ignored, and a table with no
entry there ignores the whole index. A read loads all 256 window bits, with
unused bits zero. A write other than a rule write leaves the window unchanged,
and so does an aborted command. Only one command is in flight at a time.

A command occupies one pipeline slot and travels the pipeline like a key. Its
access takes effect at the edge given below, counted from its slot as a key's
edges are counted from acceptance, and the core acknowledges it after the
command leaves edge 2L + 9.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Table
     - Access edge
   * - root, control
     - 1
   * - tree level n
     - 2n - 1
   * - rule SRAMs
     - 2L + 1
   * - status read
     - 2L + 4
   * - counters
     - read 2L + 5, write 2L + 7
   * - policers
     - read 2L + 5, write 2L + 9

Ordering and contention
-----------------------

The slot of a command is the edge that ends the one cycle of ``key_ready``
low. Keys accepted before the slot see the old contents of every table and
keys accepted after it see the new, counters and policers included. Where the
slot falls among keys is set by the clock crossing and is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Updates of one counter in consecutive cycles
     - Exact. Each update adds to the result of every earlier one.
   * - Updates of one policer, at any spacing
     - Exact. Each update starts from the tokens and last tick left by the
       previous one, by the rules above.
   * - Root or control write against keys
     - Atomic. Keys accepted before the slot use the old root and enable, and
       keys after it use the new. A new k applies to every timestamp taken
       after edge 1 of the slot, which includes keys accepted up to 2L + 4
       cycles before the slot. Timestamps across a change of k are on
       different scales, so the first update of an entry touched before the
       change refills by either rate << 15, as for an idle entry, or rate ×
       ((T - last) mod 2^16) with both timestamps as they stand. Later
       updates are exact.
   * - Tree level write against keys
     - Keys accepted before the slot read the old node and keys after it the
       new.
   * - Rule write against keys and updates of that rule
     - Keys before the slot use the old rule, and their counter updates are
       in the old counter word returned. Keys after it use the new rule and
       count from zero. No count is lost or counted twice.
   * - Counter read-and-clear against updates
     - Every update is counted once, in the value read when its key is ahead
       of the slot and in the cleared counter when it is behind.
   * - Counter write against updates
     - Updates ahead of the slot are overwritten. Updates behind it add to the
       written value.
   * - Policer write against keys
     - Updates ahead of the slot are overwritten. Keys behind it start from
       the written word, with last tick equal to the command's T.
   * - Policer read against keys
     - The word returned includes every update ahead of the slot and none
       behind it.
   * - Status read against table errors
     - Errors of keys ahead of the slot are returned and cleared. Errors of
       keys behind it stay set for the next read. None is lost or returned
       twice.
   * - A command against a core reset
     - The command is ended with ``reg_ack`` and STATUS[0] set, and it may or
       may not have run. A COMMAND written while the core is in reset is
       ended the same way. No command runs twice.
   * - A command against a register reset
     - The command may have run, and it runs once at most. A request that the
       reset cuts off (a window or COMMAND write, or a command's response
       into the window) may or may not take effect, and does so by the fifth
       ``clk_reg`` edge after ``rst_reg_n`` falls. An acknowledge for the
       command can still appear before that edge, and none appears after
       it.
   * - Both resets together
     - Each acts as it does alone. Once both have ended and the register side
       sees the core out of reset, the port is idle, the core is in its reset
       state, and STATUS reads 0 unless a COMMAND was written in between.
       Which reset ends first is free.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous at the port and active low.
Each goes through a two-flop synchronizer in its own domain, and a third flop
gives that domain's internal synchronous reset, which asserts and deasserts at
the third or fourth edge of the domain's clock after the port changes. Both
clocks must run through either reset. Each domain's internal reset reaches the
other domain through its own two-flop synchronizer, and STATUS[1] shows the
core's as seen by the register side.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Minimum length, both clocks running
     - Derived in
   * - ``rst_core_n``
     - 33 ``clk_core`` cycles and 4 ``clk_reg`` cycles
     - Numazu-FSE Specification, section Resets
   * - ``rst_reg_n``
     - 9 ``clk_reg`` cycles, and at least 3 ``clk_reg`` plus 24
       ``clk_core`` cycles
     - Numazu-FSE Specification, section Resets

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 22 44 34

   * - Port or state
     - ``rst_core_n``
     - ``rst_reg_n``
   * - ``key_ready``
     - low from the edge at which the internal reset asserts to the edge at
       which it deasserts
     - no effect
   * - ``res_valid``
     - results of keys in flight are dropped, as below
     - no effect
   * - ``res_data``
     - not reset, meaningful only with ``res_valid``
     - no effect
   * - ``reg_ack``, ``reg_rdata``
     - a pending command that has not completed ends with ``reg_ack`` and
       STATUS[0], within 4 ``clk_core`` plus 5 ``clk_reg`` cycles of the
       port falling
     - low from the fifth ``clk_reg`` edge after the port falls until a
       request is taken after the reset
   * - keys and a command in the pipeline
     - dropped, and their table, counter and policer accesses may or may not
       have been made
     - no effect, and a command already taken by the core runs on
   * - root, tree levels, rules, counter and policer words
     - not reset
     - not reset
   * - control register
     - 0x00000020 (lookup disabled, k = 2)
     - no effect
   * - sticky table error
     - cleared
     - no effect
   * - policer idle state
     - every entry idle
     - no effect
   * - cycle counter C
     - 0 in the first cycle with ``key_ready`` high
     - no effect
   * - WINDOW0 to WINDOW7, COMMAND
     - not reset
     - not reset
   * - STATUS[0]
     - set when a pending command has not completed, or a COMMAND is written
       during the reset
     - cleared
   * - STATUS[1]
     - 1 while the register side sees the core in reset
     - live
   * - command handshake
     - the core takes a request only after it has seen the request low after
       its reset
     - the port takes a request only after sampling ``reg_req`` low during or
       after the reset

A key accepted at edge E gives its result when E + 2L + 9 is not later than
the edge at which ``key_ready`` falls for a core reset. Every key accepted
after that, up to and including that edge, gives no result, which is at most
2L + 9 keys. Keys are accepted again from the edge at which ``key_ready``
rises, and they are misses until a control write sets lookup enable.
