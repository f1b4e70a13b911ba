Run 15: release 1.0.1's RTL from an empty folder at 12 threads, through sign-off
================================================================================

Run 15 builds the RTL of commit 4af5b0e with the flow of commit 8970b5e,
which makes every OpenROAD session run with 12 threads (``FLOW_THREADS`` in
the Makefile), whatever ``THREADS`` is. It ran ``make signoff`` in a fresh
clone, into an empty build folder, with the lock folder beside the clone
and an empty ``HOME``, as a new user would, in two sessions:

* First session, commit 8970b5e: ``make signoff SIGNOFF_FLAGS=--record``,
  with no ``THREADS``. It was stopped in the ECO stage's route, in that
  route's first pass, when the session ended.
* Second session, commit 86c32ef, in the same clone and build folder:
  ``make signoff``, with nothing set on its command line, in an environment
  that held only ``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME``,
  ``PYTHON_EXE`` and ``TERM``. The commits between 8970b5e and 86c32ef
  change documents only. Make redoes a stage only when the content of one
  of its inputs changes, so it kept every database up to the clock ECO and
  redid the ECO stage, whose database had not been written, and every
  stage after it.

``SIGNOFF_FLAGS`` reaches only the sign-off run, which the first session
did not reach. The sign-off run of the second session therefore compared
its figures with ``runs/signoff.csv`` (run 14's) and did not write it.

Stages
------

Times are from ``build/dtc/logs/times.txt``. Timing is the flow's, one
corner a session. Both sessions ran on machines of the same kind, which
ran the stages 1.1 to 1.9 times as long as run 13's did (synthesis 1.7
times, detailed routing 1.9 times). Every figure in the result column that
run 13's or run 14's record gives equals it.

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
ECO timing          486 s     setup -7.89 ps before its repair and +16.92 ps
                              after; 215 threshold swaps and delay cells for
                              402 endpoints, nine of them with two, none left
                              without (second session; the first gave the
                              same figures in 503 s)
ECO route           11,500 s  20,525, 3,171, 1,956, 70, 4, 4 and 0 markers
                              after passes 0 to 6; 1,048,658 um of wire
trim stage          364 s     port skew: swaps over four passes (mean 500.2,
                              495.7, 495.4 and 495.4 ps), worst +46.7 ps at SS
                              on ``u_evict_intake.in_beat[0]_reg``; setup at SS
                              from -22.03 ps to +5.44 ps; slew: 0 pins over
                              320 ps at FF and SS, 6 within 5 ps of it at FF;
                              hold at FF from -1.02 to +1.00 ps; 80 swaps in
                              all, every net keeps its wires
fill and final      453 s     543,482 filler cells
views               945 s     the timing views of both modes at SS, TT and FF,
                              Liberty for each corner and the abstract, one
                              session each
sign-off run        4,127 s   ``SIGNOFF PASS`` with 12 jobs, ``routing`` last
==================  ========  ===================================================

The first session's global routing and tree and repair stages ran beside a
run of ``.ci/run`` in another clone, at the lowest priority. Nothing else
ran beside the second session.

Result
------

The final timing reports (``build/dtc/reports/6_final_*.txt``), one corner
a session, read:

======  ===============  ===============
corner  setup            hold
======  ===============  ===============
SS      +5.4 ps          +5.9 ps
TT      +136.8 ps        +5.4 ps
FF      +186.5 ps        +1.0 ps
======  ===============  ===============

These are run 14's figures. ``make picture`` with ``PICTURE_DB`` set to
the final database wrote ``doc/layout.png`` byte for byte as committed from
run 13's final database. Run 13's and run 14's build folders are not
kept, so the databases were not compared byte for byte; the router's
markers at every pass, the wire length and every stage's figures were.

Sign-off
--------

The sign-off run at the end of the second session's ``make signoff`` ended
``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, rebuilt, levels
and faults were not applicable. ``make checks`` passed beside it. Its record
check compared the 19 items of ``runs/signoff.csv`` (run 14's) and passed,
and its figures line is run 14's, digit for digit.
``runs/15_signoff_excerpt.txt`` holds its verdict lines. Its figures, from
``build/signoff/dtc/report.json``, with those of the reported failure of
``make signoff`` at 7e77b31, whose flow ran at 8 threads and stopped in the
trim stage:

==============  ==========================================  ====================
item            run 15, sign-off                            7e77b31, trim stage
==============  ==========================================  ====================
setup, SS       +5.44 ps, ``u_fill_staging.skid_beat_reg``  -26.64 ps, the same
                to fill staging macro 0's ``wd_in[127]``    pin
hold            +5.9 ps at SS, +5.4 ps at TT, +1.0 ps at    -1.40 ps (the pin
                FF (``u_fill_decoder.g_base[2].even[13]``)  is named below)
slew            worst 318.2 ps at FF at ``_134732_/A2``,    6 pins over 320 ps,
                0 pins over                                 324.08 ps at
                                                            ``_134732_/A2``
port skew       46.2, 46.9 and 49.2 ps at SS, TT and FF     not reached
clock slew      59.8 ps at TT                               not reached
IR drop         1.44% on VDD, 1.28% on VSS                  not reached
power           60.35 mW at TT on the workload run          not reached
routing         0 violations, 0 opens, 0 shorts             not reached
==============  ==========================================  ====================

The hold miss at 7e77b31 was at ``u_plane_fit.head_slot[5]_reg/D``.

What was not run
----------------

* No ``make signoff`` from an empty folder went through in one session:
  the stages took 30,303 s and the sign-off run 4,127 s on this machine.
* The databases were not compared byte for byte with run 13's or run 14's,
  whose build folders are not kept.
* No release run (``--release``) was made at this commit, and
  ``runs/signoff.csv`` was not written again: this run's sign-off compared
  it and did not record it.
