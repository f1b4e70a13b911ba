# Maybole-DTC

Maybole-DTC is the lossless depth tile codec of one depth-cache slice. It
compresses the 8x8 tiles of 24-bit depth that the depth cache evicts, with up
to three exact planes a tile, writes them to memory as one 64-byte sector
(or three raw sectors) with a 4-bit code per tile in a metadata cache, and
expands them again on a fill. It also carries the render back end's 544-bit
color write bus from the south edge to the north edge through two stages.
The block is hardened flat on ASAP7 at 1.0 GHz with seven SRAM macros.

![layout](doc/layout.png)

The picture shows the placed cells (blue) and the seven macros (grey) of the final database of run 15: the three eviction staging macros along the north edge near the west, the two fill staging macros on the south edge facing one channel, and the metadata and tag macros at the north-east corner. It is written by `make picture PICTURE_DB=build/dtc/6_final.odb`.

## Sign-off

The design at this commit is signed off. `make signoff` from a clean
checkout, into an empty build folder, with an empty `HOME`, ended `SIGNOFF
PASS` with 29 checks passed, the record check among them, and `make checks`
passed beside it (run 15, `runs/15_empty_folder_at_12_threads.rst`; verdict
lines in `runs/15_signoff_excerpt.txt`). The build ran in two sessions. The
first, at commit 8970b5e with `SIGNOFF_FLAGS=--record`, which only the
sign-off run reads, was stopped in the ECO's route. The second ran `make
signoff` with nothing on its command line in the same build folder at
commit 86c32ef, and went on from the ECO stage: make redoes a stage only
when the content of one of its inputs changes, and the commits between
them change documents only. The figures below are run 15's unless they
name another run. `runs/signoff.csv` is the file that run 14's sign-off run
wrote; run 15's sign-off run compared its 19 items with it and passed, and
its figures line is run 14's, digit for digit.

## Releases

| release | commit | verdict | run |
|---|---|---|---|
| 1.0 | 8e591c0 (RTL of 1d6818f) | `SIGNOFF PASS`: `make signoff` from an empty folder at 8e591c0; sign-off run at 0e2c509 and release run at 8e591c0 | 10; 09 |
| 1.0.1 | cb6674c (RTL of 4af5b0e) | not signed off from a clean checkout: `make signoff` there runs the flow at 8 threads and stops in the trim stage (setup -26.64 ps at SS, hold -1.40 ps, slew 324.08 ps at FF). Its sign-off run and its release run ended `SIGNOFF PASS` on a build that ran the trim stage onwards at 31f7099 with `THREADS=12`, on run 13's route | 13, 14 |
| none | 8970b5e to this commit (RTL of 4af5b0e) | `SIGNOFF PASS`: `make signoff` from a clean checkout; no release run | 15 |
| 1.1 | not built on the present RTL | the new clock tree and hold repair wait; on 1.0's RTL they reached global routing | 11 |

## Release 1.0.1's RTL

The RTL is release 1.0.1's (commit 4af5b0e): release 1.0 with the eviction
and fill rates mended for streams that mix tile kinds. The plane fit reads
the next tile into a load register while the trial tile is tested, and the
fill decoder's fetch stage reads a raw fill's first sector ahead
(specification, Plane fit pipeline and Fill staging). The flow is release
1.0's with the outline set as frozen, a late-enable stage in the clock ECO,
two delay cells in a row where one does not cover a hold shortfall,
threshold swaps in the trim stage for slew and for port skew, read again
until they settle, and 12 threads in every OpenROAD session, which the
Makefile fixes whatever `THREADS` is: the layout repeats only at the thread
count that made it. The rates below come from the testbench at this
commit, the layout figures from run 15.

| target | specification | this commit |
|---|---|---|
| eviction rate | one tile per 16 cycles at 64 lanes and per 24 at 32; the design's own figure is 16 at both, for any mix of kinds | 16.00, the worst of nine streams (table below), at 32 and 64 lanes |
| fill rate, compressed | 4 cycles a tile, in any mix | 4.00; 10 cycles a compressed and raw pair, 14 a group of two compressed and one raw |
| fill rate, raw | 6 cycles a tile, in any mix | 6.00 |
| fill latency | 8 cycles | 7 |
| size | about 50,000 cells (estimate), `LANES` 32 or 64 | 87,710 synthesized cells (79,781 without buffers and ties) at `LANES` = 32, by unit in the specification (Size by unit) |
| outline | 3:2, long edges north and south, 52% at the start | frozen at RTL freeze: core 248.832 x 166.320 um, die 253.152 x 170.640 um; 53.8% at the floorplan with this RTL, 55% placed, 60% at global routing (run 15) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.8% of lines, 99.55% of branches; 27 of 30 and 20 of 20 (`make test-function`) |
| setup | 1.000 ns in `func` at SS | run 15, sign-off: +5.4 ps at SS, +136.8 ps at TT, +186.5 ps at FF; `shift` at least +4.029 ns (flow's final timing) |
| hold | met at every corner | run 15, sign-off: +5.9 ps at SS, +5.4 ps at TT, +1.0 ps at FF; `shift` at least +14.4 ps (flow's final timing) |
| routing | no overflow, no router violation | run 15: 0 overflow at global routing; 0 violations after detailed routing (pass 6) and after the ECO's route (pass 6); sign-off: 0 violations, opens or shorts |
| port skew | sign-off's 50 ps at port registers | run 15, sign-off: 46.2 ps at SS, 46.9 ps at TT, 49.2 ps at FF |
| slew | sign-off's limits: Liberty's 320 ps, 60 ps on clock pins at TT | run 15, sign-off: at most 318.2 ps at FF; clock pins at most 59.8 ps at TT |
| IR drop | 2% a rail | run 15, sign-off: 1.44% on VDD, 1.28% on VSS |

Run 15's sign-off run puts power at 60.35 mW at TT on the workload run, as
run 14's did, whose record gives 39.54 mW of it as the macros' stated
figures.

### Throughput by stream

The workload run of the testbench evicts each stream as 224 tiles on 32
resident tile numbers, with a beat offered in every cycle and every
crossbar ready high, and measures it between completions 32 and 160. Its
eviction figure (`bench_evict_cycles_per_tile`) is the worst stream. The
64-lane column comes from `make test-lanes64`, which builds the same bench
against a copy of the RTL with `LANES` = 64. Cycles a tile, at this commit
and, with the same testbench, on release 1.0's RTL:

| stream | 32 lanes | 64 lanes | 1.0, 32 lanes | 1.0, 64 lanes |
|---|---|---|---|---|
| raw tiles beside fills | 16.00 | 13.00 | 16.00 | 15.00 |
| raw | 16.00 | 13.00 | 16.00 | 15.00 |
| one plane | 11.00 | 10.50 | 11.00 | 10.00 |
| two planes | 11.00 | 10.50 | 16.00 | 14.00 |
| three planes | 16.00 | 13.00 | 16.00 | 14.00 |
| raw and two planes in turn | 13.50 | 12.00 | 18.00 | 16.50 |
| three planes and raw in turn | 16.00 | 13.00 | 16.00 | 14.50 |
| nearly constant (one plane with one to three pixels off) | 14.55 | 12.65 | 16.44 | 14.84 |
| every kind at random | 13.98 | 12.21 | 15.61 | 13.90 |

Fills, at read latencies of 2 and 24 cycles: compressed and raw in turn take
10 cycles a pair (release 1.0: 12), and two compressed to one raw 14 a group
(1.0: 16). Raw and three-plane tiles take exactly 16 cycles at 32 lanes, and
the mixed fill streams sit exactly on their targets, so these figures have
no margin.

## Release 1.0

Release 1.0 (8e591c0) has the RTL of commit 1d6818f. Its sign-off run at
0e2c509 and its release run at 8e591c0 both ended `SIGNOFF PASS` (run 09),
and so did a build of 8e591c0 from an empty folder (run 10), with the same
final layout. Its figures are in those run records. Its RTL misses the
eviction rate on mixed streams (18.00 cycles a tile at 32 lanes for raw and
two-plane tiles in turn) and the fill rate on mixed streams (12 cycles a
compressed and raw pair), as the table above shows.

## Release 1.1

Release 1.1 rebuilds the clock tree and the hold repair with the same
function, outline, macros and pins. Its flow (commits f97be7a, 3f8dedb and
4ac08be) reached global routing on release 1.0's RTL in run 11, with a mean
insertion of 356.7 ps at SS on routed estimates and 2,641 delay cells after
repair. Commit 331fc54 takes it out of the flow until release 1.0.1 is
signed off, and nothing of it has run on the present RTL.

## Status

The RTL is that of commit 4af5b0e with `LANES` = 32. The outline was fixed
at RTL freeze (commit 1d6818f) and is kept. An RTL change needs a reason
from a report, a review or a failing test.

Closed:

- The full RTL, with the specification, the interface document, the
  integration notes, the reference model, two Murphi models of the ordering
  protocol (`make model`, no counterexample) and a self-checking testbench
  that passes with coverage and mutants in CI, at 32 lanes and, for the
  workload and metadata runs, at 64 lanes (`make test-lanes64`).
- Eviction at 16 cycles a tile or less and fills at 4 and 6 cycles for
  every mix of kinds in the workload run, at 32 and 64 lanes, with the
  eviction figure taken as the worst stream.
- The review of the rate mend (design review notes, DR-14 to DR-21).
- The flow from synthesis to the GDS and the hand-off views (`make views`),
  each stage saving its database. A stage is redone when the content of one
  of its inputs changes.
- Release 1.0: `SIGNOFF PASS` (runs 09 and 10).
- This commit: `SIGNOFF PASS` from `make signoff` on a clean checkout,
  through every stage from an empty build folder, with `make checks`
  passed (run 15). Its layout has 0 overflow and 0 router violations, and
  its trim stage makes 80 threshold swaps for signal slew, port skew and
  hold, which keep every wire.
- Routing that repeats: `pin_access` runs with one thread before each
  router, which keeps its result, and every OpenROAD session runs with 12
  threads (`FLOW_THREADS`, fixed in the Makefile). Run 15 gave run 13's
  figures at every stage through the ECO's route, and run 14's from the
  trim stage to sign-off; both routers ended each of their seven passes
  with run 13's markers.
- The project's own checks, each with a failure test (`make checks`): scan
  shift through all 16 chains, the four-state reset run, clock gating and
  SLVT share, utilization, power and the clock slew rule of the SDC. The
  floorplan check holds the frozen outline exactly. A floorplan sized from
  the mended netlist (253.584 x 168.480 um) failed it.

Open:

- The margins at sign-off are thin (run 15): port skew at FF by 0.8 ps,
  clock pin slew at TT by 0.2 ps, signal slew at FF by 1.8 ps (the loads
  of one BUFx10 with 70 loads, where the wire makes nearly all of it), hold
  at FF by 1.0 ps and setup at SS by 5.4 ps.
- Release 1.0.1 (cb6674c) is not signed off from a clean checkout: its
  `make signoff` runs the flow at 8 threads and stops in the trim stage.
  Its `SIGNOFF PASS` came from a build that ran the trim stage onwards at
  31f7099 with `THREADS=12` on run 13's route. The commits from 8970b5e on
  sign off from a clean checkout (run 15); no release run has been made at
  them.
- `make signoff` from an empty folder has not ended within one session on
  this kind of machine: run 15's stages took 30,303 s and its sign-off run
  4,127 s, about 9.6 h in all, so it ran in two sessions. No run from an
  empty folder has gone through in one.
- Only the layout made at 12 threads is shown to close. The margins are
  thin, and another layout of the same netlist, from another thread count
  or another version of the tools, is not shown to close.
- CI took 2,426 s at its last landing, over its aim of about 20 minutes.
  Global placement is most of it (1,046 s at 12 threads in run 13). CI now
  places at 12 threads, as the flow does everywhere.
- The fill staging skid gate's enable still holds the decoder's read
  decision. Setup repair clocks the gate 100 ps later (four BUFx4), and the
  skid data registers then need two delay cells each at FF. Taking the read
  off that enable is an RTL change and waits for a reason from a report.
- Three mutants survive the testbench, and each is argued to change no
  port: an inverted clock on one fill in-flight table entry's gate, which
  loads the value that it would load at the next edge while the entry is
  still invalid; the fit result register without its reset, whose result
  the sector writer takes during the two reset edges while the ports are
  held; and bit 3 of a tile's stamp at the tile queue, which no later stage
  reads for tiles. The mutant check passes.
- A configuration packet between two tiles costs the overlap of the second
  tile's load with the first tile's trial. No rate test covers streams with
  packets between tiles.
- A burst of intake writes into free staging slots, after the depth cache
  has paused, can make a single tile take more than 16 cycles. The rates
  are met with staging full.
- Fill staging keeps the raw rate up to a read latency of 110 cycles, against
  116 for release 1.0, because a raw fill now hands over to the emit stage
  only once its first sector has been read.
- The utilization at the floorplan is 53.8% on the frozen outline, over the
  52% at which the outline was sized. The floorplan check allows 51% to 56%.
- Release 1.1's tree and hold repair wait, with their open items from run
  11.
- The repeat of run 13's and run 14's layout in run 15 is shown by the
  routers' markers at each pass and by every stage's figures, not byte for
  byte: run 13's and run 14's build folders are not kept.
- `u_plane_fit.trial_step[0]` drives a large fanout. Copies of that flop are
  not made.
- `flow/eco_route.tcl` repeats the marker count and routed checks of
  `flow/detail_route.tcl`, and `flow/eco_trim.tcl` some of the path reading
  of `flow/eco.tcl` and the clock walk of `scripts/clock_tree_report.tcl`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dtc_pkg.sv` holds `LANES` (32 or 64) |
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
| `make test` | the test command that CI runs: model self-test, `signoff run signoff/dtc.toml --only lock,design,bench,coverage,mutants`, `make test-lanes64`, the flow through detailed placement with its checks, the floorplan check and its failure test, and `signoff run --early` on the placed database |
| `make test-lanes64` | the workload and metadata runs of the testbench, built against a copy of the RTL with `LANES` = 64 in `build/lanes64` |
| `make model` | the two Murphi models of the ordering protocol (about three minutes) |
| `make detail_place` | the flow from synthesis to the placed and stitched database in `build/dtc/` |
| `make final` | the back end to the routed, filled and extracted database and the GDS, with the ECO stages (`eco_clock`, `eco`, `eco_trim`) between detailed routing and fill (`ECO=0` leaves them out) |
| `make views` | the hand-off views in `build/dtc/views`: GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF and SDC, with the final timing of each mode and corner |
| `make checks` | the project's own checks on the final database; `make checks-bad` runs their failure tests |
| `make clock_tree_report` | the tree's skew and insertion delay at each corner, on the final database with its extracted parasitics, else on the repaired tree |
| `CHECK_DB=... CHECK_SPEF=... openroad -exit scripts/hold_census.tcl` | delay cells by the endpoint class that each serves, at FF, on an extracted database |
| `CHECK_DB=... CHECK_SPEF=... CHECK_VCD=... openroad -exit scripts/clock_power.tcl` | cells by class and the clock power of a workload by part of the tree, at TT (`CHECK_POWER_MW` and `CHECK_CELLS` set totals that it must reproduce) |
| `make unit-size` | the cells, flops and area of each unit from the synthesized netlist, as in the specification |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run beside the own checks; `SIGNOFF_FLAGS=--record` or `--release` passes on to the sign-off run, and `THREADS` (default 12) sets its jobs |

`build/` may be a link to a folder elsewhere; every stage writes its database
there.
