# Numazu-FSE

Numazu-FSE is the flow-specification rule enforcement block of a DDoS mitigation router
ASIC, one slice per 6x100GbE port group. It accepts one 352-bit header key per core cycle,
walks a decision tree held in flops and five 256x64 SRAMs, verifies up to two candidate
rules of a 512-rule table against the key (BGP flow specification, RFC 8955 operators),
updates the winning rule's counters and token-bucket policer, and returns a 52-bit result
at a fixed latency of 19 cycles. Tables, counters and policers are reached by commands
through a register port on its own 250 MHz clock. The block is built flat in ASAP7 at
1.06 GHz (943 ps at SS, 0.63 V, 100 C) with 14 SRAMs.

![Floorplan](runs/layout.png)

The picture shows the placed database (`make image`), which is the same in releases 1.0 and 1.1:
the macros labelled by unit and the standard cells shaded by the unit that they belong to. Tree
levels 1 to 4 sit as facing pairs on the north edge, level 5 and the rule banks on the south edge,
the counter pairs in the east corners with the policer between them, the key pipe at the west pins
and the result registers at the east pins. `runs/ir_map_vdd.png` and `runs/ir_map_vss.png` are the
static drop at the shifted bump map, the worst one, at 1.25 times the power-virus power, red at the
specification's 3% of 0.7 V.

## Targets and results

Release 1.1 is commit c7503df. Its figures come from whole run 10, one clean clone of commit
f5e324f built in one piece: `make signoff SIGNOFF_ARGS=--record`, `make signoff-shifted` and
`make ir-slices`, and then `signoff run signoff/numazu_fse.toml --release` at the release commit on
the same database. The release commit differs from f5e324f in the committed views, the run's
record, the documents and the clock trace's own script, which `make clock-trace` ran again on the
run's database. Release 1.0 is commit b8177e6, from whole run 8.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| throughput | 1,060 M lookups/s | 1,060.4 M/s | 1,060.4 M/s (1,000 keys per 1,000 cycles at 943 ps) |
| latency | at most 2L + 11 = 21 cycles | 19 cycles | 19 cycles |
| cells | about 48,000 (estimate) | 48,971 routed | 43,639 routed (36,792 after synthesis) |
| setup, func, SS / TT / FF | met | +12.5 / +167.6 / +241.1 ps | +16.7 / +162.9 / +235.2 ps |
| setup, shift, SS | met | +4.54 ns | +4.66 ns |
| hold, func and shift, SS / TT / FF | met | +27.7 / +17.9 / +10.0 ps | +12.6 / +9.5 / +8.1 ps |
| slew, capacitance, fanout | met | met at every corner | met at every corner |
| clock slew at TT | at most 60 ps | 35.2 ps | 36.5 ps |
| port skew, `clk_core` | within 5% of the period (47.15 ps) of the mean | 41.8 ps at SS | 30.5 ps at SS |
| die | aspect 1.6, 32,500 to 32,535 um2 | 228.096 x 142.560 um, 32,517 um2 | the same |
| utilization | 53% at placement | 54.1% placed, 57.2% routed | 54.1% placed, 56.1% routed |
| SLVT share | at most 32% | 5.4% (2,652 cells) | 6.3% (2,764 cells) |
| static IR drop, VDD / VSS | 2.4% at the workload's power (3% at 1.25 times) | nominal map 1.17% / 1.60%, shifted 1.25% / 2.27%, slice example at most 2.27% | nominal map 1.17% / 1.60%, shifted 1.26% / 2.27%, slice example at most 2.27% |
| DRC, LVS | clean | clean | clean |
| power, power-virus workload | (figure) | 71.7 mW at TT, 58.7 mW of it in the macros | 71.3 mW at TT, 58.7 mW of it in the macros |

The design is signed off. Whole run 10 gives SIGNOFF PASS at the release commit (30 checks
passed, among them rebuilt views, faults and the record; lock, frozen, antenna and levels not
applicable), with `signoff/pending` empty, and the shifted map and the seven further maps of the
integration notes' slice example pass as well. The lock check is not applicable in a clone that has
no locked limits beside it, and `signoff run --only lock` passes in the project's checkout. DRC ran
the deck's 258 rules. LVS is signoff's trace of the GDS to the cells' pins, since the kit has no
LVS deck. SRAM timing and power rest on the kit's typical-only views (timing with a 10% derate), so
every figure through an SRAM is an estimate. The power check charges each SRAM at least the
specification's figure: 2.85 mW for a 256x64 SRAM and 5.70 mW for a register file from their
Liberty clock power, and 3.5 mW for a 256x128 SRAM. The run records are `runs/backend_closure.rst`
for release 1.0 and `runs/backend_clock_trace.rst` for release 1.1.

