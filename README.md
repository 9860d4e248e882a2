# Numazu-FSE

Numazu-FSE is the flow-specification rule enforcement block of a DDoS mitigation router
ASIC, one slice per 6x100GbE port group. It accepts one 352-bit header key per core cycle,
walks a decision tree held in flops and five 256x64 SRAMs, verifies up to two candidate
rules of a 512-rule table against the key (BGP flow specification, RFC 8955 operators),
updates the winning rule's counters and token-bucket policer, and returns a 52-bit result
at a fixed latency of 19 cycles. Tables, counters and policers are reached by commands
through a register port on its own 250 MHz clock. The block is built flat in ASAP7 at
1.06 GHz (943 ps at SS, 0.63 V, 100 C) with 14 SRAMs.

![Routed layout](runs/layout.png)

The picture shows the final database of whole run 6 (`make image` on the timing ECO's database, with
the clock nets' wires drawn and the signal wires hidden): tree levels 1 to 4 as facing pairs on
the north edge, level 5 and the rule banks on the south edge, the counter pairs in the east
corners with the policer between them, key pins on the west edge and result pins on the east
edge. `runs/ir_map.png` is the static drop that the ir check found at the nominal bump map (VDD
on the left, VSS on the right, each scaled to its own worst drop, with the macro outlines), and
`runs/ir_map_shifted.png` the same at the shifted map.

## Targets and results

Figures from whole run 6 (`signoff run`, both modes, on the timing ECO's database from commit
00dbb22's flow, recorded in `runs/signoff.csv`), unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 1,060 M lookups/s | 1,060.4 M/s (1000 keys per 1,000 cycles at 943 ps) | whole run 6 |
| latency | at most 2L + 11 = 21 cycles | 19 cycles | whole run 6 |
| cells | about 48,000 | 36,792 after synthesis, 52,589 routed (hold buffers, tree, repair) | whole run 6 |
| setup, func, SS / TT / FF | met | +11.8 / +147.8 / +218.9 ps | whole run 6 |
| setup, shift, SS | met | +4.52 ns | whole run 6 |
| hold, func, SS / TT / FF | met | +16.1 / +18.7 / +10.1 ps | whole run 6 |
| hold, shift, SS / TT / FF | met | +16.1 / +18.7 / +10.1 ps | whole run 6 |
| slew, capacitance, fanout | met | met at every corner | whole run 6 |
| clock slew at TT | at most 60 ps | 42.9 ps (signoff's clocks check) | whole run 6 |
| clk_core skew, SS / TT / FF | (own measurement) | 78.3 / 51.6 / 49.1 ps, insertion 415 / 306 / 245 ps | `make signoff-own`, whole run 6 |
| die | aspect 1.6 | 228.096 x 142.560 um, 32,517 um2 | whole run 6 |
| utilization | 53% at placement | 54.0% placed (scan-stitched), 58.1% routed | `make signoff-own`, whole run 6 |
| SLVT share | at most 32% | 5.1% (2,663 of 52,589 cells) | `make signoff-own`, whole run 6 |
| static IR drop | 2.4% at the workload's power | VDD 2.75%, VSS 3.10% at the nominal bump map; 2.91% and 4.01% at the shifted map (open) | whole run 6, shifted run |
| DRC, LVS | clean | DRC clean in the deck's windows; LVS clean (signoff's trace of the GDS to the cells' pins; the kit has no LVS deck); the router's check clean | whole run 6 |
| power, power-virus workload | (figure) | 105.3 mW at TT, 92 mW of it in the SRAMs (Liberty clock power plus the specification's figures) | whole run 6 |

The design is not signed off: whole run 6 gives SIGNOFF OPEN with the static drop as the only
open check in `signoff/pending`. SRAM timing and power rest on the kit's typical-only views
(timing with a 10% derate), so every figure through an SRAM is an estimate. The drop is judged
at 105.3 mW, because the sign-off power check adds the specification's SRAM figures to the
2.85 mW per clock pin that the SRAMs' Liberty views charge; the specification's figures alone
give the SRAMs 35.8 mW. The drop with the SRAM power as the specification states it has not been
run, since the sign-off command cannot be told it. `runs/backend_eco.rst` and
`runs/backend_grid.rst` give each figure with its run.

## Status

Closed: the specification (`doc/`), the reference model, the RTL at full size with
TREE_LEVELS 5, the testbench with twelve runs, coverage and mutants in CI; the four-state
check; constraints for the `func` and `shift` modes; the floorplan, power grid, scan stitching
into 16 chains with a lockup latch, the clock tree, resistance-aware global route, detailed
route (no router violation, no open or short), the timing ECO (171 cells swapped to SLVT for
setup and 43 to RVT for hold, in place, no wire changed), GDS, DRC in the deck's windows, LVS;
setup and hold in both modes at every corner, slew; own measurements (SLVT share, utilization, clock skew and insertion, scan
flush), each seen to fail on a planted defect (`make own-bad`); the hand-off views (`make
views`).

Open (`signoff/pending` lists it with its figure): the static drop (3.10% against 2.4% at the
nominal map, 4.01% at the shifted map, worst at the register files in the east corners, with M8
and M9 at the rules' widest straps).

## Use

Tools needed on the path: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
Python 3.

The test command, which CI runs:

    make test

It runs `signoff run signoff/numazu_fse.toml --only lock,design,bench,coverage,mutants`.
Other targets: `make xcheck` (four-state check), `make synth`, `make floorplan`,
`make place`, `make check-place`, `make check-floorplan`, `make image`, and the back-end
stages `make scan`, `make cts`, `make grt`, `make route`, `make gds`, `make flush`,
`make eco` (timing ECO on the routed database), `make views` (hand-off views in
`build/numazu_fse/views`),
`make signoff` (the own measurements and the whole sign-off run; `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`), `make signoff-shifted` (power and drop at the shifted bump map),
`make own-bad` and `make ir-map`. From a clean checkout, `make eco` took 108 minutes on 8
threads, most of it in detailed routing, and rebuilt whole run 6's database to the byte; the
views take 2 minutes more. CI (`.ci/run`) runs the test command, the four-state check, the flow
through global placement with its checks, the own measurements on planted defects, and
signoff's early checks on the placed database. On a clean clone of commit 253b61b it took 9
minutes on this machine.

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
