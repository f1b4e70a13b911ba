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

## Releases

| release | commit | verdict | run |
|---|---|---|---|
| 1.0 | 8e591c0 (RTL of 1d6818f, `LANES` = 32) | `SIGNOFF PASS`: sign-off run at 0e2c509, release run at 8e591c0 | 09 |
| 1.1 | in progress on this branch | not signed off: the new tree and hold repair are built to global routing only | 11 |

`make signoff` at 8e591c0 builds release 1.0 again. The branch after it
carries release 1.1's flow, so a `make signoff` here builds 1.1, whose
routing stages have not been run. Unless a row says otherwise, every figure
below is release 1.0's, from run 09.

## Release 1.0

The design is **signed off** and released as **1.0** at commit 8e591c0.
Run 09 repeats the trim stage of commit 0e2c509 on run 08's ECO, which
adds a rule for port skew. It ran in the clean clone and build folder of
runs 07 and 08, whose content stamps kept every earlier stage.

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
| clock tree | built, propagated; for 1.0, a mean insertion of about 400 to 470 ps at SS with the 10th to 90th percentile within 100 ps | 406.0 to 555.8 ps at SS, mean 455.2 ps, 10th to 90th percentile 427.1 to 490.3 ps (`make clock_tree_report`, extracted); clock slew at TT at most 58.8 ps; port skew 42.4 ps at SS, 29.8 ps at TT, 25.1 ps at FF, against 50 ps |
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

### Release 1.0 from an empty build folder (run 10)

Run 10 builds commit 8e591c0 in a fresh clone into an empty build folder
with `make signoff THREADS=14`. Through detailed routing it repeats run 07:
the repaired database has the same bytes, global routing the same figures
and guides, and every pass of the detailed router the same markers, and the
routed layout writes the same DEF. The ECO, the trim stage and the final
layout repeat runs 08 and 09 (the same final DEF, byte for byte), and the
sign-off run ends `SIGNOFF PASS` with 29 checks, `make checks` passing and
the record of `runs/signoff.csv` matched in all 19 items. The build took
5 h 5 min.

## Release 1.1

Release 1.1 rebuilds the clock tree and the hold repair with the same RTL,
outline, macros and pins (specification, Clock tree and Hold repair). It is
built to global routing (run 11, with the flow of commit 4ac08be), from
release 1.0's global placement, in scratch folders. Nothing of it is routed
in detail yet.

| figure | 1.0 (run 09) | 1.1 target | 1.1 so far (run 11) |
|---|---|---|---|
| mean insertion at SS | 455.2 ps extracted; 485.2 ps on routed estimates at global routing | at most 350 ps | 356.7 ps on routed estimates at global routing; 343.5 ps at the tree on placement estimates |
| 10th to 90th percentile at SS | 63.2 ps | at most 60 ps | 25.6 ps at global routing |
| delay cells for hold | 7,554 | at most 3,800 | 2,641 after repair, all from the FF session; the ECO's are not known |
| cells in the final netlist | 98,253, 3,893 of them clock buffers | at most 94,500, no more clock buffers than 1.0 | 91,315 at global routing (1.0: 98,085), with 2,086 cells on clock nets (1.0: 3,874) |
| sustained power at TT (`make check-power`) | 29.90 mW | at most 27.0 mW | not measured: needs the routed layout |
| idle and fill only | 11.4% and 21.0% | at most 15% and 40% | not measured |
| clock stages after routing | three | none | not yet removed from the flow; the tree meets port skew as built |
| ECO route | the whole block | the touched nets | not changed yet |
| setup at SS, hold at FF | +7.4 ps and +1.5 ps | no worse | on routed estimates at global routing: setup +29.8 ps at SS; hold +1.1 ps at SS, -3.7 ps at TT, -19.8 ps at FF, at the write data of one fill staging SRAM, left to the ECO |

## Status

The RTL is frozen at commit 1d6818f with `LANES` = 32. The outline is fixed
from its synthesis: core 248.832 x 166.320 um (41,386 um2), die
253.152 x 170.640 um (43,198 um2), 51.9% at the floorplan. From here on an
RTL change needs a reason from a report, a review or a failing test.

Closed:

- The full RTL, with the specification, the interface document, the
  integration notes, the reference model, two Murphi models of the ordering
  protocol (`make model`, no counterexample) and a self-checking testbench
  that passes with coverage and mutants in CI. The testbench and its cases
  are locked as released in 1.0, and `signoff lock` passes.
