Run 10: release 1.0 built from an empty folder
==============================================

Release 1.0 (commit 8e591c0) signed off on run 09, whose build folder was
run 07's, with the later stages redone by content stamps. Run 10 builds the
same commit in a fresh clone into an empty build folder, as a new user
would, with ``make signoff THREADS=14`` (no ``--record``). The clone had the
lock folder beside it, so the lock check runs.

Through global routing
----------------------

Every stage repeated run 07.

* ``4_2_repair.odb`` has the same bytes as the release build's.
* Global routing gives the same figures as run 07: setup -121.66 ps and
  hold -31.15 ps on the routed estimates, +15.34 ps and -20.35 ps after
  its repair.
* The guides are the same, 1,043,793 of them, both as written and sorted.
* The access patterns that ``pin_access`` stored differ. The pattern index
  of 32 instances differs from run 07's, and that of 134 from a build of
  commit 2736696 made in run 09's record. All three came from the same
  repaired database at 8 threads. Two runs of ``pin_access`` with one thread
  on that database gave the same indices for every instance, in 30 s.
* The detailed router finds its own access patterns, also with 8 threads,
  before it routes. Those are not written out.

Detailed routing
----------------

Every pass of the router ended with the same markers as in run 07, and the
routed layout is the same. ``write_def`` on both routed databases gives
files that match byte for byte (115,610,943 bytes). The databases differ
by 328 bytes, which the stored access patterns account for. The route took
6,407 s on 8 threads.

=====  ================  ================
pass   run 07            run 10
=====  ================  ================
0      18,814 / 28,621   18,814 / 28,621
1      2,620 / 3,297     2,620 / 3,297
2      1,674 / 2,059     1,674 / 2,059
3      33 / 37           33 / 37
4      1 / 1             1 / 1
5      1 / 1             1 / 1
6      0 / 0             0 / 0
=====  ================  ================

The first number of each pair is the router's count at the end of the
pass, the second its count after the pass. An earlier empty-folder build of
commit e41bcbb ended its first two passes with 18,823 and 2,637 markers
(its log is not kept here), so the router does not always repeat at one
thread count. Access patterns found with 8 threads come in an order that
differs between runs, as the stored ones above show, and the router finds
its own the same way before it routes. That is the only difference found
in its inputs. Release 1.1 therefore runs ``pin_access`` with one thread
before each router and lets the router keep its result
(``-no_pin_access``). Two routes of one database that
would show the router itself repeating were not run; they take about 4 h.

ECO and final layout
--------------------

The clock ECO, the ECO and its new route ended every pass with the same
markers as run 08 (18,981, 2,677, 1,642, 59, 0 and 0; 5,968 s), and the
trim stage made the same swaps as run 09, with 2,727 port registers and
the worst at -45.2 ps on its reading. The final DEF matches run 09's byte
for byte (161,749,140 bytes), and the extracted SPEF differs only in its
date line.

Sign-off
--------

The sign-off run at the end of ``make signoff`` ended ``SIGNOFF PASS`` with
29 checks passed, and ``make checks`` passed beside it. The record check
compared the 19 items of ``runs/signoff.csv`` and all passed. Every figure
equals run 09's: setup +7.4 ps at SS, hold +1.5 ps at FF, port skew
42.4 ps, clock slew 58.84 ps at TT, 98,253 cells and 57.15% utilization.
The build took from 19:49 to 00:54, 5 h 5 min on 14 threads (8 a session).
``runs/10_signoff_excerpt.txt`` holds the verdict lines.

Release 1.0 therefore signs off from an empty build folder as it did on
run 09's build.
