# Maybole-DTC

Maybole-DTC is the lossless depth tile codec of one depth-cache slice. It
compresses the 8x8 tiles of 24-bit depth that the depth cache evicts, with up
to three exact planes a tile, writes them to memory as one 64-byte sector
(or three raw sectors) with a 4-bit code per tile in a metadata cache, and
expands them again on a fill. It also carries the render back end's 544-bit
color write bus from the south edge to the north edge through two stages.
The block is hardened flat on ASAP7 at 1.0 GHz with seven SRAM macros.

![layout](doc/layout.png)

The picture shows the placed cells (blue) and the seven macros (grey) of run 03: the three eviction staging macros along the north edge near the west, the two fill staging macros on the south edge facing one channel, and the metadata and tag macros at the north-east corner. It is written by `make picture`.

## Targets and results

The layout figures come from run 04 in `runs/` (RTL of commit 1d6818f). The
bench, coverage and mutant figures come from CI's test command on a clean
clone of commit ef30552 (the same RTL), whose placement repeated run 04
exactly. `dtc` is the only level
and it is flat, so flat timing is the sign-off's own timing. The design is
**not signed off**: no whole sign-off run has been made on a routed layout
yet.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.000 ns in `func`, 5.000 ns in `shift` | setup WNS at SS: -53.1 ps after placement (ideal clocks), -12.3 ps after the tree and repair, -85.8 ps at global route | run 04 |
| setup and hold uncertainty | 30 ps and 8 ps, OCV 5% (10% on SRAMs) | in the SDC; `signoff --early` sdc and exceptions pass | run 04 |
| hold at FF | met | -111 ps after repair (scan links between clock gate groups) | run 04 |
| eviction rate | 16 cycles a tile (the requirements accept 24 at 32 lanes) | 16.00 | bench `workload` |
| fill rate, compressed | 4 cycles a tile | 4.00 | bench `workload` |
| fill rate, raw | 6 cycles a tile | 6.00 | bench `workload` |
| fill latency | 8 cycles | 7 | bench `workload` |
| size | about 50,000 cells (estimate), `LANES` 32 to 64 | 82,887 cells, 11,651 um2 at `LANES` = 32; 79,473 at 64 on the first RTL | run 04, run 01 |
| outline | 3:2, long edges north and south, 52% at the start | core 248.832 x 166.320 um, die 253.152 x 170.640 um, 51.9% at the floorplan, 52.9% placed | run 04 |
| macros | seven, 8,379 um2 | placed by query; wires over each macro at most 47.3% of its M6 tracks | run 04 |
| routing | no overflow, no router violation, signals on M1 to M7 | global route: 0 overflow, M2 53%; detailed routing not finished (28,003 violations after pass 1) | run 04 |
| scan | 16 chains | 16 chains of 1,093 to 1,094 flops; the shift simulation passes through all 16 on the global-route netlist | run 04 |
| clock gating | at least 92% of flops | 98.19% (17,183 of 17,499) | run 04 global-route netlist |
| SLVT | at most 32% of cells | 0.31% after repair | run 04 |
| power, idle | at most 15% of sustained | 14.2% (estimate: repaired database of run 02, placement parasitics, TT) | run 02 |
| power, fill only | at most 40% of sustained | 22.0% (same estimate) | run 02 |
| static IR drop | 2% per rail | not run | |
| layers | signals M1 to M7, power M8 and M9 | held by the floorplan check | run 04 |
| reset | no control output unknown after reset | four-state run passes on the RTL and on the synthesized netlist | run 04 |
| coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 more in control logic | 86.7% and 100% | signoff mutants |

## Status

Closed:

- The full RTL at `LANES` = 32, with the specification, the interface
  document, the reference model, two Murphi models of the ordering protocol
  (`make model`, no counterexample) and a self-checking bench of eleven runs
  that passes with coverage and mutants in CI.
- The flow from synthesis through detailed placement on the designed
  floorplan, with the floorplan check, its failure test and
  `signoff run --early` in CI.
- The project's own checks for scan shift, the four-state reset run,
  clock gating and SLVT share, utilization, power and clock slew, each with
  a failure test (`make checks`; they need the final database).

Open:

- Detailed routing, fill, GDS, extraction, the hand-off views and a whole
  sign-off run. The first back end (run 02, older RTL) stopped in detailed
  routing with 25,998 violations after its first pass, mostly on M2. Run 04
  routed globally with no overflow; its first detailed pass left 28,003
  violations, led by M2 end-of-line and pin access markers, and it was
  stopped in its second pass.
- Setup after the tree (-85.8 ps at global route) and hold at SS and FF
  (-180 ps and -111 ps on scan links between clock gate groups).
- The first fill staging macro's write data, a die width from the return
  registers, is the worst placed path (-53.1 ps).
- The design is 66% above the planned 50,000 cells; the outline follows the
  sizing formula from the synthesized area, so it is not yet frozen.
- The items in `signoff/pending`. The command accepts only one list of open
  items, so bench rows would also go there rather than in `tb/pending`.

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
`/opt/orfs/flow`). `make model` also needs rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model self-test, `signoff run signoff/dtc.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its checks, the floorplan check and its failure test, and `signoff run --early` on the placed database |
| `make model` | the two Murphi models of the ordering protocol (about three minutes) |
| `make detail_place` | the flow from synthesis to the placed and stitched database in `build/dtc/` |
| `make final` | the back end to the routed database and GDS |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run |

`build/` may be a link to a folder elsewhere; every stage writes its database
there.
