# Maybole-DTC

Maybole-DTC is the lossless depth tile codec of one depth-cache slice. It
compresses the 8x8 tiles of 24-bit depth that the depth cache evicts, with up
to three exact planes a tile, writes them to memory as one 64-byte sector
(or three raw sectors) with a 4-bit code per tile in a metadata cache, and
expands them again on a fill. It also carries the render back end's 544-bit
color write bus from the south edge to the north edge through two stages.
The block is hardened flat on ASAP7 at 1.0 GHz with seven SRAM macros.

![layout](doc/layout.png)

The picture shows the routed cells (blue) and the seven macros (grey) of run 05: the three eviction staging macros along the north edge near the west, the two fill staging macros on the south edge facing one channel, and the metadata and tag macros at the north-east corner. It is written by `make picture`.

## Targets and results

The layout figures come from run 05 in `runs/`, on the RTL of commit
1d6818f, with the flow as of commit 6aba6f2; the tie fanout fix that came
after it is not in run 05's layout. The bench, coverage and mutant figures
come from run 05's second whole sign-off run. `dtc` is the only level and
it is flat, so flat timing is the sign-off's own timing. The design is
**not signed off**: that run ends `SIGNOFF OPEN` (26 checks pass; slack,
electrical and goals are open), and every failing item stands in
`signoff/pending` with its figure.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.000 ns in `func`, 5.000 ns in `shift` | setup WNS -55.6 ps at SS in `func` (126 endpoints, TNS -1.745 ns); +150.2 ps at TT, +199.1 ps at FF; `shift` +3.94 ns at SS | sign-off, run 05 |
| hold | met at every corner | -44.5 ps at SS, -35.7 at TT, -33.3 at FF in both modes (510 endpoints at FF, TNS -3.178 ns) | sign-off, run 05 |
| setup and hold uncertainty | 30 ps and 8 ps, OCV 5% (10% on SRAMs) | in the SDC; the sdc, exceptions and constrained checks pass | sign-off, run 05 |
| clock tree | built, propagated | insertion 437.9 to 579.8 ps at SS (10th to 90th percentile 488 to 527 ps), SRAMs 27 to 43 ps ahead of the flops' mean; slowest clock pin slew 56.7 ps; the clocks check passes | `make clock_tree_report`, sign-off, run 05 |
| eviction rate | 16 cycles a tile (the requirements accept 24 at 32 lanes) | 16.00 | bench `workload` |
| fill rate, compressed | 4 cycles a tile | 4.00 | bench `workload` |
| fill rate, raw | 6 cycles a tile | 6.00 | bench `workload` |
| fill latency | 8 cycles | 7 | bench `workload` |
| size | about 50,000 cells (estimate), `LANES` 32 to 64 | 82,880 synthesized cells, 75,106 without buffers and ties, at `LANES` = 32; 103,329 placed cells after the tree and repair | sign-off, run 05 |
| outline | 3:2, long edges north and south, 52% at the start | frozen: core 248.832 x 166.320 um, die 253.152 x 170.640 um; 51.9% at the floorplan, 52.9% placed, 58.5% final | run 04, `make checks` on run 05 |
| macros | seven, 8,379 um2 | placed by query; the macros check passes | sign-off, run 05 |
| routing | no overflow, no router violation, signals on M1 to M7 | global route 0 overflow (M2 53.4%); detailed route 0 violations after 5 passes; 957,608 um of wire on M2 to M7; the routing check passes | run 05 |
| DRC and LVS | clean | drc and lvs pass on the streamed GDS | sign-off, run 05 |
| scan | 16 chains | 16 chains of 1,093 to 1,094 flops; the shift simulation passes through all 16 on the final netlist | `make checks`, run 05 |
| clock gating | at least 92% of flops | 98.19% (17,183 of 17,499) on the final netlist | `make checks`, run 05 |
| SLVT | at most 32% of cells | 0.45% (464 of 103,329) on the final netlist | `make checks`, run 05 |
| power, sustained | | 30.62 mW of standard cells at TT on the workload run; sign-off's figure with the SRAMs' typical view is 63.36 mW (estimate) | `make checks`, sign-off, run 05 |
| power, idle | at most 15% of sustained | 18.5% (5.68 mW), **missed** | `make checks`, run 05 |
| power, fill only | at most 40% of sustained | 26.5% (8.11 mW) | `make checks`, run 05 |
| static IR drop | 2% a rail | 1.98% (13.9 mV), fed over the M9 pins | sign-off, run 05 |
| electrical | Liberty and SDC limits | slew over 320 ps on 747 pins at SS, all behind one tie cell, **missed** | sign-off, run 05 |
| equivalence and RTL | proved | equiv and rtl pass | sign-off, run 05 |
| gate-level runs | pass | gatesim passes on the synthesized and the final netlist | sign-off, run 05 |
| layers | signals M1 to M7, power M8 and M9 | held by the floorplan check | run 04 |
| reset | no control output unknown after reset | four-state run passes on the RTL and on the final netlist | `make checks`, run 05 |
| coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | sign-off, run 05 |
| mutants | 85% of 30, 70% of 20 more in control logic | 86.7% and 100% | sign-off, run 05 |

