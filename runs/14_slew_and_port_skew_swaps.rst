Run 14: slew and port skew mended by threshold swaps on run 13's route
=====================================================================

Run 14 starts from a copy of run 13's build folder (RTL of commit 4af5b0e)
in a fresh clone at commit 31f7099, with ``make -j8 views THREADS=12`` and
then ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. Only the trim
stage's script had changed, so make redid the trim stage, fill, the final
stage, the GDS and the views, and kept every earlier database of run 13.
The trim stage was run twice, at f6a0fdc and at 31f7099, which changes
only a comment: both wrote the same ``5_2_eco_trim.odb``, byte for byte, so
make did not redo fill or any later stage the second time.

Cause
-----

Run 13's sign-off run failed two checks (run 13's record):

* ``electrical``: three loads of ``net3731`` at 0.3207 ns of slew at FF
  against 0.32 ns. ``place3731`` (BUFx10_ASAP7_75t_L) drives 70 loads over
  about 29 x 24 um. Its output slew is 15 ps, so the wire makes nearly all
  of the slew at the far loads.
* ``clocks``: a port skew of 50.8 ps at SS, over 50 ps, on
  ``u_fill_staging.return_valid_reg`` (the trim stage read 51.3 ps). The
  trim stage had read every port register once against the mean arrival of
  500.2 ps. Swaps above many flops, made for other registers later in that
  pass, took the mean to 495.7 ps, and so left this register, read at
  +46.9 ps, outside the limit.

Change
------

* The trim stage's FF session gives the driver of every pin within 5 ps of
  the 320 ps slew limit a faster threshold, before its hold swaps, and the
  FF and SS sessions stop on any pin over the limit (983db80). Run on run
  13's final layout at FF with sign-off's extraction, the check stopped on
  the three pins (``FLOW ERROR: slew at FF: 3 pins over 320.0 ps, worst
  _134732_/A2 at 320.72 ps``).
* The port skew swaps read the registers again against the new mean, up to
  four passes, until a pass makes no swap (f6a0fdc).

Stages
------

Times are from ``build/dtc/logs/times.txt``. Timing is the flow's, one
corner a session.

==================  =======  ====================================================
stage               time     result
==================  =======  ====================================================
trim stage          343 s    port skew: 74 swaps over four passes (mean 500.2,
                             495.7, 495.4 and 495.4 ps), worst +46.7 ps at SS on
                             ``u_evict_intake.in_beat[0]_reg``; setup at SS from
                             -22.0 ps to +5.4 ps with no setup swap; slew: one
                             swap (``place3731`` to BUFx10_ASAP7_75t_SL), worst
                             pin 318.2 ps at FF, 0 over the limit at FF and SS;
                             hold at FF from -1.0 to +1.0 ps, 5 swaps; 80 swaps
                             in all, every net keeps its wires
fill and final      364 s
views               about 5 min with eight jobs
==================  =======  ====================================================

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

``shift`` reads at least +4,029.4 ps of setup and +14.4 ps of hold. The
worst setup path at SS runs from ``u_fill_staging.skid_beat_reg`` through
the buffer tree of the write data select and a hold delay cell
(``hold_eco_352``, HB4xp67_ASAP7_75t_L, 139 ps at SS) to ``wd_in[127]`` of
fill staging macro 0. In run 13 the port skew swaps left this path at
+1.6 ps, and the setup swap of ``hold_eco_352`` to SLVT took it to +20.2 ps.
Here the port skew swaps of the later passes left it at +5.4 ps, over the
stage's 3 ps target, so no setup swap was made.

The layout picture, written from this run's final database, is the same
file as run 13's: the swaps change no cell's place or size.

Sign-off
--------

The sign-off run at the end of ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` ended ``SIGNOFF PASS``: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record were not applicable.
``make checks`` passed beside it. It took 2,802 s with 12 jobs:
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` ended at about
2,235 s and ``routing`` last, at 2,802 s. It wrote
``runs/signoff.csv``. ``runs/14_signoff_excerpt.txt`` holds its verdict
lines. Its figures, from ``build/signoff/dtc/report.json``:

==========================  =====================================================
item                        figure
==========================  =====================================================
setup, ``func``             +5.44 ps at SS (the path above), +136.8 ps at TT,
                            +186.5 ps at FF
hold, ``func``              +5.9 ps at SS, +5.4 ps at TT, +1.0 ps at FF
                            (``u_fill_decoder.g_base[2].even[13]_reg/D``)
slew                        worst 318.2 ps at FF, 309.4 ps at SS, against 320 ps,
                            at ``_134732_/A2``
port skew                   46.2 ps at SS, 46.9 ps at TT, 49.2 ps at FF, against
                            50 ps, at ``u_evict_intake.in_beat[0]_reg``; mean
                            arrival 464.6, 345.1 and 278.5 ps
clock slew                  59.8 ps at TT, against 60 ps
clock skew                  153.9 ps
IR drop                     1.44% on VDD (10.1 mV), 1.28% on VSS, against 2%
power                       60.35 mW at TT on the workload run, 39.54 mW of it
                            in the macros by their stated figures
routing                     0 violations, 0 opens, 0 shorts; 1,048,658 um of
                            wire
synthesized cells           87,710
==========================  =====================================================

The margins are thin: port skew at FF by 0.8 ps, clock slew at TT by
0.2 ps, signal slew at FF by 1.8 ps, hold at FF by 1.0 ps and setup at SS
by 5.4 ps.

A first start of this sign-off run had no lock to compare in its clone, so
``lock`` read not applicable. It was stopped after a minute and started
again with the lock in place, and ``lock`` then passed.

Run 13's sign-off, stopped after 40 minutes, is not this run. A run of the
remaining checks alone (``--only``) on run 13's final layout ended the
checks that had not ended there: ``clocks`` failed on the port skew above
(50.8 ps), ``routing``, ``sdc``, ``constrained`` and ``exceptions`` passed,
and ``goals`` failed only because that run measured none of the figures
that it judges (it ran no ``bench`` or ``size``).

Release run
-----------

At commit cb6674c, which adds this run's ``runs/signoff.csv`` and records,
``signoff run signoff/dtc.toml --release -j 12`` on the same build ended
``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, rebuilt, levels and
faults were not applicable. Its record check compared the 19 items of
``runs/signoff.csv``, and all passed. It took 2,668 s.
``runs/14_release_excerpt.txt`` holds its verdict lines.
