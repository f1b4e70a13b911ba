# Maybole-DTC

Maybole-DTC is the lossless depth tile codec of one depth-cache slice. It
compresses the 8x8 tiles of 24-bit depth that the depth cache evicts, with up
to three exact planes a tile, writes them to memory as one 64-byte sector
(or three raw sectors) with a 4-bit code per tile in a metadata cache, and
expands them again on a fill. It also carries the render back end's 544-bit
color write bus from the south edge to the north edge through two stages.
The block is hardened flat on ASAP7 at 1.0 GHz with seven SRAM macros.

![layout](doc/layout.png)

The picture shows the placed cells (blue) and the seven macros (grey) of the final database of run 09 (drawn the same as run 08's, since run 09's threshold swaps move no cell): the three eviction staging macros along the north edge near the west, the two fill staging macros on the south edge facing one channel, and the metadata and tag macros at the north-east corner. It is written by `make picture`.

## Targets and results

The design is **signed off** and released as **1.0** at commit 8e591c0
(RTL of commit 1d6818f, `LANES` = 32).

Run 09 is the latest run. It repeats the trim stage of commit 0e2c509 on
run 08's ECO, which adds a rule for port skew. It ran in the clean clone
and build folder of runs 07 and 08, whose content stamps kept every earlier
stage.

| run | command | commit | verdict |
|---|---|---|---|
| sign-off | `make signoff THREADS=14 SIGNOFF_FLAGS=--record` | 0e2c509 | `SIGNOFF PASS`, 28 checks |
| release | `signoff run signoff/dtc.toml --release -j 14` | 8e591c0 | `SIGNOFF PASS`, 29 checks, the record compared |

- Commit 8e591c0 adds only the figures that the sign-off run recorded in
  `runs/signoff.csv`.
- The figures below come from the sign-off run. Its record, and excerpts of
  both runs' output, are in `runs/`.
- No item is open: `signoff/pending` is removed, since sign-off fails a row
  under which nothing fails.
- `dtc` is the only level and it is flat, so flat timing is the sign-off's
  own timing.

