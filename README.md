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

The picture shows the placed database of whole run 8 (`make image`): the macros labelled by unit
and the standard cells shaded by the unit that they belong to. Tree levels 1 to 4 sit as facing
pairs on the north edge, level 5 and the rule banks on the south edge, the counter pairs in the
east corners with the policer between them, the key pipe at the west pins and the result
registers at the east pins. `runs/ir_map_vdd.png` and `runs/ir_map_vss.png` are the static drop
at the shifted bump map, the worst one, at 1.25 times the power-virus power, red at the
specification's 3% of 0.7 V.

## Targets and results

Figures from whole run 8 (`make signoff SIGNOFF_ARGS=--record` and `make signoff-shifted`, both
modes, on the ECO database of commit 413df57, whose flow up to the ECO is a clean clone of
commit 9d4cbca; recorded in `runs/signoff.csv`), unless a row names another run.

| Target | Limit | Measured |
|---|---|---|
| throughput | 1,060 M lookups/s | 1,060.4 M/s (1,000 keys per 1,000 cycles at 943 ps) |
| latency | at most 2L + 11 = 21 cycles | 19 cycles |
| cells | about 48,000 (estimate) | 36,792 after synthesis, 48,971 routed (hold buffers, tree, repair) |
| setup, func, SS / TT / FF | met | +12.5 / +167.6 / +241.1 ps |
| setup, shift, SS | met | +4.54 ns |
| hold, func and shift, SS / TT / FF | met | +27.7 / +17.9 / +10.0 ps |
| slew, capacitance, fanout | met | met at every corner |
| clock slew at TT | at most 60 ps | 35.2 ps |
| port skew, `clk_core` | within 5% of the period (47.15 ps) of the mean | 41.8 ps at SS |
| die | aspect 1.6, 32,500 to 32,535 um2 | 228.096 x 142.560 um, 32,517 um2 |
| utilization | 53% at placement | 54.1% placed (scan-stitched), 57.2% routed (`make signoff-own`) |
| SLVT share | at most 32% | 5.4% (2,652 of 48,971 cells, `make signoff-own`) |
| static IR drop | 2.4% at the workload's power (3% at 1.25 times) | nominal map VDD 1.17%, VSS 1.60%; shifted map 1.25%, 2.27%; slice example maps at most 2.27% (`make ir-slices`) |
| DRC, LVS | clean | DRC clean (258 rules of the deck); LVS clean (signoff's trace of the GDS to the cells' pins, since the kit has no LVS deck); the router's check clean |
| power, power-virus workload | (figure) | 71.7 mW at TT, 58.7 mW of it in the macros |

The design is signed off: whole run 8 gives SIGNOFF PASS, with `signoff/pending` empty, and the
shifted bump map passes too. Release 1.0 is commit b8177e6: `signoff run signoff/numazu_fse.toml
--release` on whole run 8's database, in the same clone at that commit, gave SIGNOFF PASS (30
checks passed, among them rebuilt views, faults and the record; lock, frozen, antenna and levels
not applicable). The seven further bump maps of the integration notes' slice example pass as
well, the worst at 2.27% (VDD, first column at 35 um). The lock check was not applicable in that
run's clone, which has no locked limits beside it, and `signoff run --only lock` passes in the
project's checkout. SRAM timing and
power rest on the kit's typical-only views (timing with a 10% derate), so every figure through an
SRAM is an estimate. The power check charges each SRAM at least the specification's figure:
2.85 mW for a 256x64 SRAM and 5.70 mW for a register file from their Liberty clock power, and
3.5 mW for a 256x128 SRAM. `runs/backend_closure.rst` gives the run's figures, the drop probes
and the hold-buffer breakdown.

## Release 1.1 targets

