# Numazu-FSE

Numazu-FSE is the flow-specification rule enforcement block of a DDoS mitigation router
ASIC, one slice per 6x100GbE port group. It accepts one 352-bit header key per core cycle,
walks a decision tree held in flops and five 256x64 SRAMs, verifies up to two candidate
rules of a 512-rule table against the key (BGP flow specification, RFC 8955 operators),
updates the winning rule's counters and token-bucket policer, and returns a 52-bit result
at a fixed latency of 19 cycles. Tables, counters and policers are reached by commands
through a register port on its own 250 MHz clock. The block is built flat in ASAP7 at
1.06 GHz (943 ps at SS, 0.63 V, 100 C) with 14 SRAMs.

![Placed layout](runs/layout.png)

The picture shows the placed database of the run named in the table below: tree levels 1
to 4 as facing pairs on the north edge, level 5 and the rule banks on the south edge, the
counter pairs in the east corners with the policer between them, key pins on the west
edge and result pins on the east edge.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 1,060 M lookups/s | 1000 keys per 1,000 cycles at 943 ps (1,060 M/s) | bench power_virus, fdeead8 |
| latency | at most 2L + 11 = 21 cycles | 19 cycles | bench power_virus, fdeead8 |
| cells | about 48,000 | 36,806 after synthesis, 38,182 placed | place_tree5_split, 0c903f5 |
| setup at SS, placed | within about 5% of 943 ps | WNS +19.6 ps after placement repair (-79.2 ps before it), ideal clocks | place_tree5_split, 0c903f5 |
| utilization at placement | 53% | 53.0% planned, 53.4% placed | place_tree5_split, 0c903f5 |
| aspect ratio | 1.6 | die 228.096 x 142.560 um (1.6) | place_tree5_split, 0c903f5 |
| SLVT share | at most 32% | 6.0% placed | place_tree5_split, 0c903f5 |
| hold at SS and FF | met | +20.1 ps at SS, -6.3 ps at FF after the clock tree (placement parasitics); -136 ps at global route | backend_cts_fix, 87c710d |
| static IR drop | 2.4% at the workload's power | not run yet | |

The design is not signed off. No routed database exists yet, so timing with extracted
parasitics, hold, clock slew, drop, DRC and LVS have no figure from a routed run. SRAM timing
rests on the kit's typical-only view with a 10% derate, so every slack figure through an SRAM
is an estimate. The run records in `runs/` give each figure with the commit it came from.

## Status

Closed: the specification (`doc/`), the reference model, the RTL at full size with
TREE_LEVELS 5, the testbench with twelve runs, and signoff's lock, design, bench, coverage and
mutant checks; the four-state check; constraints for the `func` and `shift` modes; the
floorplan, power grid, scan swap and placement, with setup met at SS after placement repair
and signoff's early checks passing on the placed database.

In progress: the back end. Scan stitching into 16 chains with a lockup latch, the chain flush
simulation, the clock tree and global route have run (`runs/backend_trial.rst`,
`runs/backend_cts_fix.rst`). After the tree, setup and hold are within a few ps at SS and FF
and the clock slew is within 60 ps at typical, but the tree is balanced against placement
estimates, and with global-route parasitics hold repair stalls at -136 ps. Detailed routing,
GDS, the drop analysis and a whole signoff run are open.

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
`make signoff`. CI (`.ci/run`) runs the test command, the four-state check, the flow through
global placement with its checks, and signoff's early checks on the placed database; it took
8 minutes on this machine.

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