| target | specification | run 09 (routed; run 08's ECO, trim stage again) |
|---|---|---|
| setup | 1.000 ns in `func`, 5.000 ns in `shift` | +7.4 ps at SS, +135.6 ps at TT, +188.1 ps at FF in `func`; `shift` +4.007 ns at SS |
| hold | met at every corner | +19.8 ps at SS, +7.5 ps at TT, +1.5 ps at FF in `func` and `shift` |
| setup and hold uncertainty | 30 ps and 8 ps, OCV 5% (10% on SRAMs) | in the SDC; the sdc, exceptions and constrained checks pass |
| clock tree | built, propagated; mean insertion about 400 to 470 ps at SS, 10th to 90th percentile within 100 ps (specification, Clock tree) | 406.0 to 555.8 ps at SS, mean 455.2 ps, 10th to 90th percentile 427.1 to 490.3 ps (`make clock_tree_report`, extracted); clock slew at TT at most 58.8 ps; port skew 42.4 ps at SS, 29.8 ps at TT, 25.1 ps at FF, against 50 ps |
| hold cells | | 7,398 delay cells from repair and 156 from the ECO; 114 slower-threshold swaps in the ECO; 9 swaps in the trim stage (4 clock cells for port skew, 3 for setup, 2 for hold) |
| eviction rate | at most 24 cycles a tile at 32 lanes; the design's own figure is 16 | 16.00 |
| fill rate, compressed | 4 cycles a tile | 4.00 |
| fill rate, raw | 6 cycles a tile | 6.00 |
| fill latency | 8 cycles | 7 |
| size | about 50,000 cells (estimate), `LANES` 32 to 64 | 82,880 synthesized cells (75,106 without buffers and ties) at `LANES` = 32, by unit in the specification (Size by unit); 98,253 in the final netlist |
| outline | 3:2, long edges north and south, 52% at the start | frozen: core 248.832 x 166.320 um, die 253.152 x 170.640 um (43,198 um2); 51.9% at the floorplan, 52.9% placed, 57.2% final |
| macros | seven, 8,379 um2 | placed by query; the macros check passes |
| routing | no overflow, no router violation, signals on M1 to M7 | global route 0 overflow; run 08's ECO routes the block again from its guides: 0 violations after 6 passes (1 h 44 min on 8 threads, peak 37.3 GB); the trim stage keeps every wire; the routing check passes |
| DRC and LVS | clean | drc and lvs pass on the streamed GDS |
| scan | 16 chains | 16 chains, 437 links between clock groups; 16 chains of 1,093 to 1,094 flops; the shift simulation passes through all 16 |
| clock gating | at least 92% of flops | 98.19% (17,183 of 17,499) |
| SLVT | at most 32% of cells | 1.91% (1,874 of 98,253) |
| power, sustained | | 29.90 mW of standard cells at TT (`make check-power`); sign-off's figure with the SRAMs' typical view is 61.06 mW (estimate) |
| power, idle | at most 15% of sustained | 11.4% (3.40 mW) |
| power, fill only | at most 40% of sustained | 21.0% (6.27 mW) |
| static IR drop | 2% a rail | 1.18% on VDD and 1.14% on VSS (8.2 mV) by sign-off's IR check, fed over the M9 pins |
| electrical | Liberty and SDC limits | the electrical check passes at every corner and mode; worst data slew 304.9 ps at SS against 320 ps |
| equivalence and RTL | proved | equiv and rtl pass |
| gate-level runs | pass | gatesim passes; the three power runs of the testbench pass on the final netlist |
| layers | signals M1 to M7, power M8 and M9 | held by the floorplan check |
| reset | no control output unknown after reset | the four-state run passes on the RTL and on the synthesized netlist |
| coverage | 90% of lines and branches | coverage passes (99.8% lines, 99.3% branches) |
| mutants | 85% of 30, 70% of 20 more in control logic | mutants passes |

## Status

The RTL is frozen at commit 1d6818f with `LANES` = 32. The outline is fixed
from its synthesis: core 248.832 x 166.320 um (41,386 um2), die
253.152 x 170.640 um (43,198 um2), 51.9% at the floorplan. From here on an
RTL change needs a reason from a report, a review or a failing test.

Closed:

- The full RTL, with the specification, the interface document, the
  integration notes, the reference model, two Murphi models of the ordering
  protocol (`make model`, no counterexample) and a self-checking testbench
  that passes with coverage and mutants in CI.
- The flow from synthesis to the GDS and the hand-off views (`make views`),
  each stage saving its database. A stage is redone when the content of one
  of its inputs changes.
- Sign-off: `SIGNOFF PASS` at commit 0e2c509 (run 09), and release 1.0 at
  8e591c0.
- Port skew (run 09). The trim stage reads every port register at SS. One
  more than 47 ps from the mean gets faster or slower clock cells above it.
  Four swaps took `u_fill_decoder.next_code[1]_reg` from +60.8 to under
  +47 ps on the stage's reading. Sign-off now reads 42.4 ps at SS, on an
  early register.
- Hold, in both modes at every corner (runs 08 and 09). After detailed routing the
  ECO reads the extracted layout one corner a session, swaps thresholds,
  and gives each endpoint still short a delay cell, then routes the block
  again from its guides. A trim stage mends what that route left by
  threshold swaps alone.
- Clock slew at TT (run 08): the clock ECO gives the far loads of each leaf
  over 60 ps a buffer of their own; the worst pin now reads 58.8 ps.
- Early port registers: the clock ECO delays flops more than 50 ps before
  the mean at SS; run 07's early `u_evict_intake.in_data[274]_reg` is now
  within the limit.
- Data slew (run 06's 708 pins over 320 ps): slew is repaired on routed
  estimates after global routing, 40% below the limit.
- The floorplan check, its failure test and `signoff run --early` in CI.
- The project's own checks, each with a failure test (`make checks`): scan
  shift through all 16 chains, the four-state reset run, clock gating and
  SLVT share, utilization, power and the clock slew rule of the SDC.

Open:

- The ECO's first routes kept the other wires and failed: the detailed
  router stopped on untouched pins without access points (DRT-1231) and
  kept 3,255 spacing markers on M1 and M2. The ECO therefore routes the
  whole block again, which takes about as long as detailed routing.
- Margins are thin: hold at FF is +1.5 ps, setup at SS is +7.4 ps, and
  port skew at SS is 42.4 ps against 50 ps.
- The trim stage finds 2,727 port registers, and sign-off counts 2,726. The
  register in between was not traced.
- `u_plane_fit.trial_step[0]` drives 1,845 loads. Setup is met without an
  RTL change; copies of that flop are not made.
- `flow/eco_route.tcl` repeats the marker count and routed checks of
  `flow/detail_route.tcl`, and `flow/eco_trim.tcl` some of the path reading
  of `flow/eco.tcl`; merging them would redo detailed routing or the ECO.
- The release comes from the clean clone of run 07, whose build folder
  started empty. Content stamps then redid each stage whose inputs changed:
  the ECO stages in run 08 and the trim stage and later stages in run 09.
  A fresh clone built into an empty folder up to global routing gave the
  same bytes for every database through timing repair. The global route
  database matched in its DEF and its guides (run 09's record).
  Detailed routing and the ECO were not built again; at about 3 h 45 min
  they did not fit in the run.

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
| `make final` | the back end to the routed, filled and extracted database and the GDS, with the ECO stages (`eco_clock`, `eco`, `eco_trim`) between detailed routing and fill (`ECO=0` leaves them out) |
| `make views` | the hand-off views in `build/dtc/views`: GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF and SDC, with the final timing of each mode and corner |
| `make checks` | the project's own checks on the final database; `make checks-bad` runs their failure tests |
| `make clock_tree_report` | skew and insertion delay of the tree at each corner |
| `make unit-size` | the cells, flops and area of each unit from the synthesized netlist, as in the specification |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run beside the own checks; `SIGNOFF_FLAGS=--record` or `--release` passes on to the sign-off run |

`build/` may be a link to a folder elsewhere; every stage writes its database
there.
