# Numazu-FSE

Numazu-FSE is the flow-specification rule enforcement block of a DDoS mitigation router
ASIC, one slice per 6x100GbE port group. It accepts one 352-bit header key per core cycle,
walks a decision tree held in flops and five 256x64 SRAMs, verifies up to two candidate
rules of a 512-rule table against the key (BGP flow specification, RFC 8955 operators),
updates the winning rule's counters and token-bucket policer, and returns a 52-bit result
at a fixed latency of 19 cycles. Tables, counters and policers are reached by commands
through a register port on its own 250 MHz clock. The block is built flat in ASAP7 at
1.06 GHz (943 ps at SS, 0.63 V, 100 C) with 14 SRAMs, and carries spare cells for a
metal-only change.

![Floorplan](runs/layout.png)

The picture shows the placed database of whole runs 13 to 16, which share it (`make image`): the
macros labelled by unit, the standard cells shaded by the unit that they belong to, and the spare
clusters as black squares. Tree levels 1 to 4 sit as facing pairs on the north edge, level 5 and the
rule banks on the south edge, the counter pairs in the east corners with the policer between them,
the key pipe at the west pins and the result registers at the east pins. `runs/ir_map_vdd.png` and
`runs/ir_map_vss.png` show the static drop at slice 5's bump map, the worst for VSS, at 1.25 times
the power-virus power, red at the specification's 3% of 0.7 V.

## Targets and results

Release 1.0 is commit b8177e6 (whole run 8). Release 1.1 is commit c7503df: whole run 10 built a
clean clone of f5e324f in one piece, and `signoff run signoff/numazu_fse.toml --release` passed at
the release commit on the same database. Release 1.2, which adds spare cells, has not been released.
Whole run 16 is the database that main builds. Whole run 14 rebuilt whole run 13's checkout from the
tree stage on at dbf026a (`runs/backend_tree_balance.rst`). A copy of that checkout was pulled to
ea8e281, which adds a wire repair and a second detailed route to the timing ECO, and make rebuilt the
ECO and what follows it (`runs/backend_eco_wires.rst`). `make signoff SIGNOFF_ARGS=--record` ran on
the result. Limits that a release added apply from that release on. The last column names what fails
when a limit is missed: sign-off (`signoff`), the testbench in sign-off's bench and gatesim checks,
an own measurement of `make signoff` (`own`), the release bars on sign-off's figures (`bars`), the
drop at the other bump maps (`ir-maps`), or nothing.

