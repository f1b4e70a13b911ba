Run 07: clock leaves, gate delays and slew after routing; the release run
=========================================================================

The RTL is that of runs 05 and 06 (commit 1d6818f). Run 06 ended
``SIGNOFF OPEN`` on two classes, electrical (data slew) and clocks (clock
slew at TT and port skew). Each was traced to a stage of the flow, changed
there, and judged on global-route estimates in trials that restarted from
run 06's placed database. The run itself is the release run: ``make
signoff`` from a clean clone of the repository into an empty build folder.

Causes in run 06
----------------

Clock slew. The 46 clock pins over 60 ps at TT sat on 13 leaf nets, 12 of
them below clock gates of under about 100 flops (``u_evict_intake``'s token
and output groups, ``u_sector_writer``'s job group). On such nets the tree
builder clusters no sinks, and its last BUFx12 drove 5 to 17 flops spread
over 33 to 164 um. The extracted wire of the worst, with 7 loads over
79 x 21 um, holds about 3 kOhm and 25 fF. Placement's estimates with M5
wires read these 13 nets at 65 to 111 ps at TT, so the tree stage can see
them.

Port skew. The tree script gave each clock gate whose enable missed setup
one BUFx4 at its clock input for every 25 ps of the miss, judged right after
the tree and before repair: 167 buffers at 72 gates. Routed, the enables of
all 72 read +9 to +186 ps at SS, so none needed the stages once repaired.
Three stages on ``u_fill_request.g_table[20]``'s gate put its port registers
85 ps after the mean arrival.

Data slew. The flow repaired slew only on placement estimates, after the
tree. The 34 nets over 320 ps routed read 223 to 432 ps on global-route
estimates; an INVx1 driving 88 um read 223 ps there and over 320 ps routed.

Changes
-------

* Tree (``flow/cts.tcl``): a buffer whose flops or gates read over 40 ps at
  SS on placement estimates is copied, and the copy takes the half of its
  loads, cut along the longer side, that lies further from it; the copy
  hangs on the same net and sits halfway to its loads. A buffer left with
  one such load moves halfway to it. The gate delay stages leave the tree
  stage.
* Repair (``flow/repair_timing.tcl``): the delay stages are chosen after
  setup repair at SS, for enables that still miss. ``repair_design`` there
  aims 20% below the slew limit.
* Global routing (``flow/global_route.tcl``): ``repair_design`` on routed
  estimates, 40% below the slew limit, with ``scan_en`` free, before and
  after setup repair; setup repair removes no buffer.

Trials on global-route estimates
--------------------------------

Each trial restarted from run 06's placed database with 8 threads.

==================================  ================  ===============  ==============
trial                               tree              setup SS (GR)    hold SS (GR)
==================================  ================  ===============  ==============
run 06                              167 gate delays   -166.2 / +0.2    -14.4
1: copies at their loads' middle,   31 copies,        -167.9 / +6.6    -36.1
   slew margin 30%                  0 gate delays
2: copies halfway, margin 40%,      43 copies         stopped
   wires over 60 um buffered
3: as 2, no wire length             43 copies         -152.3 / +26.8   -10.1
==================================  ================  ===============  ==============

Setup reads before / after the repair at global routing.

* Trial 1. With no delay stages, setup repair at SS met every gate enable
  and no gate got a stage. The electrical repair left no pin over 320 ps on
  the estimates (run 06's global-route database had 2,555 over 250 ps;
  this one 122). The original buffer of each split moved to the middle of
  its half, and the long wire from its parent put a leaf of
  ``u_evict_intake.output_clk`` at 542.8 ps against a mean of 470 ps,
  with a hold miss of 36.1 ps on a scan link into it.
* Trial 2. A maximum wire length of 60 um kept ``repair_design`` in its
  first iteration for over 15 minutes, and the trial was stopped.
* Trial 3. Clock pins over 60 ps at TT on the estimates: 7, worst 90.4 ps,
  at a flop 86 um from the buffer that the splitting had left it on.
  ``repair_design`` found 717 slew violations and inserted 1,161 buffers on
  607 nets, but under ``scan_en``'s case analysis it left BUFx2 cells of the
  scan enable tree driving 38 to 57 loads at up to 508 ps (139 pins).

The release run takes the fixes of all three: copies on the far side of
the buffer with a 40 ps limit (79 copies and 4 moves in 3 rounds on this
placement), and slew repair with ``scan_en`` free before and after setup
repair.

The release run
---------------

The run was made in a clean clone of the repository with an empty build
folder, in four steps, each one ``make`` target of the committed flow:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 0347a8b. It was
   stopped in repair, once trial 3 had shown the wide-leaf fault, and the
   clone was moved to 8d8a920 (``flow/cts.tcl`` only).
2. ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``. Synthesis to
   detailed placement were kept, since the content stamps of their inputs
   had not changed. Before global routing began the clone was moved to
   ca5c5cc (``flow/global_route.tcl`` only). Once detailed routing was
   written, ``make`` was stopped.
3. ``make views THREADS=14``: the ECO stage, fill, the final database, the
   GDS and the views, with the final timing of each mode and corner.
4. The clone was moved to 3adb7d1 (``signoff/pending`` only), and ``make
   signoff THREADS=14 SIGNOFF_FLAGS=--record`` found every stage up to date
   and ran the whole sign-off run beside ``make checks``.

No stage ran on inputs other than those of 3adb7d1.

===============================  ============================================
stage                            run 07
===============================  ============================================
tree                             79 copies and 4 moves in 3 rounds, 0 left
                                 over 40 ps at SS on placement estimates
repair, setup at SS              -287.0 ps to +0.1 ps; no gate enable missed,
                                 so no gate got a delay stage
repair, after hold at SS         setup -47.3 ps, hold +14.2 ps; SLVT 0.5%
global routing, estimates        setup -121.7 ps and hold -31.2 ps before
                                 repair; 765 slew misses, 1,249 buffers on
                                 648 nets, then 3 more after setup repair
global routing, after repair     setup +15.3 ps, hold -20.4 ps, 0 overflow,
                                 data slew at SS under 250 ps everywhere
                                 (worst 235 ps), clock slew at TT over 60 ps
                                 on 28 clock pins (worst 135.8 ps)
detailed routing                 0 violations after 7 passes (18,814, 2,620,
                                 1,674, 33, 1, 1, 0), 2 h 3 min on 14
                                 threads, peak 36.0 GB
extracted, before the ECO        setup +7.5 ps at SS; hold -16.0 ps at SS,
                                 -30.3 ps at FF; data slew worst 308 ps at
                                 SS; clock slew over 60 ps on 27 pins at SS
                                 and 21 at TT (worst 113.9 ps at TT)
ECO                              118 hold swaps to slower thresholds at FF,
                                 none taken back, 117 cells changed
===============================  ============================================

The extracted figures before the ECO come from the ECO stage's own
extraction of the routed database, read one corner a session.

Timing of the final database, one corner and mode a session (``make
views``)::

   FINAL func SS setup WNS 13.1 ps TNS 0.0 ps, hold WNS -8.3 ps TNS -8.3 ps
   FINAL func TT setup WNS 136.1 ps TNS 0.0 ps, hold WNS -9.1 ps TNS -29.2 ps
   FINAL func FF setup WNS 189.1 ps TNS 0.0 ps, hold WNS -16.9 ps TNS -265.1 ps
   FINAL shift SS setup WNS 3995.9 ps TNS 0.0 ps, hold WNS 37.8 ps TNS 0.0 ps

Setup is met with more margin than in run 06, and the data slew of run 06
is gone. Hold is missed at every corner in ``func``: the ECO can only swap
thresholds, and the misses at FF start from -30.3 ps. Hold on global-route
estimates was already -20.4 ps, against -14.4 ps in run 06, and the flow
repairs hold only before global routing. Which of the run's changes moved
hold (the leaf copies, the buffers of the slew repair, or setup repair that
no longer removes buffers) was not separated. The clock slew misses sit on
the leaves of ``u_evict_intake``'s token gates, whose copies stand 40 to
50 um from their flops: placement's estimates read them under 40 ps at SS,
the routed wires up to 118 ps.

Sign-off
--------

The whole sign-off run (``signoff run signoff/dtc.toml -j 14 --record``,
39 minutes on 14 cores beside ``make checks``) ends ``SIGNOFF OPEN`` with
26 checks passed and two open, both on the open-item list:

==========  ==========================================================
check       result
==========  ==========================================================
slack       setup passes everywhere (+13.1 ps at SS); hold fails in both
            modes: -8.3 ps at SS (1 endpoint), -9.1 ps at TT (8), -16.9 ps
            at FF (44, -0.265 ns in all), from ``u_plane_fit``'s result
            registers into ``u_sector_writer``'s job registers
clocks      clock slew over 60 ps at TT on 21 of 17,499 clock pins (up to
            113.9 ps); port skew 72.7 ps at SS against 50 ps on 3 of 2,726
            port registers, led by ``u_evict_intake.in_data[274]_reg`` at
            354.5 ps against a mean of 427.2 ps; TT and FF pass
electrical  passes at every corner and mode
others      lock, size, structure, design, bench, coverage, mutants, equiv,
            rtl, crossings, placement, grid, macros, routing, drc, lvs, ir
            (1.18% VDD, 1.14% VSS), parasitics, corners, gatesim, power,
            sdc, constrained, exceptions and goals pass
==========  ==========================================================

The worst hold endpoint at FF, ``u_sector_writer.job_payload[9]_reg``, hangs
on ``clknet_split_4``, a copied leaf, and is the latest clock pin at SS
(548.5 ps, 92 ps after the mean). The early port register
``u_evict_intake.in_data[274]_reg`` is the earliest clock pin at SS
(378.0 ps in ``make clock_tree_report``).

``make clock_tree_report`` on the final database (extracted, late
arrivals):

======  ================  ===================  =======
corner  min to max ps     10th to 90th pct ps  mean ps
======  ================  ===================  =======
SS      378.0 to 548.5    427.5 to 491.5       456.0
TT      284.4 to 418.9    318.9 to 362.6       337.7
FF      231.6 to 347.1    257.3 to 291.5       271.7
======  ================  ===================  =======

The project's checks (``make checks``, beside the sign-off run) pass:

===========  ==============================================================
check        result
===========  ==============================================================
scan         shift through all 16 chains of 1,093 to 1,094 flops
four-state   no control output unknown after reset, on the RTL and the
             synthesized netlist
gating       98.19% of flops behind a clock gate, 1.90% SLVT cells
utilization  57.12% final, outline as planned
power        sustained 29.89 mW, idle 3.40 mW (11.4%), fill 6.27 mW (21.0%)
clock slew   the SDC sets no clock-path transition limit
===========  ==============================================================

Not done or not checked
-----------------------

* Hold and clocks above are open. Hold needs a repair that the routed
  database can take (buffers with an ECO route, which this OpenROAD ran
  over the whole block in run 06), or a tree whose copied leaves do not
  arrive late. The clock slew misses need the leaf split judged on
  routed-like wires rather than placement's M5 estimate.
* ``signoff run --release`` was not run: it admits no open item.
* The causes of the hold change between runs 06 and 07 were not separated
  by trials.
