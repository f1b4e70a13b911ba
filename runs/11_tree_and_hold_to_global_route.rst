Run 11: the release 1.1 tree and hold repair, to global routing
================================================================

Release 1.1 rebuilds the clock tree and the hold repair of release 1.0 with
the same RTL, outline, macros and pins. Run 11 measures release 1.0's final
database first, then takes the new flow from 1.0's global placement to
global routing. It ran in scratch build folders beside the empty-folder
build of run 10, with four threads and at most 6 GB, and was judged at the
tree, after repair and at global routing on placement and routed estimates.
No part of it was routed in detail.

Release 1.0 measured
--------------------

On run 09's final database with its extracted SPEF.
``scripts/hold_census.tcl`` reads the delay cells at FF (the ``func`` SDC
with ``scan_en`` free, as the hold repair read it) and
``scripts/clock_power.tcl`` the cells and the sustained run's clock power
at TT. The sustained VCD was made again with the released bench binary; its
power came out at 29.940 mW against ``make check-power``'s 29.90 mW, which
adds rounded group figures.

Delay cells by the endpoint that each serves. A cell whose endpoints fall in
several classes takes the first of SRAM, scan link, port, register; 865
cells are such.

=========================================  ===========  =============
class                                      delay cells  endpoints
=========================================  ===========  =============
SRAM inputs, ``u_evict_staging`` (3)       169          155
SRAM inputs, ``u_fill_staging`` (2)        723          518
SRAM inputs, ``u_meta_cache`` (2)          85           94
scan links (SI)                            3,042        3,211
registers fed from a port                  2,209        1,187
registers fed from a register              1,326        5,025
output ports                               0            0
total                                      7,554        10,190
=========================================  ===========  =============

Cells by class. The count is sign-off's: instances of a core cell with a
signal pin, so ties are in and fillers and taps are out.

======================================  =======
class                                   cells
======================================  =======
delay cells (HB1 to HB4)                7,554
clock buffers                           3,893
clock gates                             437
flops                                   17,499
other logic                             68,870
total                                   98,253
======================================  =======

The 3,893 clock buffers are 2,025 BUFx12 of the tree builder below the
gates, 1,636 BUFx4 leaves, 96 BUFx12 balancing buffers in 40 chains on the
ungated trunk (one of eight stages ahead of the 316 ungated flops), 79 leaf
copies, 31 other ungated buffers, 19 clock ECO buffers and 7 SRAM buffers.

Clock power of the sustained run, standard cells at TT. The flops' clock
pins were read by setting every other flop pin to no toggles.

============================================  ======  ========
part                                          cells   mW
============================================  ======  ========
tree above the gates                          262     2.136
clock gates, with the nets they drive         437     0.222
BUFx12 between the gates and the leaves       693     1.057
leaves                                        2,931   3.250
SRAM clock buffers                            7       0.129
flops' clock pins                             17,499  4.715
clock in all                                          11.509
============================================  ======  ========

The clock is 38% of the 29.94 mW, and OpenSTA's clock group (6.79 mW)
leaves out the flops' clock pins. The delay cells draw 0.712 mW.

These tables set the order of the work. Scan links and port-fed registers
hold two thirds of the delay cells, and the lower tree, its leaves and its
trunk chains are the part of the clock power that a new tree can remove.

Flow
----

The new stages, in the flow since commit f97be7a:

* ``flow/clock_gates.tcl``, sourced by the scan stitching stage before the
  chains are made. A gate gets a copy in each of the 16 clock regions that
  holds 24 or more of its flops, and parts over 96 flops are cut again. The
  437 gates become 545 (39 gates copied, 108 copies).
* ``flow/scan_stitch.tcl`` visits the groups of one region together along
  each chain.
* ``flow/cts.tcl`` builds the tree without the tree builder: trunk, H-tree
  and taps, gates at the centre of their flops, BUFx4 leaves, stand-ins for
  the ungated flops, balancing by size, and the SRAM clocks by interval.
* ``flow/repair_timing.tcl`` repairs setup at SS, then hold at FF, TT and
  SS, placing each delay cell by hand at the pin whose SS setup slack pays
  for it (specification, Hold repair).

Trials, each judged at the tree or after repair on placement estimates:

* Taps at the centre of their loads put up to 29 taps on one H-tree
  buffer, at 131 ps of slew, and a balanced mean of 384 ps. Taps at the
  region centre, BUFx12 with eight loads each, gave 352 ps, and cutting the
  gate copies at 96 flops instead of 192 gave 344 ps.
* A first hold repair by ``repair_timing`` at FF, with every endpoint
  under 46 ps of SS slack left alone, left 314 SRAM inputs short and broke
  SS setup at 264 endpoints. Placing cells by hand on the short branch, FF
  first, left no endpoint short and none below SS setup.
