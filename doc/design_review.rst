Numazu-FSE Design Review
========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported only the faults that they could show. Rows 1 to 14 are that
review's findings. Rows 15 to 20 come from a second review of the revised
plan, made the same way. Every fix is in the Numazu-FSE Specification or the
Numazu-FSE Interface.

The placement timing run is the run record "Placement after the select
split", in which no path of the policer met less than zero slack at SS. The
floorplan check has run on that placement. The rows that rest on the ir
check at both bump maps are closed by whole run 8 (run record "Closure"), in
which the drop is within the limit at both maps. Testbench runs are named by
their plusarg. A fault named
after a run is planted by the sign-off faults check, and that run catches it.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1. Root and control in the register domain
     - The 64-bit root took two 32-bit writes, so keys walked a root with one
       new and one old half, and a write reached the edge-1 logic with no
       synchronizer. The enable and prescaler crossed the same way. The 4 ns
       clock missed a one-cycle table-error pulse three times in four.
     - serious
     - Root and control are one-entry core tables, written by command in the
       command's own slot. Table error is sticky in the core and read by
       command.
     - test=root_swap, crossings check of whole run 10 (release 1.1), routed
       and signed off
   * - 2. Either-port term
     - The example port list {>= 137 AND <= 139 OR = 8080} hit source 53 with
       destination 40000 when each term took either port, where the standard
       misses. A "!= 80" term hit a non-first fragment.
     - serious
     - Each term has two compares, the port group is evaluated on each port
       and the results are ORed. Port, ICMP and TCP-flag groups are false
       without an L4 header.
     - test=directed
   * - 3. The example rule does not fit
     - Each /24 took three terms and the port list three more, nine in all
       against eight.
     - serious
     - Prefix form of the bitmask kind on an address word. The example takes
       seven terms, and the interface states which IPv6 rules must be split.
     - test=directed (192.0.2.0 and 192.0.2.255 hit, 192.0.1.255 and
       192.0.3.0 miss, source alike)
   * - 4. One-sided reset in mid-command
     - ``rst_reg_n`` of 4 cycles during a command: the late acknowledge was
       taken for the next command and every later answer was off by one. A
       core reset dropped the acknowledge before the register clock saw it,
       and the core ran the pending request again.
     - serious
     - The register side takes no request once its reset starts and leaves
       reset with its acknowledge synchronizer low. The core never
       acknowledges a request that fell in flight, and after its own reset
       takes a request only once it has seen it low. A command pending across
       a core reset ends with ``reg_ack`` and the sticky aborted bit.
       ``rst_reg_n`` was lengthened.
     - test=reset_crossing, test=reset_reg (fault
       ``reg_reset_skips_ack_wait``), test=reset_core, test=reset_both
   * - 5. ``key_ready`` into reset
     - A synchronous-reset ``key_ready`` stayed high up to the edge at which
       the reset applied, so a key was taken and then lost with no result.
     - serious
     - ``key_ready`` takes its next value from the synchronizer, so it falls
       at the edge at which the internal reset asserts. Keys in flight are
       dropped, as the interface states.
     - test=reset_core (fault ``key_ready_internal_reset``)
   * - 6. Policer refill in one stage
     - Subtract, 8x16 multiply, exponent shift and saturate in one stage took
       about 1,045 ps with every cell SLVT, against 943 ps.
     - serious
     - Elapsed ticks in one stage, the multiply over the next two, token write
       and result at edge 2L + 9. Latency is 2L + 9, and four policer updates
       are forwarded.
     - test=power_virus (latency 19 at five levels), test=back_to_back
       (faults ``counter_update_forward`` and ``policer_update_forward``),
       placement timing run (slow corner)
   * - 7. Register-file hot spot
     - Five register files drawing 15 mW at 1.25 times in about 1,400 um2,
       within one VDD bump's area, gave about 6% drop, or 3.3% with two
       bumps, against 3%.
     - serious
     - Counters split into two pairs on the north and south edges with the
       policer between them on the east edge. Uniform M8 and M9 mesh. Bump
       loads estimated by hand before the grid is built.
     - ir check at nominal and shifted bump maps on the routed database of
       whole run 8, with a grid of its own over each register file and the
       core's M5 at 2.7 um: 1.17% (VDD) and 1.60% (VSS) at the nominal map,
       1.25% and 2.27% at the shifted map, against 2.4%, worst at counter
       SRAM 1 (run record "Closure"). Each register file counts 5.7 mW, its
       Liberty clock power, above the specification's figure.
   * - 8. Grid tied to bump positions
     - One rail repeats every 100 um and the outline is about 227 um wide, so
       abutted slices see the bumps at offsets of 0, 27, 54 um and so on.
       Straps placed under nominal bumps lie 23 um or more from a bump in all
       but one slice.
     - serious
     - Uniform M8 and M9 mesh, independent of the bumps. Drop is signed off at
       the nominal map and at the map shifted by half a pitch in x and y, and
       the integration notes state both.
     - ir check at nominal and shifted bump maps on the routed database of
       whole run 8, both within the limit (see finding 7), and at the seven
       further maps of the integration notes' slice example
   * - 9. Idle policer over-granted
     - Rate 1 byte per tick, burst 1,044,480 bytes, empty bucket, next packet
       after 70,000 ticks: the full burst was granted where 70,000 bytes is
       correct, so a burst-and-pause pattern passed about eleven times the
       rate.
     - serious
     - An idle entry is refilled by min(burst, tokens + rate × 2^15).
       Configurations with burst at most rate × 2^15 are exact.
     - test=idle_refill (refill of 32,768 bytes after the pause)
   * - 10. Separate read and clear
     - A 28-bit packet count saturates in 0.25 s of one-rule flood, and the
       gap between a read and a clear lost about 35 packets a poll.
     - minor
     - A counter read clears in the same read-modify-write slot, and a rule
       write clears that rule's counter.
     - test=back_to_back (read-and-clear totals under traffic), test=tables
   * - 11. Internal node at the last level
     - An internal node at the last level was a table error, though the
       requirements give five window selects.
     - minor
     - A last-level cut indexes both rule banks (A[i], B[i]).
     - test=directed, test=random_a
   * - 12. Window past bit 351
     - Start 350 with width 4 read key bits 352 and 353, unknown in the RTL
       and arbitrary in the netlist.
     - minor
     - Key bits 352 and above read as 0.
     - test=directed, test=random_a
   * - 13. Channels and outline without hold buffers and scan
     - The macros have 139 to 267 signal pins (534 in a rule pair's channel),
       each input needs about five hold buffers, and the scan swap adds about
       480 um2, so an outline sized from the first synthesis ends at 56%.
     - minor
     - Channels sized from pin counts and hold buffers. The outline is taken
       from the area after the scan swap, with taps.
     - floorplan check (53.4% at placement), whole run 10 (release 1.1),
       routed and signed off, with 3,198 hold buffers and 56.1% utilization
       after routing
   * - 14. Policer loop in series
     - Select, add, clamp, compare and subtract in series took about 1,000 ps
       at SS with every cell SLVT.
     - minor
     - min(tokens + refill, burst) computed beside tokens + refill - length
       in carry-save form, with the verdict from the sign bits.
     - test=back_to_back, placement timing run (slow corner)
   * - 15. Terms of the wrong protocol
     - ICMP, port and TCP-flag terms matched packets of another protocol on
       whatever the parser left in those key fields, for example a TCP-flag
       term on a UDP packet.
     - serious
     - Each group is gated by protocol: ports on 6 or 17, TCP flags on 6,
       ICMP on 1, or on 58 with the IPv6 flag.
     - test=directed (fault ``tcp_flags_any_protocol``)
   * - 16. Reset synchronizer's first stage drove logic
     - A metastable release could accept a key that the still-active internal
       reset then cleared.
     - serious
     - ``key_ready`` and the register port's refusal come from the second
       stage and the internal reset from a third flop. Each minimum reset
       length gained a cycle.
     - test=reset_core, test=reset_reg, test=reset_crossing
   * - 17. Held command run twice
     - After a register-side reset the port took the still-held ``reg_req``
       again, so the command ran twice.
     - serious
     - The master drops ``reg_req`` during ``rst_reg_n``, and the port takes
       no request until it has sampled ``reg_req`` low during or after the
       reset. The interrupted command may have run.
     - test=reset_reg, test=reset_crossing
   * - 18. Lookup enable without a reset value
     - After a core reset, keys ran against an unknown enable.
     - serious
     - The enable resets to 0 with the core reset. Keys accepted while it is
       0 are returned as misses at the normal latency, with no updates.
     - test=reset_core, test=directed
   * - 19. Rewrite of a live rule
     - Rewriting a live rule cleared its counter and discarded counts not yet
       read.
     - minor
     - The rule write returns the old counter word in the response, for
       software to add to the rule's total.
     - test=directed
   * - 20. Forwarded policer refill with a short tick
     - With a tick shorter than four cycles, a forwarded update could lie
       more than one tick after the previous one and lost the refill beyond
       one tick's rate.
     - serious
     - The minimum tick shift k is 2, and smaller values act as 2.
     - test=back_to_back, test=directed (fault ``short_tick_shift``)

The review found these sound: the stage map and one key per cycle, command
ordering against keys at every table, the forwarding distances, the field
widths of the node, rule, action, result, counter and policer words, the stage
budgets of 740, 615 and 710 ps, the fit of the ASAP7 library (scan flops
without reset, ICG with SE, ``DLLx1`` as lockup latch), the macro area, the
pins per edge, and the scaling of the drop limit to 2.4%.