## Release 1.1 targets

Release 1.1 recovers power and area in the clock tree and the hold repair. Each figure is measured on
the final database by the project's own scripts (`make signoff-own`, `make port-hold`,
`make clock-trace`) or by sign-off.

| Target | Release 1.0 | Release 1.1 |
|---|---|---|
| hold buffers, at most 4,200 | 8,380 | 3,198 (key delay line 1,100, input ports 833, scan 457, gate inputs 144, SRAM inputs 110, crossings 9 and 251 more shared with gate inputs, 294 in other or shared classes) |
| `clk_core` skew over every register at SS, at most 70 ps | 114.8 ps | 67.1 ps (60.5 at TT, 56.7 at FF) |
| power, power-virus workload at TT, below 71.7 mW | 71.7 mW | 71.3 mW |
| clock network power (sign-off's figure) | 4.23 mW | 4.16 mW |
| routed standard cells, below 48,971 | 48,971 | 43,639 |
| routed utilization, below 57.2% | 57.2% | 56.1% |
| the ECO's clock pass finds no register to fix | 1 port register | not met: no port register, but 23 groups of inner registers up to 49.1 ps from the mean (35 clock cells swapped) |
| hold at FF from and to the ports, at least +15 ps | +10.2 ps | +16.6 ps from ports, +43.0 ps to ports (func); +18.9 and +47.9 ps (shift) |
| setup at SS, func, at least +10 ps | +12.5 ps | +16.7 ps |
| hold met at SS and FF, both modes | +27.7 / +10.0 ps | +12.6 / +8.1 ps |
| port skew, slew, DRC | met | met |
| drop within 2.4% at both maps and every slice map | at most 2.27% | at most 2.27% |
| bump currents and grid in the integration notes | | bump currents renewed; the grid did not change |

The ECO's clock pass was widened in release 1.1 to balance every register on the extracted
database, not only the port registers, and the skew target rests on it. With release 1.0's ECO,
which moves only port registers, the same flow gives 79.2 ps at SS (whole run 9). Of the five
tree-stage attempts in `runs/backend_clock_trace.rst` (runs A, C, E, F and G, judged at the tree
with estimated parasitics), E is the one built here. G, the second attempt, was routed from the
same placement: its tree left the ECO's clock pass two sinks (the lockup latch of scan chain 15 at
+44.9 ps and one verifier register at +36.2 ps) and gave 58.7 ps at SS after the ECO, but it took
123 more hold buffers, 27 ps of setup before the ECO and one slew pin that the ECO could not mend,
so it was not built as the release. Run H, the third attempt, gave the wider reach only to
branches more than 15 ps late. It left fewer branches late at the tree stage than E, but one
register 48.5 ps late and 70.7 ps of skew, so it was stopped before detailed routing. The target on
the ECO's clock pass stays open after three attempts, with release 1.1's figure above. The tree
stage leaves the counters' and the key pipeline's last gates 30 to 45 ps late, and why no earlier
feed serves them has not been traced.

## Release notes

Release 1.1 changes the clock tree stage, the hold repair and the ECO. The RTL, the outline, the
floorplan, the power grid and the constraints are release 1.0's. The trace of release 1.0's tree
(`runs/backend_clock_trace.rst`) found three causes of its skew and its hold buffers, and each
change below answers one of them.

* The tree builder balanced gated branches coarsely, leaving small gated branches 20 to 50 ps late
  and the large key-pipeline branches about 20 ps early. After the tree is built, each clock gate
  and each ungated buffer that drives registers is now moved to the tree net that brings its
  registers nearest the mean, and early branches take buffers at their head. With release 1.0's
  ECO, skew at SS fell from 114.8 to 79.2 ps (whole run 9).
* `clk_reg` sat about 130 ps ahead of `clk_core`, which shift mode times in phase across the
  command crossings. Its root now takes buffers until its registers reach `clk_core`'s mean.
* Hold repair could only use BUFx2, about 50 ps each. It may now use the library's delay cells
  (HB1xp67 to HB4xp67), with a margin of 10 ps and 10 ps more on the data ports, so that the
  block's ports keep at least +15 ps at FF for the top's flat timing. Each scan chain now ends on
  the clock leaf nearest the mean, since its last register drives `scan_out`.