## Status

The RTL is frozen at commit 1d6818f with `LANES` = 32. The outline is fixed
from its synthesis: core 248.832 x 166.320 um (41,386 um2), die
253.152 x 170.640 um (43,198 um2), 51.9% at the floorplan. From here on an
RTL change needs a reason from a report, a review or a failing test.

Closed:

- The full RTL, with the specification, the interface document, the
  reference model, two Murphi models of the ordering protocol (`make model`,
  no counterexample) and a self-checking bench of eleven runs that passes
  with coverage and mutants in CI.
- The flow from synthesis to the GDS and the hand-off views (`make views`),
  each stage saving its database. A stage is redone when the content of one
  of its inputs changes.
- A routed layout (run 05): no overflow, no router violation, and
  sign-off's routing, DRC, LVS, IR drop, parasitics, clocks, equivalence,
  RTL match and gate-level checks pass on it.
- The floorplan check, its failure test and `signoff run --early` in CI.
- The project's own checks for scan shift, the four-state reset run, clock
  gating and SLVT share, utilization, power and clock slew, each with a
  failure test (`make checks`).

Open:

- Timing. Setup misses by 55.6 ps at SS on the plane-fit anchor and
  section selectors. Hold misses by up to 44.5 ps, led by input ports whose
  capture registers sit behind a clock gate, up to 96 ps later than the
  port budget's reference. The flow's two-corner sessions read that port
  path at -12.1 ps where sign-off's one-corner sessions read -44.5 ps, so
  repair there stops short of sign-off's hold. The ECO stage (`make final
  ECO=1`) was tried on run 05's routed database: repair reached +0.2 ps of
  setup and -3.9 ps of hold in its own session, and its detailed routing
  was killed for lack of memory while the sign-off run shared the machine.
  It has not produced a routed database yet.
- Slew on one tie net (747 pins at SS): run 05's flow left one TIELOx1
  driving 40 buffers of constant outputs. The placement stage now gives
  each tie load its own tie cell (commit a445d97), which a routed run has
  yet to confirm.
- Idle power is 18.5% of sustained against 15%. Of the 5.68 mW at idle,
  5.12 mW is the clock group: the tree above the clock gates (3,009 BUFx12
  and 661 group delay buffers) keeps toggling.
- The synthesized netlist has 75,106 logic cells against the 75,000 that
  the requirements' 50,000 allow. The locked planned size of 100,000
  misstates the requirements, so the goal in the sign-off configuration
  holds the requirements' bound and stands open.
- The items in `signoff/pending`. The command accepts only one list of open
  items, so bench rows would go there too rather than in `tb/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dtc_pkg.sv` holds `LANES` |
| `macros/` | the behavioural model of `fakeram7_64x256`, whose kit view is an empty stub |
| `tb/` | the self-checking top-level testbench, with depth cache and crossbar models |
| `model/` | the Python reference model, the vector generator and the Murphi ordering models |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes and the shared port part |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and the records of runs that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout, Python 3.11, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default
`/opt/orfs/flow`). The four-state run needs Icarus Verilog, and the GDS
stage a Python with the `klayout` module, named by `PYTHON_EXE`. `make model`
also needs rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model self-test, `signoff run signoff/dtc.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its checks, the floorplan check and its failure test, and `signoff run --early` on the placed database |
| `make model` | the two Murphi models of the ordering protocol (about three minutes) |
| `make detail_place` | the flow from synthesis to the placed and stitched database in `build/dtc/` |
| `make final` | the back end to the routed, filled and extracted database and the GDS |
| `make views` | the hand-off views in `build/dtc/views`: GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF and SDC, with the final timing of each mode and corner |
| `make checks` | the project's own checks on the final database; `make checks-bad` runs their failure tests |
| `make clock_tree_report` | skew and insertion delay of the tree at each corner |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run and the own checks |

`build/` may be a link to a folder elsewhere; every stage writes its database
there.
