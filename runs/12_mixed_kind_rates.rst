Run 12: mixed-kind rates mended, laid out with release 1.0's flow
=================================================================

Run 12 lays out the RTL of commit 969de1d, which mends the eviction and fill
rates for streams that mix tile kinds, with release 1.0's flow. It ran in a
fresh clone into an empty build folder with ``make signoff THREADS=11
SIGNOFF_FLAGS=--record``, and commits that changed no input of a running
stage were pulled into the clone while it ran.

Cause
-----

Two rates of the specification held for each kind of tile alone but not for
mixes (bench runs on release 1.0's RTL, cycles a tile):

=================================  ==========  ==========
stream                             32 lanes    64 lanes
=================================  ==========  ==========
raw and two-plane tiles in turn    18.00       16.50
nearly constant tiles              16.44       14.84
compressed and raw fills in turn   12 a pair   12 a pair
two compressed to one raw fill     16 a group  16 a group
=================================  ==========  ==========

* The staging port serves intake writes first. After a tile of one or two
  passes the plane fit could start the next load only when the trial had
  finished, so every cycle that intake writes took from the load added to
  the tile's time.
* A raw fill read all six of its beats while it was being emitted, and the
  fetch stage's reads of the next compressed fill went first. The four
  cycles in which a compressed fill is emitted left the port idle.

Change
------

* ``plane_fit``: a load register of four beats takes the next tile while the
  trial runs, and is copied into the tile register at the end of the cycle
  in which the trial finishes (969de1d).
* ``fill_decoder``: the fetch stage reads the first sector of a raw fill too,
  into capture registers widened from 368 to 512 bits. The raw fill takes
  its first two beats from there, one step a cycle, and the fetch behind it
  reads in those two cycles (969de1d).
* The testbench's workload run evicts nine streams and two mixed fill
  streams, holds each to its target, and gives the worst eviction stream as
  its figure; ``make test-lanes64`` runs it at 64 lanes (6c27c73, c2641ec).
* The floorplan script sets the outline frozen at RTL freeze. It used to
  size the core from the netlist, which gave 253.584 x 168.480 um for the
  mended RTL; the first start of this run was stopped at the grid stage for
  that reason (127a82c).
* The clock ECO gives a gate whose enable misses setup by more than 10 ps at
  SS stages at its clock input (f7ee9c9), for the reason below.

Stages
------

Run 12 ran from the commit of each change (969de1d for synthesis, 127a82c
from the floorplan on, f7ee9c9 from the clock ECO on) on 11 threads, 8 a
session. Times are from ``build/dtc/logs/times.txt``.

==================  =======  ====================================================
stage               time     result
==================  =======  ====================================================
synthesis           146 s    87,534 cells, 12,326.2 um2, 19,192 flops
floorplan to place  1,078 s  53.8% at the floorplan, 54.8% placed; the floorplan
                             check passes on the placed database
tree and repair     434 s    mean arrival 496.7 ps at the tree on placement
                             estimates; 110 balancing buffers
global routing      1,105 s  0 overflow; setup -225.8 ps on routed estimates
                             before its repair, -29.5 ps after it, at the
                             fill staging return gate's enable; 59% utilization
detailed routing    6,912 s  30,820, 3,687, 2,266, 58 and 0 markers after passes
                             0 to 4 (release 1.0: 18,814, 2,620, 1,674, 33,
                             1, 1 and 0)
clock ECO           142 s    mean 472.3 ps at SS extracted; 130 groups of early
                             flops and 1 wide leaf, 261 buffers; the return
                             gate's enable at -12.2 ps gets one stage
ECO                 7,845 s  setup +8.4 ps after its repair; 116 threshold
                             swaps and 179 delay cells for hold; the new route
                             of the whole block ends at 0 markers after pass 6
                             (31,522, 3,512, 2,070, 64, 4, 4, 0)
trim stage          296 s    65 swaps; port skew 46.7 ps at SS
==================  =======  ====================================================

Result
------

The trim stage reads the routed layout with its extracted SPEF, one corner a
session. It leaves two misses and ran out of swaps on both:

* Setup at SS is -16.1 ps (TNS -20.8 ps) at the write data of
  ``u_fill_staging.g_macro[1]`` (``wd_in[206]``), and -4.7 ps at the enable of
  ``u_fill_decoder.u_emit_plane_gate``. The worst path before the trim
  (-26.0 ps) starts at ``u_fill_decoder.fetch_slot[0]_reg``, looks up that
  slot's arrival bits (about 195 ps), forms the fetch read and the port's
  read valid, drives the write select of 256 data bits through two buffer
  trees, and ends behind an ECO delay cell (``hold_eco_374``, 61.6 ps) that
  the SRAM's 50 ps input hold asked for. The launching flop is clocked at
  577.9 ps, 106 ps after the mean, and the SRAM at 385.4 ps.
* Hold at FF is -1.4 ps at ``u_fill_staging.return_data[168]_reg/D``, a port
  register on ``mx_return_data`` that the return gate's new stage clocks
  about 29 ps later. The trim stage found no swap left for it.

The final stage then extracted the filled layout, and its timing reports
(``build/dtc/reports/6_final_func_*.txt``), one corner a session, read:

======  ==============================  ==============================
corner  setup                           hold
======  ==============================  ==============================
SS      -16.1 ps, TNS -20.8 ps          -4.8 ps, TNS -17.9 ps
TT      +164.3 ps                       -2.7 ps, TNS -4.6 ps
FF      +209.0 ps                       -6.3 ps, TNS -51.1 ps
======  ==============================  ==============================

``shift`` at SS reads +4,062.8 ps of setup and +36.1 ps of hold. Every hold
miss at FF that the report lists is a ``mx_return_data`` bit into
``u_fill_staging.return_data``, behind the return gate's new stage.

The sign-off run was not started, because the flow's own reading already
fails setup at SS and hold at every corner in ``func``, and the build ran
past the time left for it. The GDS and the views were still being made when
the build was stopped. No figure of this run is a sign-off figure.

What follows
------------

* The fetch stage's read decision has to leave the path to the fill staging
  write select. The arrival bits of the fetch slot can be looked up a cycle
  ahead into a register, which takes the 64-to-1 lookup off the path, or the
  write select can be formed from registered state. Either is an RTL change
  with a new layout. The compressed fill latency of 7 cycles leaves one
  cycle for it within the specification's 8.
* The return gate's enable from ``mx_return_valid`` can be taken from
  registered state in the same change, so that the clock ECO's late-enable
  stage, which moved the hold miss onto ``mx_return_data``, is not needed.
* The tree's balancing buffers put the mean at 472.3 ps at SS extracted
  (release 1.0: 455.3 ps), and the clock ECO moved 261 buffers for early
  flops (release 1.0: a few). Release 1.1's tree addresses both.

Not checked
-----------

* The sign-off run, ``make checks`` and ``make clock_tree_report`` did not
  run on this layout, so power, IR drop, DRC, LVS, electrical limits, port
  skew by sign-off's reading and the gate-level runs are not known for it.
* The bench figures in the README come from the testbench at commit f37083d
  on the RTL of 969de1d, not from this layout.
