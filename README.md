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

The design is **not signed off**. Run 05 is the last layout that went
through the whole sign-off run, which ended `SIGNOFF OPEN` (slack,
electrical and goals open). Run 06 rebuilt the back end from the same RTL
(commit 1d6818f) with the flow of commit 06353b7: a new clock tree, scan
chains through whole clock-gate groups, repair one corner a session and a
denser power grid. Its figures below reach global routing. Its detailed
routing was stopped in pass 3 with 2,002 markers (run 05 had 1,710 at the
same pass), so it has no extracted timing and no sign-off run yet. Run 05's figures come from its
second whole sign-off run on the flow as of commit 6aba6f2. Records are in
`runs/`. `dtc` is the only level and it is flat, so flat timing is the
sign-off's own timing.

| target | specification | run 05 (routed, sign-off) | run 06 (global route) |
|---|---|---|---|
| setup | 1.000 ns in `func`, 5.000 ns in `shift` | -55.6 ps at SS in `func` (126 endpoints, TNS -1.745 ns); +150.2 ps at TT, +199.1 ps at FF; `shift` +3.94 ns at SS | +0.2 ps at SS on routed estimates |
| hold | met at every corner | -44.5 ps at SS, -35.7 at TT, -33.3 at FF in both modes (510 endpoints at FF, TNS -3.178 ns) | -14.4 ps at SS on routed estimates; +14.2 at FF and +16.9 at TT on placement estimates |
| setup and hold uncertainty | 30 ps and 8 ps, OCV 5% (10% on SRAMs) | in the SDC; the sdc, exceptions and constrained checks pass | the early sign-off run passes on the placed database |
| clock tree | built, propagated; mean insertion about 400 to 470 ps at SS, 10th to 90th percentile within 100 ps (specification, Clock tree) | 437.9 to 579.8 ps at SS, mean 508 ps, 10th to 90th percentile 488 to 527 ps; the clocks check passes | 398.0 to 603.3 ps at SS, mean 466.7 ps, 10th to 90th percentile 430.7 to 521.8 ps (placement estimates) |
| hold cells | | 12,976 | 3,804 |
| eviction rate | at most 24 cycles a tile at 32 lanes; the design's own figure is 16 | 16.00 | RTL unchanged |
| fill rate, compressed | 4 cycles a tile | 4.00 | RTL unchanged |
| fill rate, raw | 6 cycles a tile | 6.00 | RTL unchanged |
| fill latency | 8 cycles | 7 | RTL unchanged |
| size | about 50,000 cells (estimate), `LANES` 32 to 64 | 82,880 synthesized cells (75,106 without buffers and ties) at `LANES` = 32, by unit in the specification (Size by unit); 103,329 placed | same netlist; 97,302 placed after the tree and repair |
| outline | 3:2, long edges north and south, 52% at the start | frozen: core 248.832 x 166.320 um, die 253.152 x 170.640 um (43,198 um2); 51.9% at the floorplan, 52.9% placed, 58.5% final | same outline; 57% at global route |
| macros | seven, 8,379 um2 | placed by query; the macros check passes | same places |
| routing | no overflow, no router violation, signals on M1 to M7 | global route 0 overflow (M2 53.4%); detailed route 0 violations after 5 passes; the routing check passes | global route 0 overflow (M2 52.0%); detailed route stopped after pass 2 at 2,002 markers |
| DRC and LVS | clean | drc and lvs pass on the streamed GDS | not yet routed |
| scan | 16 chains | 16 chains of 1,093 to 1,094 flops; the shift simulation passes through all 16 | 16 chains of 1,093 to 1,094 flops, 437 links between clock groups; the floorplan check's scan part passes |
| clock gating | at least 92% of flops | 98.19% (17,183 of 17,499) | same netlist |
| SLVT | at most 32% of cells | 0.45% | 0.1% after repair |
| power, sustained | | 30.62 mW of standard cells at TT; sign-off's figure with the SRAMs' typical view is 63.36 mW (estimate) | 27.36 mW (placement estimates) |
| power, idle | at most 15% of sustained | 18.5% (5.68 mW), **missed** | 13.3% (3.64 mW, placement estimates) |
| power, fill only | at most 40% of sustained | 26.5% (8.11 mW) | 21.3% (5.84 mW, placement estimates) |
| static IR drop | 2% a rail | 1.98% (13.9 mV), fed over the M9 pins | 1.18% (8.3 mV) by sign-off's IR check with run 06's grid rebuilt on run 05's final database |
| electrical | Liberty and SDC limits | slew over 320 ps on 747 pins at SS, all behind one tie cell, **missed** | 43 tie cells, one a load; one repair buffer over the slew limit on placement estimates |
| equivalence and RTL | proved | equiv and rtl pass | RTL unchanged |
| gate-level runs | pass | gatesim passes on the synthesized and the final netlist | not yet run |
| layers | signals M1 to M7, power M8 and M9 | held by the floorplan check | held by the floorplan check |
| reset | no control output unknown after reset | four-state run passes on the RTL and on the final netlist | RTL unchanged |
| coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | RTL unchanged |
| mutants | 85% of 30, 70% of 20 more in control logic | 86.7% and 100% | RTL unchanged |

