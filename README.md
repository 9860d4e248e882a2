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

The picture shows the routed database of whole run 3 (`make image` on the final database, with
the clock nets' wires drawn and the signal wires hidden): tree levels 1 to 4 as facing pairs on
the north edge, level 5 and the rule banks on the south edge, the counter pairs in the east
corners with the policer between them, key pins on the west edge and result pins on the east
edge. `runs/ir_map.png` is the static drop that the ir check found at the nominal bump map (VDD
on the left, VSS on the right, each scaled to its own worst drop, with the macro outlines), and
`runs/ir_map_shifted.png` the same at the shifted map.

## Targets and results

Figures from whole run 3 (`signoff run`, both modes, on the routed database of commit 5a8f303's
flow with the configuration of the commit that records it), unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 1,060 M lookups/s | 1,060.4 M/s (1000 keys per 1,000 cycles at 943 ps) | whole run 3 |
| latency | at most 2L + 11 = 21 cycles | 19 cycles | whole run 3 |
| cells | about 48,000 | 36,792 after synthesis, 49,570 placed and routed (hold buffers, tree, repair) | whole run 3 |
| setup at SS, func | met | -31.1 ps at SS (35 endpoints, open); +129 ps at TT, +200 ps at FF | whole run 3 |
| hold, func, SS / TT / FF | met | +21.0 / +16.0 / +3.3 ps | whole run 3 |
| hold, shift, SS / TT / FF | met | -77.3 / -60.6 / -59.4 ps, paths between `clk_reg` and `clk_core` (open) | whole run 3 |
| clock slew at TT | at most 60 ps | 45.9 ps | whole run 3 |
| clk_core skew, SS / TT / FF | (own measurement) | 64.7 / 47.2 / 41.1 ps, insertion 379 / 279 / 224 ps | `make signoff-own`, base database |
| die | aspect 1.6 | 228.096 x 142.560 um, 32,517 um2 | whole run 3 |
| utilization | 53% at placement | 53.8% placed (scan-stitched), 57.1% routed | `make signoff-own`, base database |
| SLVT share | at most 32% | 4.9% | `make signoff-own`, base database |
| static IR drop | 2.4% at the workload's power | VDD 6.29%, VSS 5.57% at the nominal bump map; 7.51% and 8.40% at the shifted map (open) | whole run 3, shifted run |
| DRC, LVS | clean | LVS clean (signoff's trace of the GDS to the cells' pins; the kit has no LVS deck); the router's check clean; DRC 11 markers of V7.M7.EN.1 in the 69 windows run (open) | whole run 3 |
| power, power-virus workload | (figure) | 105.2 mW at TT, 92.1 mW of it in the SRAMs | whole run 3 |

The design is not signed off: the last whole run ends SIGNOFF OPEN, with every miss in
`signoff/pending`. SRAM timing and power rest on the kit's typical-only views (timing with a 10%
derate, power with the specification's per-macro figures), so every figure through an SRAM is an
estimate. `runs/backend_route.rst` gives each figure with its run.

## Status

Closed: the specification (`doc/`), the reference model, the RTL at full size with
TREE_LEVELS 5, the testbench with twelve runs, coverage (99.4% of lines, 99.0% of branches) and
mutants in CI; the four-state check; constraints for the `func` and `shift` modes; the
floorplan, power grid, scan stitching into 16 chains with a lockup latch, the clock tree,
resistance-aware global route, detailed route (no router violation, no open or short), GDS,
LVS; own measurements (SLVT share, utilization, clock skew and insertion, scan flush), each seen
to fail on a planted defect (`make own-bad`).

Open (`signoff/pending` lists each with its figure): setup at SS in func mode (-31.1 ps) and hold in shift mode across the two clocks (-77.3 ps),
83 pins over the slew limit at SS, static drop (6.3% against 2.4%, worst at the register files
on the east edge), and 11 DRC markers where the M7 grid straps end on the M8 via arrays. The
timing ECO (`make eco`, `flow/eco.tcl`) repairs the timing and slew misses in its own session
and `flow/strap_ends.tcl` lengthens the strap ends, but the ECO's detailed route has twice
stopped on DRT-1231, so the routed database stands without it. The drop needs a denser grid
below M8 and a stronger macro grid at the register files, which takes a new floorplan.

## Use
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
`make eco` (timing ECO on the routed database; its detailed route stops on DRT-1231 so far),
`make signoff` (the own measurements and the whole sign-off run; `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`), `make signoff-shifted` (power and drop at the shifted bump map),
`make own-bad` and `make ir-map`. The back end takes about two and a half hours on 8 threads,
most of it in detailed routing (84 min). CI (`.ci/run`) runs the test command, the four-state
check, the flow through global placement with its checks, the own measurements on planted
defects, and signoff's early checks on the placed database; it took 11 minutes on this machine.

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