| Target | Limit | 1.0 | 1.1 | whole run 16 | Fails on a miss |
|---|---|---|---|---|---|
| throughput | 1,060 M lookups/s | 1,060.4 M/s | 1,060.4 M/s | 1,060.4 M/s | signoff, testbench |
| latency | at most 2L + 11 = 21 cycles | 19 cycles | 19 cycles | 19 cycles | signoff, testbench |
| cells | about 48,000 (estimate); below 48,971 from 1.1 | 48,971 routed | 43,639 routed | 44,927 routed, 945 of them spares | own |
| setup, func, SS / TT / FF | met; at least +10 ps at SS from 1.1 | +12.5 / +167.6 / +241.1 ps | +16.7 / +162.9 / +235.2 ps | +10.9 / +165.1 / +235.4 ps | signoff; bars |
| setup, shift, SS | met | +4.54 ns | +4.66 ns | +3.19 ns (`scan_en` to a clock gate's test enable) | signoff |
| hold, both modes, SS / TT / FF | met | +27.7 / +17.9 / +10.0 ps | +12.6 / +9.5 / +8.1 ps | +26.4 / +16.1 / +9.4 ps | signoff |
| hold at FF on port paths, both modes | at least +15 ps from 1.1 | +10.2 ps | +16.6 ps from, +43.0 ps to the ports | +18.1 ps from (`key_data[273]`), +43.1 ps to the ports | own |
| slew, capacitance, fanout | met | met | met | met | signoff |
| a buffer at each switching port | met | met; `scan_en` held, not judged | met; `scan_en` held, not judged | met | signoff |
| clock slew at TT | at most 60 ps | 35.2 ps | 36.5 ps | 35.3 ps | signoff |
| port skew, `clk_core`, SS | within 47.15 ps of the mean | 41.8 ps | 30.5 ps | 33.7 ps | signoff |
| every register clocked, both modes | met | no own check | no own check | met (8,534 clock pins at placement) | own, CI |
| `clk_core` skew over every register, SS | at most 70 ps from 1.1 | 114.8 ps | 67.1 ps | 57.8 ps | own |
| hold buffers | at most 4,200 from 1.1 | 8,380 | 3,198 | 3,602 | own |
| the ECO's clock pass finds no register to fix | from 1.1 | 1 port register | not met: 23 groups | not met: chain 15's lockup latch at +37.4 ps, its swaps taken back | nothing; recorded only |
| die | aspect 1.6, 32,500 to 32,535 um2 | 228.096 x 142.560 um | the same | the same | signoff |
| utilization, placed / routed | 53% placed; at most 57.2% routed from 1.1 | 54.1% / 57.2% | 54.1% / 56.1% | 54.1% / 56.5% | CI (53 +- 1.5% at global placement); own |
| SLVT share | at most 32% | 5.4% | 6.3% | 6.0% | own |
| static drop, VDD / VSS | 2.4% at the workload's power, at every map | nominal 1.17 / 1.60%, shifted 1.25 / 2.27% | nominal 1.17 / 1.60%, shifted 1.26 / 2.27%, maps of the 230 um example at most 2.27% | nominal 1.17 / 1.60%, shifted 1.26 / 2.27%, slices 1 to 7 at most 2.14 / 2.36% | signoff; ir-maps |
| DRC, LVS | clean | clean | clean | clean | signoff |
| power, power-virus workload, TT | at most 71.7 mW from 1.1 | 71.7 mW (clock 4.23 mW) | 71.3 mW (clock 4.16 mW) | 71.3 mW (clock 4.02 mW) | bars |
| spare clusters | every point within 20 um of a whole cluster, at most 2% of the cell area | none | none | 63 clusters, 19.65 um at the worst point, 1.86% of 6,824 um2 | own |

The sign-off of releases 1.0 and 1.1 did not include the corrected checks. Its drop could fail only
at the nominal map, the shifted map ran beside it, and release 1.1's slice maps, typed from the
230 um example, could not fail. The project's own shift-mode measurements read the constraint
that held the `scan_en` port at 1, under which OpenSTA clocks no register behind a clock gate, and
with the port held no port buffer was judged at `scan_en`. The release bars were recorded and not
checked. Sign-off 1.6d times the registers behind the gates under either constraint.

Each of the build's 63 clusters holds two `SDFHx1_ASAP7_75t_L`, two `INVx1_ASAP7_75t_R`, two
`NAND2x1_ASAP7_75t_R`, two `NOR2x1_ASAP7_75t_R` and one each of `AND2x2`, `OR2x2`, `AOI22x1`,
`OAI22x1`, `XOR2x2`, `BUFx8` and `TIELOx1` (all `_ASAP7_75t_R`): 126 flops, 126 inverters, 126
NAND2, 126 NOR2, 63 of each other type and 63 tie cells, 945 cells in all. SRAM timing and power
rest on the kit's typical-only views (timing with a 10% derate), so every figure through an SRAM is
an estimate. DRC ran the deck's 258 rules, and LVS is signoff's trace of the GDS to the cells'
pins, since the kit has no LVS deck.

## Release notes

**1.2** adds spare cells to the base layers, so that a functional fix after the base layers are
fixed needs only a metal change. The specification's section on spare cells gives the cluster's
mix, its placement and the rules for such a change. `flow/spares.tcl` places the clusters as fixed
cells after global placement, and after every later stage `flow/measure/spares.tcl` checks that each
spare is where it was placed, with its cell, its tie and its open output, and stops the flow if
not. CI's placement check runs the same check and sees it fail on a removed cluster and on a cut
tie. The RTL, outline, floorplan, grid and constraints are release 1.1's. The clusters moved the
legalized placement a little (the average move stayed at 0.2 um), and what followed changed with
it: skew fell by 3.9 ps, hold at FF inside the block rose from +8.1 to +10.0 ps, and setup at SS
fell by 2.0 ps; the key delay line took 383 more hold buffers, one wire of 141 um ended 5 ps over
the slew limit, and one scan input's hold path fell below the port margin. The worst paths of whole
run 11, with what limits each, are in `runs/backend_spares.rst`.

**1.1** rebuilt the clock tree stage, the hold repair and the ECO's clock balance. Each clock gate
and each ungated buffer that drives registers moves to the tree net that brings its registers
nearest the mean, `clk_reg`'s root is delayed to `clk_core`'s mean, hold repair may use the
library's delay cells, each scan chain ends on the clock leaf nearest the mean, and the ECO balances
the clock again on extracted parasitics. Hold buffers fell from 8,380 to 3,198 and skew from 114.8
to 67.1 ps. The target that the ECO's clock pass finds no register to fix was missed after three
attempts, which `runs/backend_clock_trace.rst` describes.

**1.0** was the first signed-off release: the design at full size with five tree levels, both modes
closed at every corner, the drop within its limit at both bump maps, and the hand-off views.

## Status

Release 1.1 (c7503df) is signed off and is the release to hand off. Whole run 16, the database that
main builds, gave SIGNOFF PASS (30 checks passed; lock, frozen, antenna and levels not applicable)
in `signoff run signoff/numazu_fse.toml` after the pending rows that it no longer failed were taken
out of `signoff/pending`, which is now empty. The run of `make signoff` before that read the same
verdict but for those two stale rows, and there the release bars, the drop at all nine maps and
every own measurement passed (`runs/backend_eco_wires.rst`). `make signoff` was not run again from
a clean checkout after the rows were removed.

Setup at SS in func (+10.9 ps against the bar of +10 ps) is met by less than 1 ps. The spare targets
are met. Weaknesses found and listed: the testbench cannot see a regression of the guard against a
held command running twice after a register reset (`tests/README.rst`); one control mutant in
`fse_egress` survives; the short-tick clamp in `fse_policers` is duplicated; the timing models take
input setup and hold at zero input slew; the target that the ECO's clock pass finds no register to
fix is open after three attempts (`runs/backend_clock_trace.rst`); the drop at slice 5's map is
2.36% against 2.4% on VSS, 2.96% of 0.7 V at 1.25 times the power; the timing ECO's second
detailed route takes 67 minutes, because every net is routed again.

## Use

Tools needed on the path: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
Python 3, and KLayout's Python module (`PYTHON_EXE`) for the floorplan picture.

The test command, which CI runs, is `make test`. It runs
`signoff run signoff/numazu_fse.toml --only lock,design,bench,coverage,mutants`. CI (`.ci/run`)
also runs the four-state check, the flow through global placement with its checks (the spare
check among them), the own measurements on planted defects, and signoff's early checks.

`make signoff` builds everything from a clean checkout on 8 threads (`NUM_CORES`) and runs the own
measurements with their planted defects, the hand-off views and their checks, the whole sign-off run
at the nominal bump map (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the release bars on its
figures (`release-bars`), and the power and drop checks at the shifted map and the maps of slices 1
to 7 (`ir-maps`, two at a time). It fails when any of them fails. Whole run 11 took 109 minutes to
the own measurements. In whole run 14 the flow from the tree stage to the routed database took 88
minutes (detailed routing 67). In whole run 16 the timing ECO with its second detailed route took
75 minutes, and the own measurements, views, sign-off and maps about 45 more. Other targets: the flow's stages (`synth`, `floorplan`, `place`, `scan`, `cts`, `grt`,
`route`, `gds`, `eco`), `views`, `views-check`, `views-bad`, `check-place`, `check-place-bad`,
`check-floorplan`, `own-bad`, `port-hold`, `clock-trace`, `flush`, `xcheck`, `worst-paths`, `image`,
`ir-map`, `ir-map-rails`, `bumps` (every map's power sources, from the floorplan) and
`bump-currents`. Three targets show a gate failing on a planted input and are not part of
`make signoff`: `ir-bad` (the drop gate at three maps with a scratch limits copy at 1.0%), `bars-bad` (the
release bars on a copied report) and `check-place-bad` (in CI). The hand-off views go to
`build/numazu_fse/views`.

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `models/` | behavioural models of the four SRAM macro types |
| `tb/`, `tests/` | the testbench, its vector files, the four-state check, the scan flush and planted defects |
| `model/` | the reference model and the vector generator |
| `flow/` | constraints, the Tcl flow library and the own measurements |
| `signoff/` | the signoff configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records, pictures and the sign-off record |
| `views/` | the abstract and the timing models of whole run 16, which sign-off compares with the ones `make views` builds (sign-off's rebuilt check passed on whole run 16) |