- The flow from synthesis to the GDS and the hand-off views (`make views`),
  each stage saving its database. A stage is redone when the content of one
  of its inputs changes.
- Release 1.0: `SIGNOFF PASS` at commit 0e2c509 (run 09), released at
  8e591c0, and `SIGNOFF PASS` again when 8e591c0 is built from an empty
  folder (run 10), with the same final layout.
- Routing that repeats: `pin_access` runs with one thread before each
  router, which keeps its result (run 10's record).
- Release 1.0 measured for 1.1 (run 11): delay cells by the endpoint that
  they serve, cells by class, and the clock power of the sustained run by
  part of the tree (`scripts/hold_census.tcl`, `scripts/clock_power.tcl`).
- The register between the trim stage's 2,727 port registers and
  sign-off's 2,726 is `u_reset_sync.stage1_reg`. `rst_n` reaches it only at
  its clear pin, under a maximum delay, and sign-off leaves out the ends of
  such paths. `make clock_tree_report` now counts port registers as
  sign-off does.
- The project's own checks, each with a failure test (`make checks`): scan
  shift through all 16 chains, the four-state reset run, clock gating and
  SLVT share, utilization, power and the clock slew rule of the SDC.

Open:

- Release 1.1 is built only to global routing (run 11), in scratch
  folders from 1.0's global placement. Its detailed routing, ECO,
  extraction, views and sign-off have not run, so no 1.1 figure is final.
- On 1.1's routed estimates, hold misses by 19.8 ps at FF and 3.7 ps at TT
  on the write data of `u_fill_staging.g_macro[1]`, whose clock is 7 ps
  behind the mean. Global routing's setup repair speeds gates that the
  short and long paths share. The ECO must mend them.
- The ECO stages are still release 1.0's: the clock ECO and the trim
  stage's clock swaps stay in the flow, and the ECO routes the whole block
  again. Release 1.1 plans neither.
- The SRAM clock intervals of four macros (the three eviction banks and the
  metadata macros) are 42 to 47 ps where 75 to 94 ps were derived, because
  the taps give no earlier net near them.
- 263 of 17,497 scan links share no clock cell below the H-tree: a region's
  gates are split over several taps, and the chains are not ordered by tap.
- `pin_access` with one thread takes about 9 min on 1.1's design at each of
  three routing stages, against 30 s on 1.0's repaired database. The cause
  was not found.
- Whether the detailed router repeats exactly at a fixed thread count has
  not been shown by two routes of one database. Run 10 repeated run 07 at
  every pass, while an earlier empty-folder build of e41bcbb did not.
- Margins of release 1.0 are thin: hold at FF is +1.5 ps, setup at SS is
  +7.4 ps, and port skew at SS is 42.4 ps against 50 ps.
- `u_plane_fit.trial_step[0]` drives 1,845 loads. Setup is met without an
  RTL change; copies of that flop are not made.
- `flow/eco_route.tcl` repeats the marker count and routed checks of
  `flow/detail_route.tcl`, and `flow/eco_trim.tcl` some of the path reading
  of `flow/eco.tcl` and the clock walk of `scripts/clock_tree_report.tcl`.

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
| `make clock_tree_report` | the tree at each corner: arrivals and their percentiles, the SRAM clocks, port registers by edge, setup and hold at the SRAM inputs, clock gate enables (into `build/dtc/reports`) and scan links by the clock cell that their flops share; on the final database with its SPEF, else on the global route with routed estimates, else on the repaired tree |
| `make repair-confirm-bad` | the failure test of hold repair's confirming session: a delay cell at the worst setup endpoint must stop it |
| `CHECK_DB=... CHECK_SPEF=... openroad -exit scripts/hold_census.tcl` | delay cells by the endpoint class that each serves, at FF, on an extracted database |
| `CHECK_DB=... CHECK_SPEF=... CHECK_VCD=... openroad -exit scripts/clock_power.tcl` | cells by class and the clock power of a workload by part of the tree, at TT (`CHECK_POWER_MW` and `CHECK_CELLS` set totals that it must reproduce) |
| `make unit-size` | the cells, flops and area of each unit from the synthesized netlist, as in the specification |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run beside the own checks; `SIGNOFF_FLAGS=--record` or `--release` passes on to the sign-off run |

`build/` may be a link to a folder elsewhere; every stage writes its database
there.
