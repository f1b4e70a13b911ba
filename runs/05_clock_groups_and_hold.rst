Run 05: clock groups, hold delay cells and the first routed layout
==================================================================

The RTL is that of run 04 (commit 1d6818f). The run started from run 04's
global placement and changed the back end in four places, each taken from
a report of run 04. It ran on 8 threads.

Clock groups
------------

In run 04 the worst hold paths were scan links into
``u_evict_intake.write_index``. The capture flop's clock passed through two
of the tree script's delay chains in series, ten BUFx4 in all, and arrived
140 ps after the launch flop at FF::

   clkbuf_gate_153 ... clkbuf_gate_158   (chain of one group)
   max_length10620/Y (BUFx6f)
   clkbuf_gate_167 ... clkbuf_gate_170   (chain of the next group down)
   u_evict_intake.write_index[4]_reg/CLK  412.4 ps at FF
   u_evict_intake.g_entry[29].stored_slot[3]_reg/CLK  271.9 ps at FF

A leaf net that drives flops can also drive a buffer further down the
tree. Its group's chain stood at the leaf buffer's input, so the groups
below were delayed twice. A leaf group's chain now hangs on the leaf net
and drives only that group's flops.

================================  ====================  ====================
clock arrival at the flops        run 04                run 05
================================  ====================  ====================
delay buffers in group chains     1,071                 661
SS: 10th / 50th / 90th pct, max   526 / 542 / 560, 707  502 / 517 / 535, 587
FF: 10th / 50th / 90th pct, max   309 / 320 / 330, 415  296 / 305 / 316, 344
hold WNS at SS before repair      -198.2 ps             -102.9 ps
================================  ====================  ====================

Hold repair
-----------

With the tree fixed, 14,582 endpoints still missed hold before repair,
nearly all of them scan links from QN to SI. Repair with buffers alone
(first attempt of this run, 05a) inserted 17,428 buffers and stalled::

   final |  0 | 17428 | 0 | +5.6% | -51.002 | -8145.697 | u_fill_request.lookup_stage_stamp[1]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The platform bars the HB delay cells together with the other fractional
cells. With them freed for hold repair only, a short repair on 05a's
database closed the remaining 5,439 endpoints, and the full repair of run
05 inserted 12,976 cells and ended at -17.5 ps (TNS -0.22 ns) against the
15 ps margin.

Legalization and global routing
-------------------------------

Legalization now keeps one free site to the right of each cell, because
two thirds of run 04's 28,003 markers after its first detailed pass were
on M2, where neighbouring cells' M1 pins compete for access vias. Setup is
also repaired on the global-route estimates, which read up to 75 ps worse
than placement's.

========================  ============  ============  ============
figure at SS / FF         run 04 GR     run 05a GR    run 05 GR
========================  ============  ============  ============
setup WNS                 -85.8 ps      -50.0 ps      0.0 ps
setup TNS                 -8.4 ns       -3.0 ns       0.0 ns
hold WNS at FF            -109 ps       -52.4 ps      -26.1 ps
hold TNS                  -20.7 ns      -10.7 ns      -0.49 ns
cells                     108,271       107,775       103,323
area                      24,197 um2    24,154 um2    24,209 um2
overflow                  0             0             0
========================  ============  ============  ============

Global routing of run 05 uses 53.4% of M2, 40.7% of M3 and 41.7% of M4,
with 1,145,336 um of wire. The worst hold paths left are scan links into
``u_plane_fit.result_token_payload``.

Detailed routing
----------------