* Delay cells placed where ``insert_buffer`` puts them by default, away from
  the load pin, cost 22 ps of SS setup in the SS session. Placed beside the
  load pin they cost none.
* With FF repaired before SS, the SS session left its setup buffers
  unlegalized. The FF session's legalization then moved them and the long
  paths' cells, and 70 SRAM write-data pins that met setup in the slack
  file failed it by 0.4 to 14 ps. With every older cell locked, the FF
  session stopped on those unaligned buffers instead. Legalized in the SS
  session, they took the same pins below setup before any hold cell. The
  SS session now repairs setup again after legalization, and the hold
  sessions move only their own cells: no endpoint with a delay cell fails
  SS setup.
* Taps that take a region's gates in the order of the scan chains, rather
  than by place, cut the scan links that share no clock cell below the
  H-tree from 263 to 173, but hold repair then needed 3,072 delay cells
  instead of 2,641. The taps stay by place.
* A BUFx24 trunk and BUFx16f taps gave a mean of 345.4 ps against 344.0,
  so the trunk and taps stay BUFx12.
* HB delay cells as leaves balanced small groups on placement estimates,
  but one driving ten flops read 138 ps of slew at SS on routed estimates.
  Only stand-ins may step down to HB cells now.

Results
-------

The final trial, with the flow of commit 4ac08be, from 1.0's global
placement (``make clock_tree_report`` on each database, one corner a
session).

At the tree, on placement estimates at SS:

* 545 gates and 12 stand-ins drive 1,973 leaves. The trunk has two
  buffers, the H-tree 14 and the regions 77 taps.
* The flops arrive at a mean of 343.5 ps, 331.7 to 357.0 ps from the 10th
  to the 90th percentile (25.3 ps), 309.6 to 391.9 ps in all. Before the
  balancing by size the spread was 36.7 ps.
* The mean stage delays with their wires are 45 and 47 ps on the trunk,
  38, 40 and 39 ps on the H-tree, 51 ps at the taps, 31 ps at the gates
  and 42 ps at the leaves.

After hold repair, on placement estimates:

============================  ===========  ============  ===========
session                       endpoints    delay cells   left short
============================  ===========  ============  ===========
FF                            1,926        2,641         0
TT                            0            0             0
SS, confirming                0            0             0
============================  ===========  ============  ===========

* The confirming session finds no endpoint with a delay cell below SS
  setup. Setup is +1.66 ps and hold +6.43 ps at SS.
* ``make repair-confirm-bad`` puts an HB4xp67 at the register input with
  the least setup (``idle_q_reg/D``, +1.4 ps). The session then reads
  -75.4 ps there and stops, as it must.

At global routing, no overflow after four extra iterations. The stage's
own repair took setup at SS on routed estimates from -70.2 to +29.8 ps,
with no TNS. On the same estimates:

============================  ============  ============  ============
figure                        SS            TT            FF
============================  ============  ============  ============
mean insertion                356.7 ps      271.3 ps      224.0 ps
10th to 90th percentile       25.6 ps       24.4 ps       25.4 ps
worst clock pin slew          56.4 ps       38.3 ps       29.1 ps
port registers from the mean  -19.7, +23.7  -21.1, +25.6  -21.6, +29.3
worst hold                    +1.1 ps       -3.7 ps       -19.8 ps
============================  ============  ============  ============

* Release 1.0 reads 485.2 ps of mean insertion at SS on the same estimates
  of its own global route.
* The worst hold at TT and FF is at the write data of
  ``u_fill_staging.g_macro[1]``, whose clock is 7 ps behind the mean at FF.
  The stage's setup repair speeds gates that its short and long paths
  share. These misses are left to the ECO on the extracted layout.
* Every clock gate enable meets setup, the worst by 36.2 ps at SS.
* Of 17,497 scan links, 12,636 share a leaf, 4,282 a gate and 300 a tap.
  263 share no clock cell below the H-tree, because a region's gates are
  split over several taps and the chains are not ordered by tap.

Cells at global routing, against release 1.0's global route:

==========================  ==========  ===========
class                       1.0         run 11
==========================  ==========  ===========
all                         98,085      91,315
delay cells (HB)            7,398       2,637
cells on clock nets         3,874       2,086
clock gates                 437         545
==========================  ==========  ===========

Not run
-------

* Detailed routing, the ECO, extraction, the views and sign-off of 1.1.
  The ECO stages are still release 1.0's, with the clock ECO and the trim
  stage's clock swaps, which the new tree is meant not to need.
* The clock power and the census of delay cells on 1.1, which need the
  extracted layout and the sustained run on the final netlist.
* ``pin_access`` with one thread took 9 min in 1.1's global route, against
  30 s on 1.0's repaired database. The cause was not found.
