Run 04: current RTL to global routing
=====================================

The flow ran from synthesis to global routing on the RTL of commit 1d6818f
(the port and hazard fixes, eviction at 16 cycles, the reset copy), on 8
threads. It shows where the current design stands before detailed routing.

Design and placement
--------------------

===========================  ================================
synthesized cells            82,887 (11,651 um2)
flops                        17,497 scan flops and the two synchronizer stages
core                         248.832 x 166.320 um
die                          253.152 x 170.640 um
utilization                  51.9% at the floorplan, 52.9% placed
wires over macros            at most 47.3% of a macro's M6 tracks
scan                         16 chains of 1,093 to 1,094 flops
===========================  ================================

After detailed placement, setup at SS with ideal clocks has a WNS of
-53.1 ps and a TNS of -5.5 ns. All violating endpoints are write data pins
of the first fill staging macro, which is placed in the south-west corner, a
die width away from the return registers at the east edge::

   u_fill_staging.g_macro[0].u_sram.u_macro/wd_in[70]  920.00  973.08  -53.08 (VIOLATED)
   u_fill_staging.g_macro[0].u_sram.u_macro/wd_in[68]  920.00  972.76  -52.76 (VIOLATED)
   mx_return_ready (output)                            450.00  433.36   16.64 (MET)

The reset paths to the handshake outputs, which were -84.6 ps before the
reset copy, now have 16.6 ps and more. ``signoff --early`` passes lock,
placement taps, exceptions, constrained and sdc.

Clock tree, repair and global routing
-------------------------------------

=========================  ============  ===============  ===============
figure                     after repair  at global route  unit
=========================  ============  ===============  ===============
setup WNS at SS            -12.3         -85.8            ps
setup TNS at SS            -0.02         -8.4             ns
hold WNS at SS / FF        -180 / -111   -177 / -109      ps
hold TNS                   -18.6         -20.7            ns
=========================  ============  ===============  ===============

Repair took 1,059 s and left 108,271 cells, 24,197 um2 (58%), of which 339
(0.3%) are SLVT. Global routing took 395 s and ends with no overflow::

   M2   53.32%   M3 40.28%   M4 41.69%   M5 24.47%   M6 29.22%   M7 2.14%
   Total  31.06%   0 / 0 / 0

The worst hold paths are scan links into ``u_evict_intake.write_index`` SI
pins between clock gate groups, which the hold repair did not close. The
scan stitch does not yet order chains by clock group. The worst setup path
at global route ends at ``u_evict_intake.dc_evict_ready_reg``.

Detailed routing
----------------

Detailed routing was started on 8 threads after global routing. Its first
pass took 29 minutes (34 GB at the peak) and left 28,003 violations, most on
M2 and M3, over 959,739 um of wire and 1,126,294 vias::

   Viol/Layer      M2     M3     M4    M5
   eolKeepOut    8754    822    542    90
   Recheck       5083   3189    914   155
   Short         2103    536    479   193
   EOL           1316    212    116    26
   Metal Spacing  712    845    594   218

The second pass had brought the count down to 20,650 at 30% of its work
after 13 minutes, and was stopped there to end the session. At that pace
each pass takes about 40 minutes on 8 threads, and a full route takes
several hours. The M2 end-of-line and pin access markers lead, so the next
attempt should give M2 more room (a higher global-route adjustment on M2,
cell padding at legalization) before routing again.

Not run: the rest of detailed routing, fill, GDS, extraction, views and the
whole sign-off run.

CI's test command on a clean clone of ef30552 (the same RTL) gave the same
placement figures (84,970 placed cells, WNS -53.08 ps) and passed in 21
minutes.