Release 1.1 recovers power and area in the clock tree and the hold repair. Its figures below come
from whole run 9, a clean clone of commit 60aa426 (`make signoff SIGNOFF_ARGS=--record`), and
whole run 9b, whole run 9's routed database with the ECO of commit 63ea8d4, which balances the
clock again and mends slew (`runs/backend_clock_trace.rst`). Release 1.1 itself is not built yet:
it needs one clean build of the release commit, and neither run is that.

| Target | Release 1.0 | Whole run 9 | Whole run 9b |
|---|---|---|---|
| hold buffers, at most 4,200 | 8,380 | 3,198 | 3,198 |
| `clk_core` skew over every register at SS, at most 70 ps | 114.8 ps | 79.2 ps | 67.1 ps |
| power, power-virus workload at TT, below 71.7 mW | 71.7 mW | 71.3 mW | 71.3 mW |
| clock network power (sign-off's figure) | 4.23 mW | 4.13 mW | 4.16 mW |
| routed standard cells, below 48,971 | 48,971 | 43,639 | 43,639 |
| routed utilization, below 57.2% | 57.2% | 56.1% | 56.1% |
| port registers that the ECO's clock pass moves | 1 | 0 | none over 40 ps before it; the pass now balances every register |
| hold at FF from and to the ports, at least +15 ps | +10.2 ps (shift, `key_valid`) | +18.9 ps | +16.6 ps |
| setup at SS, func, at least +10 ps | +12.5 ps | +19.2 ps | +16.7 ps |
| hold met at SS and FF, both modes | +27.7 / +10.0 ps | +27.8 / +8.2 ps | +12.6 / +8.1 ps |
| slew, DRC | met | 1 pin 4.8 ps over at SS; DRC clean | met; DRC clean |
| drop, nominal map, VDD / VSS | 1.17% / 1.60% | 1.17% / 1.60% | 1.17% / 1.60% |
| drop, shifted map, VDD / VSS | 1.25% / 2.27% | not run | 1.26% / 2.27% |
| drop, slice example's seven further maps (`make ir-slices`), worst | 2.27% | not run | 2.27% |

Both runs end SIGNOFF FAIL on `rebuilt`, because the committed views are release 1.0's; run 9 also
fails `electrical` on the one slew pin.

## Status

Closed: the specification (`doc/`), the reference model, the RTL at full size with
TREE_LEVELS 5, the testbench with twelve runs, coverage, mutants and six planted faults; the
four-state check; constraints for the `func` and `shift` modes; the floorplan, the power grid
with its own grid over the register files, scan stitching into 16 chains with a lockup latch
and each chain ordered by clock leaf after the tree, the clock tree, global and detailed route,
the timing ECO (Vt swaps in place, no wire changed), GDS, DRC, LVS; setup and hold in both modes
at every corner, slew, port skew; the static drop at both bump maps; own measurements (SLVT
share, utilization, clock skew and insertion, hold buffers by path class, scan flush), each
seen to fail on a planted defect (`make own-bad`); the hand-off views (`make views`) with their
checks (`make views-check`, `make views-bad`).

Open: nothing in `signoff/pending`. Weaknesses found and listed: the testbench cannot see a
regression of the guard against a held command running twice after a register reset
(`tests/README.rst`); one control mutant in `fse_egress` survives; hold at FF is +10.0 ps inside
the block, where flat timing at the top can lose 4 to 6 ps (release 1.0; whole runs 9 and 9b
are at +8.2 and +8.1 ps inside the block and at least +15 ps on the port paths). The rise of the
`clk_core` skew in release 1.0 was traced to the tree builder's balance of gated branches
(`runs/backend_clock_trace.rst`).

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
(`NUM_CORES`) and took between about 2 and 5 hours on machines of one kind: 125 minutes for
whole run 7, 75 of them in detailed routing, and 4 hours 40 minutes for a rebuild of release 1.0
on another machine, 2 hours 38 minutes of them in detailed routing. CI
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
| `views/` | the abstract and the timing models of whole run 8, which sign-off compares with the ones `make views` builds |
