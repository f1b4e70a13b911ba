Run 13: the fill decoder's read taken off three late paths
==========================================================

Run 13 lays out the RTL of commit 4af5b0e. It ran in a fresh clone into an
empty build folder with ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``,
with the flow of commit 5510920 up to the ECO's timing sessions and of
commit d65b3d4 from the ECO on. The build was stopped twice and started
again, and make redid only the stages whose inputs had changed:

* after the ECO's first timing sessions, to add two-cell hold repair to the
  ECO (below);
* after the final stage, to make the views with eight jobs side by side.

Cause
-----

Run 12's final layout missed setup at SS by 16.1 ps and hold at every
corner by up to 6.3 ps (run 12's record):

* The worst setup path ran from the fill decoder's fetch slot to the SRAM
  write data. It went through the 64-to-1 arrival lookup and the read
  decision into the fill staging write select, which drove 256 data muxes
  through two buffer trees.
* The fill staging return gate's enable came from ``mx_return_valid``. The
  clock ECO put a stage at its clock input. That clocked the return data
  registers about 29 ps later and left hold misses on ``mx_return_data``.
* The fill decoder's plane gate enable held the raw step's arrival lookup
  (-4.7 ps).

Change
------

* RTL (4af5b0e):

  * ``fill_staging`` selects each macro's write data by the skid entry's
    valid and beat registers alone.
  * Its return gate is enabled by ``mx_return_ready``, a register.
  * ``fill_decoder`` loads its plane registers at the handoff and also
    while a complete compressed or clear tile waits behind a raw one.

  No port changes in any cycle. Each of the eleven bench runs printed the
  same lines and ended at the same simulated time on this RTL and on that of
  5cfa0a5. ``make test-function`` gives the same figures, coverage of
  99.8% of lines and 99.55% of branches, and the same three surviving
  mutants.
* The flow allows up to 12 threads (5510920). Detailed routing took 6,250 s
  at 12 threads, against 6,912 s at 8 in run 12, with a peak of 40.2 GB.
* The ECO gives two delay cells in a row to an endpoint that its largest
  delay cell does not cover (d65b3d4). That cell is HB4xp67, with 35.1 ps
  at FF, of which 80% is counted. On the first pass of this run's ECO,
  nine endpoints were left without a cell, short by up to 39.8 ps at FF:
  five skid data registers, three scan inputs in the eviction token
  registers and one SRAM write data pin.

Stages
------

Times are from ``build/dtc/logs/times.txt``. Timing is the flow's, one
corner a session.

==================  =======  ====================================================
stage               time     result
==================  =======  ====================================================
synthesis           153 s    87,710 cells, 12,354.9 um2, 19,192 flops
floorplan to place  1,228 s  53.8% at the floorplan, 55% placed
tree and repair     878 s    mean arrival 505.3 ps at the tree on placement
                             estimates; 113 balancing buffers; setup repair left
                             the skid gate's enable at -81.5 ps, and four BUFx4
                             at its clock input met it (+0.2 ps); 2,283 hold
                             buffers; +2.4 ps setup and +13.6 ps hold at SS
global routing      1,068 s  0 overflow; setup -122.5 ps before its repair,
                             -16.7 ps after it at ``u_sector_writer``'s update
                             gate enable; hold -26.7 ps at the skid data; 60%
detailed routing    6,250 s  20,482, 2,882, 1,808, 61, 5, 5 and 0 markers after
                             passes 0 to 6
clock ECO           182 s    mean 497.0 ps at SS extracted; no gate's enable
                             missed by more than 10 ps; 138 groups of early
                             flops and 8 wide leaves, 284 buffers
ECO                 7,820 s  setup -7.9 ps before its repair and +16.9 ps
                             after; 215 threshold swaps and 411 delay cells for
                             402 endpoints, nine of them with two; the new
                             route of the whole block ends at 0 markers after
                             pass 6 (20,525, 3,171, 1,956, 70, 4, 4, 0)
trim stage          367 s    setup at SS from -22.0 ps (an SRAM write data pin)
                             to +20.2 ps and hold at FF from -1.0 to +1.0 ps,
                             67 swaps; port skew 51.3 ps at SS on
                             ``u_fill_staging.return_valid_reg``, with no swap
                             found for it
fill and final      433 s
==================  =======  ====================================================

The ECO time counts the timing sessions of both passes (869 s) and the
routing session (6,951 s).

Result
------

The final timing reports (``build/dtc/reports/6_final_*.txt``), one corner
a session, read:

======  ===============  ===============
corner  setup            hold
======  ===============  ===============
SS      +20.2 ps         +9.6 ps
TT      +135.8 ps        +6.0 ps
FF      +186.7 ps        +1.0 ps
======  ===============  ===============

``shift`` reads at least +4,028.2 ps of setup and +14.4 ps of hold.

Sign-off
--------

The sign-off run (``signoff run signoff/dtc.toml -j 12 --record``) started
at the end of the views, beside ``make checks``, which passed. When this
record was written, 40 minutes in, it had passed lock, size, structure,
design, bench, placement, crossings, coverage, equiv, lvs, gatesim, grid,
power, macros, mutants, parasitics, drc, slack, corners, ir and rtl, and
failed one check:

* ``electrical`` (11 of 13 items): ``slew/func/FF`` and ``slew/shift/FF``,
  3 pins over, the worst ``_134732_/A2`` and ``_133275_/A2`` at 0.3207 ns
  against 0.32 ns. All three are loads of ``net3731``, which
  ``place3731`` (BUFx10_ASAP7_75t_L) drives to 70 loads over a box of about
  29 x 24 um.

The checks routing, clocks, sdc, constrained, exceptions, levels, goals,
faults and record had not ended, and the run was stopped with them. So the
block is not signed off by this run, and its port skew by sign-off's
reading is not known.

What follows
------------

* A threshold swap of ``place3731`` to its SLVT twin keeps every wire and
  should take the three pins under the limit. It belongs in a scripted
  stage between the trim stage and fill. The final stage, the views and the
  sign-off run then run again.
* The trim stage reads a port skew of 51.3 ps at SS on
  ``u_fill_staging.return_valid_reg``, over the 50 ps limit, and found no
  swap for it. Sign-off's ``clocks`` check did not end in this run.
* The skid gate's enable still holds the decoder's read decision, which is
  why setup repair clocked it 100 ps later and its data registers need two
  delay cells each.