## Status

The RTL is frozen at commit 1d6818f with `LANES` = 32. The outline is fixed
from its synthesis: core 248.832 x 166.320 um (41,386 um2), die
253.152 x 170.640 um (43,198 um2), 51.9% at the floorplan. From here on an
RTL change needs a reason from a report, a review or a failing test.

Closed:

- The full RTL, with the specification, the interface document, the
  integration notes, the reference model, two Murphi models of the ordering
  protocol (`make model`, no counterexample) and a self-checking bench of
  eleven runs that passes with coverage and mutants in CI.
- The flow from synthesis to the GDS and the hand-off views (`make views`),
  each stage saving its database. A stage is redone when the content of one
  of its inputs changes.
- A routed layout (run 05) on which sign-off's routing, DRC, LVS, IR drop,
  parasitics, clocks, equivalence, RTL match and gate-level checks pass.
- The floorplan check, its failure test and `signoff run --early` in CI.
- The project's own checks for scan shift, the four-state reset run, clock
  gating and SLVT share, utilization, power and clock slew, each with a
  failure test (`make checks`).
- On run 06 through global routing: idle power 13.3% of sustained on
  placement estimates, and the grid's static drop at 1.18%.

Open:

- No layout is signed off. Run 06 must run detailed routing again (about two
  hours on 8 threads; it was stopped in pass 3), the ECO
  stage (`make final ECO=1`, which now repairs one corner a session) and the
  whole sign-off run.
- Setup. Repair at global route was asked for a 45 ps margin and stopped
  at +0.2 ps. In run 05 the extracted layout lost 33.5 ps at the median and
  45.5 ps at the 95th percentile of the failing paths against the routed
  estimates, so run 06 is expected to miss setup until the ECO stage
  repairs it. `u_plane_fit.trial_step[0]` drives 1,845 loads, and its fanout
  tree is 40% of the delay on the paths that start there. Eight copies of
  that flop would save an estimated 100 to 150 ps, which needs an RTL
  change.
- Seventy-two clock gates whose enables are launched about 180 ps after
  the gate's clock are clocked later by up to four buffers. The worst,
  `u_sector_writer.u_update_gate`, has an enable cone of 20 gates from
  `u_fill_request`.
- Hold: run 05 missed by up to 44.5 ps; run 06's repair now reads port paths
  as sign-off does, and its extracted figure is not yet known.
- Electrical: run 05 missed the slew limit behind one tie cell; run 06 has
  one tie cell a load. On placement estimates one BUFx24 that repair placed
  drives 45 loads at up to 349 ps of slew.
- The new grid has not been through sign-off's DRC.
- The power figures come from a bench of the project's own
  (`scripts/power_tb.sv`), not from the self-checking testbench's runs.
- The items in `signoff/pending`, which still hold run 05's figures. The
  command accepts only one list of open items, so bench rows would go there
  too rather than in `tb/pending`.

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
| `doc/` | specification, interface, integration notes, design review |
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
| `make unit-size` | the cells, flops and area of each unit from the synthesized netlist, as in the specification |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run and the own checks |

`build/` may be a link to a folder elsewhere; every stage writes its database
there.
