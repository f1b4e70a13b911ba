Run 02: first back end
======================

The back end ran on the placed database of run 01 (RTL at f51fa00, before
the port and hazard fixes), on 4 threads. It decided the clock tree
structure and showed that detailed routing needs M2 relief and more time
than one session leaves.

Clock tree
----------

The latency spread at the flops was 190 ps at SS (389 to 579 ps). Flops
behind one clock gate arrive within about 0.5 ps of each other, while the
means of the gate groups spread over 144 ps, so the skew lies between the
groups. The clock tree script now adds BUFx4 delay chains at the clock input
of every early group (816 buffers). On the same database:

=====================================  ========  =======
figure                                 before    after
=====================================  ========  =======
SS spread, 10th to 90th percentile     85 ps     34 ps
SS setup TNS after repair              -22.5 ns  -11.7 ns
SS hold WNS after repair               -89.4 ps  -48.3 ps
FF hold WNS after repair               -53.1 ps  -36.2 ps
=====================================  ========  =======

Each SRAM gets a separate BUFx12 on the ungated tree because of its 25 fF
clock pin, and the SRAMs are clocked 29 to 46 ps ahead of the flops' mean at
SS. The slowest clock pin slew was 58 ps at SS, under the 60 ps limit.

Repair and routing
------------------

Repair at SS and FF added 7,593 hold buffers and took the design to 102,784
cells and 23,297 um2 (59%). SLVT cells were 2.5%. Global routing finished
with no overflow after five extra passes (M2 53%, M3 41%, M4 42%, M6 30%,
M7 2.5% of the derated capacity), and ``check_antennas`` found nothing.

The first pass of detailed routing took 59 minutes and 30 GB and left
25,998 violations, mostly on M2::

   eolKeepOut  7,800
   Recheck     4,819
   Short       2,000

The run was stopped there. Setup at global route was led by
``mx_write_ready`` into the sector writer's gearbox (-222 ps at the tree),
which the RTL has since registered (commit 5237438).

Not run: the rest of detailed routing, fill, the final database, GDS,
extraction, views, the ECO stage and the final timing per mode and corner.
