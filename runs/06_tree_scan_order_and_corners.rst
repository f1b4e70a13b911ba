Run 06: clock tree, scan order, one corner a session and the grid
==================================================================

The RTL is that of run 05 (commit 1d6818f). Each change below was taken
from a report of run 05, judged at placement, after the tree or at global
route, and then run to detailed routing on 8 threads.

Clock tree
----------

In run 05 the tree builder took BUFx12 for every leaf (3,009 of them) and
added dummy loads for balance, and the tree script then chained 661 BUFx4
above the clock gates. Everything above the gates toggles at idle, and the
clock group was 5.12 of the 5.68 mW measured at idle. Trees were built from
run 05's placement with each option set, and compared by the cells above the
gates and their power with the clock toggling (SS, placement parasitics,
SRAMs left out):

=====================================  ==========  ========  ==================
tree (trial)                           cells above  power    SS arrivals
                                       the gates    mW       10% / 50% / 90% ps
=====================================  ==========  ========  ==================
run 05 (BUFx12 leaves, group chains)   1,776       about 4.9  502 / 517 / 535
BUFx12 leaves, no chains               1,077       3.37      431 / 451 / 487
BUFx4 leaves, no dummy loads           1,059       2.75      450 / 468 / 498
as above, sinks clustered by 30, 60 um 900         2.35      412 / 464 / 501
=====================================  ==========  ========  ==================

We took the third row. Wider clustering saves another 0.4 mW but spreads
the arrivals by 89 ps instead of 49 ps. ``-balance_levels`` changed nothing.

Without the chains every clock gate is clocked about 180 ps before the
flops that launch its enable. The first repair of this run stalled at
-93 ps on ``u_sector_writer.u_update_gate.u_icg/ENA``, whose enable cone
starts in ``u_fill_request`` and runs through 20 gates::

   u_fill_request.queue_read_pointer[2]_reg/CLK   480.9 ps   (launch)
   u_sector_writer.u_update_gate.u_icg/ENA       1504.7 ps   arrival
   u_sector_writer.u_update_gate.u_icg/CLK       1300.7 ps   (capture)
   slack                                         -287.0 ps   before repair

The tree script now gives each gate whose enable misses setup after the tree
one BUFx4 at its clock input for every 25 ps of the miss, at most four: 167
buffers at 72 gates. Repair then met setup at SS on placement estimates.

Scan order
----------

Run 05 cut the chains into west-to-east strips, so that most links joined
two clock-gate groups, and 14,582 endpoints missed hold before repair. The
chains now run through whole groups: 438 groups, 437 links between them.
The first try ordered each group's flops by one coordinate, and the links
averaged 15.5 um (272 mm in all). Global routing then ran past 18 extra
iterations without clearing its overflow, and was stopped. Each group is
now chained from flop to nearest flop, with links of 7.6 um on average
(134 mm; run 05's strips gave 7.2 um, 126 mm).

One corner a session
--------------------

Run 05's flow read the worst port hold path (``dc_evict_config`` into
``u_evict_intake.in_config_reg``) at -12.1 ps in a session with SS and FF
loaded, and sign-off read -44.5 ps with one corner loaded. Port budgets
count from a register's clock pin, and with several corners OpenSTA mixes
their latencies. Repair, global routing and the ECO stage now load one
corner a session: setup and hold at SS, then hold at FF, then at TT.

===============================  ===============  ===============
repair after the tree            run 05           run 06
===============================  ===============  ===============
hold endpoints before repair     14,582 (SS, FF)  2,678 SS, 5,560 FF
hold cells inserted              12,976           3,804
cells after repair               103,323          97,302
hold after repair                -17.5 ps         +14.5 SS, +14.2 FF, +16.9 TT
setup after repair (SS)          -12.8 ps         -51.6 ps
===============================  ===============  ===============

Hold repair at SS resized 117 cells and lost setup on the same gate enable,
which global routing then repaired.

Global routing
--------------