* The ECO balances the clock again with extracted parasitics, taking SLVT for clock cells that
  drive only late registers and RVT for those that drive only early ones, and mends slew where a
  driver can be swapped. Skew at SS fell from 79.2 to 67.1 ps and hold at SS from +27.8 to +12.6 ps.

Together, these changes took the hold buffers from 8,380 to 3,198. By class, release 1.0 to 1.1:
gate inputs 2,115 to 144, input ports 1,744 to 833, key delay line 1,628 to 1,100, scan 1,304 to
457, crossings 794 to 9 (and 251 shared with gate inputs). Cells fell from 48,971 to 43,639, which
cut the routed utilization from 57.2% to 56.1% and the power at TT from 71.7 to 71.3 mW, 0.07 mW of
it in the clock network. Setup at SS gained 4.2 ps, and port skew fell by 11.3 ps. Hold at FF inside the
block fell from +10.0 to +8.1 ps, while every port path keeps at least +16.6 ps. The drop moved by
at most 0.01% and the bump currents by at most 0.4 mA. The committed views are release 1.1's.

## Status

Closed: the specification (`doc/`), the reference model, the RTL at full size with
TREE_LEVELS 5, the testbench with twelve runs, coverage, mutants and six planted faults; the
four-state check; constraints for the `func` and `shift` modes; the floorplan, the power grid
with its own grid over the register files, scan stitching into 16 chains with a lockup latch
and each chain ordered by clock leaf after the tree, the clock tree with its balance at the branch
heads, global and detailed route, the timing ECO (Vt swaps in place, no wire changed), GDS, DRC,
LVS; setup and hold in both modes at every corner, slew, port skew; the static drop at both bump
maps; own measurements (SLVT share, utilization, clock skew and insertion, hold buffers by path
class, hold on the port paths, scan flush), each seen to fail on a planted defect (`make
own-bad`); the hand-off views (`make views`) with their checks (`make views-check`, `make
views-bad`).

Open: nothing in `signoff/pending`. The release 1.1 target on the ECO's clock pass is not met
after three attempts (see above). Weaknesses found and listed: the testbench cannot see a
regression of the guard against a held command running twice after a register reset
(`tests/README.rst`); one control mutant in `fse_egress` survives; hold at FF inside the block is
+8.1 ps, where flat timing at the top can lose 4 to 6 ps (the port paths keep at least +16.6 ps).

## Use

Tools needed on the path: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
Python 3, and KLayout's Python module (`PYTHON_EXE`) for the floorplan picture.

The test command, which CI runs:

    make test

It runs `signoff run signoff/numazu_fse.toml --only lock,design,bench,coverage,mutants`.
Other targets: `make xcheck` (four-state check), `make synth`, `make floorplan`,
`make place`, `make check-place`, `make check-floorplan`, `make image`, and the back-end
stages `make scan`, `make cts`, `make grt`, `make route`, `make gds`, `make flush`,
`make eco` (timing ECO on the routed database), `make views` (hand-off views in
`build/numazu_fse/views`), `make views-check` and `make views-bad` (the views against the
layout, and on planted defects), `make signoff` (the own measurements and the whole sign-off
run; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), `make signoff-shifted` (power and drop
at the shifted bump map), `make ir-slices` (the drop at the bump maps of the integration notes'
slice example), `make ir-map`, `make ir-map-rails`, `make bump-currents`, `make bumps`,
`make bumps-slices`, `make own-bad`, `make port-hold` (hold at FF on the port paths) and
`make clock-trace` (the `clk_core` tree by branch and the hold buffers by branch). From a clean checkout, `make signoff` runs on 8 threads
(`NUM_CORES`) and took between about 2 and 5 hours on machines of one kind: 139 minutes for
whole run 10 (release 1.1), 77 of them in detailed routing, 125 minutes for whole run 7, and
4 hours 40 minutes for a rebuild of release 1.0 on another machine, 2 hours 38 minutes of them in
detailed routing. CI
(`.ci/run`) runs the test command, the four-state check, the flow through global placement with
its checks, the own measurements on planted defects, and signoff's early checks on the placed
database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `models/` | behavioural models of the four SRAM macro types |
| `tb/`, `tests/` | the testbench, its vector files and their generator's output, the four-state check |
| `model/` | the reference model and the vector generator |
| `flow/` | constraints, the Tcl flow library and its checks |
| `signoff/` | the signoff configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |
| `views/` | the abstract and the timing models of release 1.1 (whole run 10), which sign-off compares with the ones `make views` builds |