Detailed routing ran on 8 threads for 6,939 s (36 GB at the peak) and ended
with no violation. The padding barely changed the first pass (27,626
markers against run 04's 28,003), but the passes after it converged::

   pass   markers   time
   0       27,626   34 min
   1        3,206   49 min
   2        1,710   22 min
   3           33    9 min
   4            0    1 min

The routed design has 957,607 um of wire and 1,077,858 vias. The first
fill attempt stopped with ``DPL-0050 No fillers found for RVTN``, because
the tap cells are RVT. The fill stage now lists the fillers of all three
threshold voltages.

GDS and the first whole sign-off run
------------------------------------

The first GDS was streamed with only the technology LEF that the
platform's .lyt names. The reader then made empty cells for the masters,
and all mirrored instances landed one row height below their places, so
sign-off's LVS failed::

   fail gds/cells: 669520 cells differ between the GDS and the database:
   _073720_ (INVx1_ASAP7_75t_L) is not at its place in the GDS, ...

The GDS is now a separate stage (``flow/stream.py``), which reads the
cell and macro LEFs too and looks up the first 2,000 cells of the DEF at
their places in the GDS. With the cell LEFs left out it fails with
``STREAM ERROR FILLER_ASAP7_75t_SL placed FS at (56592, 29430) is not there
in the GDS``.

The whole sign-off run on the streamed GDS (``signoff run signoff/dtc.toml
-j 6 --record``, 36 minutes) ended ``SIGNOFF FAIL``. Most failures were open
items that had been listed before the layout existed and now pass
(routing, parasitics, drc, lvs, ir, power, gatesim, rtl, clocks). Those
rows were taken out of ``signoff/pending``. The checks that fail on the
layout are:

=============  ==========================================================
check          result
=============  ==========================================================
slack          setup -55.6 ps at SS in ``func`` (126 endpoints, TNS
               -1.745 ns), and hold -44.5 ps at SS, -35.7 at TT, -33.3 at
               FF in both modes (510 endpoints at FF, TNS -3.178 ns)
electrical     slew up to 1.738 ns on 747 pins at SS, all behind one
               TIELOx1 that drives 40 buffers of constant outputs
goals          75,106 logic cells against the goal of 75,000 then set
=============  ==========================================================

The worst setup paths run from ``u_plane_fit.trial_valid`` and
``trial_step`` to the anchor depth and section selectors. The worst hold
paths start at input ports. For example, ``dc_evict_config`` reaches
``u_evict_intake.in_config_reg``, whose clock passes the intake's input
gate and arrives at 538.6 ps, 96 ps after the register that the port
budget refers to.

With the rows of the passing checks taken out, a second whole run on the
same layout (``signoff run signoff/dtc.toml -j 6``, 41 minutes) ended::

   SIGNOFF OPEN dtc (not signed off): 26 passed; open: slack, electrical, goals

=====================  ==================================================
figure                 value
=====================  ==================================================
IR drop                1.98% (13.9 mV)
power                  63.36 mW with the SRAMs' typical view (estimate)
DRC markers            0 beyond the stock ones (31,875 stock)
clock skew at SS       133.6 ps
port skew at SS        44.3 ps
clock pin slew         52.7 ps
=====================  ==================================================

Equivalence, the RTL match, gate-level runs on both netlists, coverage
(99.8% of lines, 99.3% of branches) and mutants (86.7% and 100%) pass.

Block checks on the final database
----------------------------------

``make checks`` passes the following on the final database:

==============  ==========================================================
check           result
==============  ==========================================================
scan shift      all 16 chains (1,262 cycles)
reset           four-state reset run
clock gating    98.19%
SLVT            0.45%
utilization     58.5% of the core with taps and macros, outline as planned
clock slew      passes (the SDC sets no clock-path limit)
==============  ==========================================================

Power at TT with extracted parasitics, standard cells only::

   POWER sustained     2409-2921    100.0%   512   192    30.620  100.0%
   POWER idle           335-847     100.0%     0     0     5.678   18.5%  FAIL at most 15%
   POWER fill          1273-1785    100.0%   128     0     8.105   26.5%  PASS at most 40%

Idle misses its bound. Of the 5.68 mW at idle, the power report puts
5.12 mW in the clock group. The tree above the gates keeps toggling, and it
contains 3,009 BUFx12 besides 661 group delay buffers.

Not run or not done
-------------------

The ECO stage has not yet produced a routed database (see ECO trial
below). The timing, Liberty and abstract views were written before the
stream fix, from the same final database and parasitics, which the fix
does not touch. The GDS in the views was copied again after the fix.

ECO trial
---------

The ECO stage ran on a copy of run 05's routed database. The first three
attempts stopped in setup repair on extracted parasitics, twice with
signal 11 after about 20 iterations (with and without buffering) and once
on a move name that this OpenROAD version does not know. With threshold
swaps and sizing only, setup repair reached +0.2 ps and hold repair
inserted 152 delay cells to -3.9 ps, in the flow's two-corner session. The next
attempt stopped in legalization, because resized cells stayed locked and
overlapped their neighbours (``DPL-0033``). Resized cells are now
unlocked. The fifth attempt re-routed 532 nets, and its detailed routing
was killed by the kernel at 34 GB while the second sign-off run and a CI
trial shared the machine::

   Out of memory: Killed process 12823 (openroad.bin) total-vm:35357092kB

The two-corner session reads the worst hold path, ``dc_evict_config`` to
``u_evict_intake.in_config_reg``, at -12.1 ps at SS, while sign-off and the
flow's one-corner timing read -44.5 ps. The required time is 551.1 ps in
each. The data arrives at 539.0 ps in the two-corner session and at
506.6 ps in the others, starting from the input delay that the SDC derives
from a register's clock arrival. That derivation was not traced further.
Until it is, hold repair in the repair and ECO stages should run one corner
at a time.