Run 05 met setup on global-route estimates and missed by 55.6 ps once
extracted. Path by path on run 05's databases, the extracted delay exceeded
the estimate by 33.5 ps at the median and 45.5 ps at the 95th percentile of
the 126 failing paths, mostly as coupling on long M5 and M6 wires (0.26
fF/um extracted against 0.176 estimated on the worst net). Of the 58 failing
paths from ``u_plane_fit.trial_step[0]``, whose tree drives 1,845 loads, 40%
of the delay is the fanout tree. Repair at global route now aims 45 ps
beyond the estimates.

=================================  ===========================
global routing (SS)                run 06
=================================  ===========================
overflow                           0 (M2 52.0%, M3 42.7%)
setup before repair                -166.2 ps (the gate enable)
setup after repair                 +0.2 ps
hold                               -14.4 ps (TNS -0.04 ns)
area                               23,456 um2 (57%)
=================================  ===========================

Repair did not keep its 45 ps margin: it stopped at +0.2 ps on the
estimates.

Idle power on the new tree
--------------------------

``scripts/power.py`` on the global-route database, with parasitics estimated
from placement (TT, standard cells only):

=========  ===================  ===================
workload   run 05, extracted    run 06, estimated
=========  ===================  ===================
sustained  30.62 mW             27.36 mW
idle       5.68 mW (18.5%)      3.64 mW (13.3%)
fill       8.11 mW (26.5%)      5.84 mW (21.3%)
=========  ===================  ===================

The clock group at idle fell from 5.12 to 3.06 mW. Idle now passes with 1.7
points to spare, which we judged enough for the step to extracted wires, so
the units get no coarse clock gates.

Power grid
----------

Run 05's static drop peaked at 1.98% on VDD under the pass-through clock
buffers on the south edge and at 1.94% on VSS in the channel between the
code and tag macros. Current crossed long runs of thin grid: up to 5.4 um of
rail to an M2-M5 stack, 5.4 um of M5, 10.8 um of M6 and up to 6.3 um of M7
to an M8 strap, which ran at twice the M6 pitch and was offset from it. M5
now runs at 7.2 um and M8 at 10.8 um with each pair over an M6 pair. With
the new grid rebuilt on run 05's final database, sign-off's IR check read
1.182% on VDD and 1.160% on VSS (8.3 mV). The new grid has not yet been
through sign-off's DRC.

Detailed routing
----------------

A first detailed route was stopped after its third pass so that the work
could be landed in time. The second ran from the same global-route
database on 8 threads and ended with no marker after 2 h 11 min, with a
peak of 37.4 GB:

=====  ==============  ==============  ===========
pass   run 05          run 06          run 06 time
=====  ==============  ==============  ===========
0      27,626          28,465          35 min
1      3,206           3,258           50 min
2      1,710           2,002           29 min
3                      52              14 min
4 to 6                 1, 1, 0         3 min
=====  ==============  ==============  ===========

ECO on the routed database
--------------------------

Extracted with OpenRCX, the routed layout missed setup at SS by 50.6 ps on
47 endpoints (TNS -0.190 ns), led by ``u_plane_fit.span_y_depth[19]``.
Hold at SS read +1.9 ps. After the setup swaps below, hold at FF read
-6.3 ps on 5 endpoints, and hold at TT was +12.7 ps after the first ECO.

The first ECO repaired setup by threshold swaps and sizing, inserted 24
hold buffers at SS and FF, and rerouted the 311 nets that they touched. The
detailed router took the whole block up again and stood at 1.48 million
markers and 40 GB after 14 minutes, so it was stopped. The ECO now makes
threshold swaps only, which keep every cell's footprint and pins:

* At SS, setup repair by faster thresholds. 33 cells were swapped.
  Without an incremental global route around it, the first swap crashed
  in the global router's callback (signal 11). The swap move also took a
  hold cell (HB4xp67) for a BUFx4, whose pins differ; the stage's own check
  stopped on it, and hold cells are now kept out of the move.
* At FF, each cell on a failing hold path gets the next slower threshold
  (SLVT to LVT, LVT to RVT for the cells that the RVT library has), nearest
  the endpoint first. 25 swaps on 17 endpoints.
