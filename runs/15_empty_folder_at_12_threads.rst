Run 15: release 1.0.1 built again from an empty folder at 12 threads
===================================================================

Run 15 builds commit 8970b5e (RTL of 4af5b0e) in a fresh clone into an
empty build folder, with the lock folder beside the clone, as a new user
would: ``make signoff SIGNOFF_FLAGS=--record`` with an empty ``HOME`` and
no ``THREADS`` given. Commit 8970b5e makes every OpenROAD session of the
flow run with 12 threads (``FLOW_THREADS`` in the Makefile), which no
command line changes; ``THREADS`` sets only the sign-off run's jobs and the
floorplan check. Before it, ``make signoff`` with no ``THREADS`` ran the
flow at 8 threads, and run 13, whose layout run 14 signed off, was made at
12. The flow scripts are those of run 14 (commit 31f7099) but for a comment
in ``flow/common.tcl``.

The build was stopped in the ECO's route, when the work of this commit was
handed in, so it has no final layout and no sign-off run.

Stages
------

Times are from ``build/dtc/logs/times.txt``. This machine ran the stages
more slowly than run 13's: synthesis 1.7 times and detailed routing 1.9
times as long. Timing is the flow's, one corner a session. Every figure in
the result column that run 13's record gives equals it; the wire length is
not in that record.

==================  ========  ===================================================
stage               time      result
==================  ========  ===================================================
synthesis           258 s     87,710 cells and the seven macros (87,717 in
                              Yosys's count), 12,354.9 um2, 19,192 flops
floorplan to place  1,396 s   55% placed
tree and repair     1,309 s   mean arrival 505.3 ps at the tree on placement
                              estimates; setup repair left the skid gate's
                              enable at -81.55 ps, and four delay buffers went
                              at its clock input; 2,283 hold buffers
global routing      1,434 s   setup -122.48 ps before its repair, -16.65 ps
                              after it at ``u_sector_writer``'s update gate
                              enable; hold -26.67 ps at the skid data
detailed routing    11,905 s  20,482, 2,882, 1,808, 61, 5, 5 and 0 markers
                              after passes 0 to 6; 1,047,811 um of wire; 60%
clock ECO           252 s     mean 497.0 ps at SS extracted; 138 groups of
                              early flops and 8 wide leaves, 284 buffers
ECO timing          503 s     setup -7.89 ps before its repair and +16.92 ps
                              after; 215 threshold swaps and delay cells for
                              402 endpoints, nine of them with two, none left
                              without
==================  ========  ===================================================

The global routing and the tree and repair stages ran beside a run of
``.ci/run`` in another clone, at the lowest priority, which took 37 min
39 s and passed.

Result
------

Every stage that this build reached gave run 13's figures, and every pass
of the detailed router ended with run 13's markers. As far as those figures
show, the detailed router repeated at 12 threads. The databases were not
compared byte for byte: run 13's build folder is not kept.

The ECO's route started at 02:09 and was stopped at 03:07, in its first
pass, when the work of this commit was handed in. What this
build did not reach, and what therefore was not run on it: the rest of the
ECO's route, the trim stage, fill, the final stage, the GDS, the views,
the sign-off run and ``make checks``. Run 14 ran the trim stage and every
later stage on run 13's route, and its trim stage wrote the same database
twice.

On this machine, scaled by the ratios above, the ECO's route alone would
take about 3.7 h, and the build from an empty folder through the sign-off
run about 10 h, an estimate.