* At SS again, a swap on a failing setup path would be taken back. None
  was.
* A last session makes the 57 swaps on the routed database by swapping
  masters. The incremental global route of the timing sessions had dropped
  the wires of the 147 nets on swapped cells, which the first final
  database showed as 432 unannotated drivers and hold at SS of -43.3 ps.
  The session now checks that every net keeps its wires.

=====================  ==============  ==============
extracted (OpenRCX)    before the ECO  after the ECO
=====================  ==============  ==============
setup SS               -50.56 ps       +8.77 ps
hold SS                +1.88 ps        +9.28 ps
hold FF                -6.31 ps (1)    +3.01 ps
=====================  ==============  ==============

(1) after the setup swaps

Final database and sign-off
---------------------------

Fill, extraction and the GDS followed the ECO. Timing of the final
database, one corner and mode a session (``make views``)::

   FINAL func SS setup WNS 10.1 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps
   FINAL func TT setup WNS 124.0 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps
   FINAL func FF setup WNS 182.6 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps
   FINAL shift SS setup WNS 4007.4 ps TNS 0.0 ps, hold WNS 27.6 ps TNS 0.0 ps

Sign-off's own timing agreed to 0.1 ps (setup +10.1 ps at SS, hold +9.3,
+6.3 and +3.0 ps at SS, TT and FF). A first whole run still had run 05's
open items and ended ``SIGNOFF FAIL``, because the slack row matched no
failure and the clock failures were not listed. With the list brought up to
date, the second whole run (``--record``, 49 minutes on 10 cores) ends
``SIGNOFF OPEN`` with 26 checks passed:

==========  ==========================================================
check       result
==========  ==========================================================
slack       passes at every corner and mode
electrical  slew over 320 ps on 708 pins at SS (up to 510 ps), 466 at TT
            and 543 at FF, on 34 nets
clocks      clock slew over 60 ps at TT on 46 of 17,499 clock pins (up
            to 133.5 ps); port skew 85.4 ps at SS and 61.0 ps at TT
            against 50 ps on 3 of 2,726 port registers
others      lock, size, structure, design, bench, coverage, mutants, equiv, rtl,
            crossings, placement, grid, macros, routing, drc, lvs, ir
            (1.18% VDD, 1.14% VSS), parasitics, corners, gatesim, power,
            sdc, constrained, exceptions and goals pass
==========  ==========================================================

Of the 34 nets over the slew limit, 20 are driven by buffers that
placement's repair inserted (BUFx5 to BUFx24, 41 to 128 loads each), and
most of the rest by flops whose QN drives a scan link and two or three
other loads. The flow runs ``repair_design`` only before the tree, so
nothing repairs the slew that the routed wires add. The worst port skew is
at ``u_fill_request.g_table[20].tile[11]_reg``, clocked at 510.4 ps against
a mean of 425 ps, behind a clock gate that got delay buffers for its late
enable. Run 05's tree, with its chains above the gates, passed both clock
checks.

The project's checks on the final database (``make checks``) pass:

===========  ==============================================================
check        result
===========  ==============================================================
scan         shift through all 16 chains
four-state   no control output unknown after reset
gating       98.19% of flops behind a clock gate, 1.79% SLVT cells
utilization  56.68% final, outline as planned
power        sustained 29.82 mW, idle 3.66 mW (12.3%), fill 6.49 mW (21.8%)
clock slew   the SDC sets no clock-path transition limit
===========  ==============================================================

Not done or not checked
-----------------------

* The electrical and clock items above are open. The next run repairs slew
  on routed estimates after global routing, and limits the delay buffers at
  clock gates that clock port registers.
* The ECO makes threshold swaps only, because a detailed route of a few
  hundred nets reran the whole block in this OpenROAD.
* ``u_plane_fit.trial_step[0]`` still drives 1,845 loads through a
  five-level tree. Eight copies of the flop would give those paths an
  estimated 100 to 150 ps, which needs an RTL change.
