Maybole-DTC integration notes
=============================

Maybole-DTC is placed once in each depth-cache slice, between the depth cache
on its west edge and the memory crossbar on its east edge, with the render
back end's color write bus crossing it from south to north. It is one flat
hard block on ASAP7 with seven SRAM macros inside, clocked by ``clk`` at
1.0 GHz. The chip connects its signal pins on the four edges and its supply
on the M9 straps.

Figures marked with a run come from the routed database of that run. Run 15
is the signed-off database of the present RTL and flow, built by ``make
signoff`` from a clean checkout into an empty folder. Run 14 built the same
layout from run 13's route, and every figure that both runs give is equal.
Everything else follows from the scripts and the frozen outline.

Hand-off views
--------------

``make views`` writes the views into ``build/dtc/views``: the GDS
(``dtc.gds``), an abstract LEF (``dtc.lef``), Liberty timing models for SS, TT
and FF (``dtc_SS.lib`` and so on), the scan-inserted netlist (``dtc.v``), SPEF
for each corner and the SDC of both modes. The Liberty models are timed from
the ``clk`` pin, so their arcs include the block's clock tree, and ``clk``
carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The LEF
blocks the whole die on M1 to M9, so the chip routes around the block, not
over it.

Outline
-------

==========  =================  ==========  ====================================
area        width x height um  size        position
==========  =================  ==========  ====================================
die         253.152 x 170.640  43,198 um2  origin at its south-west corner
core        248.832 x 166.320  41,386 um2  inset 2.160 um from each die edge
==========  =================  ==========  ====================================

The long edges face north and south. Signals use M1 to M7, and M8 and M9 hold
only the power mesh. Pins sit on the die edge, 0.2 um deep, one minimum-width
track wide.

Pins
----

Pins alternate between two layers along each edge: M4 and M6 on the west and
east edges, M5 and M7 on the south and north edges. Within a group they are
ordered by port name and bit, and the exact shapes are in the LEF. Positions
are pin centres along the edge, y on the west and east edges, x on the south
and north edges.

=====  ===================================================  =====  ======  ===================
edge   ports                                                pins   layers  centres um (run 05)
=====  ===================================================  =====  ======  ===================
west   ``dc_evict_*`` (valid, ready, data, beat, tile,      409    M4, M6  109.904 to 167.440
       config)
west   ``dc_fill_req_*`` (valid, ready, tile)               22     M4, M6  106.832 to 109.788
west   ``dc_idle``                                          1      M4      106.668
west   ``dc_fill_*`` (valid, ready, data, beat)             388    M4, M6  52.044 to 106.576
east   ``mx_meta_read_*``, ``mx_meta_return_*`` and         198    M4, M6  93.564 to 123.408
       ``mx_meta_write_*``
east   ``mx_write_*`` (valid, ready, addr, last, data)      291    M4, M6  49.424 to 93.392
east   ``mx_read_*`` (valid, ready, addr, id)               40     M4, M6  43.408 to 49.308
east   ``mx_return_*`` (valid, ready, id, beat, data)       265    M4, M6  3.228 to 43.260
south  ``scan_in[7:0]``, ``scan_out[7:0]``                  16     M5, M7  102.540 to 122.256
south  ``scan_en``                                          1      M5      123.612
south  ``rst_n``                                            1      M7      124.944
south  ``clk``                                              1      M5      126.588
south  ``pt_in_valid``, ``pt_in_data[543:0]``               545    M5, M7  127.644 to 203.388
south  ``scan_in[15:8]``, ``scan_out[15:8]``                16     M5, M7  205.884 to 248.592
north  ``pt_out_valid``, ``pt_out_data[543:0]``             545    M5, M7  127.644 to 203.388
=====  ===================================================  =====  ======  ===================

The west groups run from north to south in the order of the table, with the
eviction channel beside the intake, and the east groups likewise, with the
metadata port beside the metadata cache. Each ``pt_out`` bit is placed at the
same x as its ``pt_in`` bit and on the same layer, so the bus crosses the
slice in straight lines. ``scan_in[k]`` is placed just west of ``scan_out[k]``.

Supply
------

``VDD`` and ``VSS`` are the M9 straps of the block's grid. Each net has 12
straps, 1.6 um wide, running north to south from y = 2.151 to 168.489 um at a
pitch of 21.6 um. The ``VSS`` straps are centred at x = 7.16 + 21.6k um and
the ``VDD`` straps at x = 10.36 + 21.6k um, for k = 0 to 11. The chip must
connect all straps of both nets.

The grid below the pins:

=====  ==========  ========  ====================================
layer  width um    pitch um  role
=====  ==========  ========  ====================================
M1     0.018       0.54      rails along the rows
M2     0.018       0.54      rails along the rows
M5     0.12        7.2       straps, and the macros' own straps
M6     0.288       10.8      straps
M7     0.544       21.6      straps
M8     1.6         10.8      mesh, each pair over an M6 pair
M9     1.6         21.6      mesh, the supply pins
=====  ==========  ========  ====================================

Static IR drop inside the block is 1.44% on VDD (10.1 mV) and 1.28% on VSS
with the supply fed at the M9 pins (run 15), against a limit of 2% a rail.
The drop in the chip grid up to the pins adds to this figure. The chip must therefore budget its drop to
the block's pins out of the same 2%, or agree a share with us. The macros
were assumed to draw 4 mW for each ``fakeram_256x128``, 2 mW for each
``fakeram7_64x256`` and the ``fakeram_256x64``, and 1 mW for the
``fakeram7_256x32``.

Clock
-----

``clk`` enters on M5 at the middle of the south edge, and the tree starts at
that port. All flops, clock gates and SRAM clock pins hang on it, and there
is no other clock. The functional mode runs at 1.0 GHz and scan shift at
200 MHz (5 ns) on the same pin.

Insertion delay from the ``clk`` pin to the flops, from ``make
clock_tree_report`` on the extracted final database with late arrivals
(run 14):

======  ====================  ====================  ============  =========================
corner  min to max ps         10th to 90th pct ps   mean ps       SRAMs from the mean ps
======  ====================  ====================  ============  =========================
SS      443.2 to 606.9        461.5 to 532.6        495.4         46.9 ahead to 4.0 ahead
TT      329.7 to 461.3        344.9 to 397.8        367.6         37.8 ahead to 5.2 behind
FF      262.9 to 381.2        278.4 to 326.6        296.4         32.8 ahead to 9.4 behind
======  ====================  ====================  ============  =========================

Sign-off measures a port skew of 46.2 ps at SS, 46.9 ps at TT and 49.2 ps at
FF (run 15), against 50 ps: every register on a port path is clocked within
that of the mean. Clock slew at TT is at most 59.8 ps, under its 60 ps
limit. The SRAM clocks are placed ahead of the flops' mean on purpose, to
ease the hold of the macro inputs and the setup of their read data; fill
staging macro 0 stands at the mean.

The port budgets count from the clock at the block's registers, not from the
``clk`` pin. The SDC takes as its reference the register whose clock arrival
is nearest the mean arrival of all registers at each corner. Sign-off puts
that mean at 464.6 ps at SS, 345.1 ps at TT and 278.5 ps at FF (run 15). The
chip's tree must therefore deliver ``clk`` to the pin early by about this
insertion delay, so that the neighbours' registers and ours share one edge.

=========================================  ==============  ===============
ports                                      input delay ps  output delay ps
=========================================  ==============  ===============
``dc_*``, west                             400 max, 0 min  400 max, 0 min
``mx_*``, east                             550 max, 0 min  550 max, 0 min
``pt_in_*`` and ``pt_out_*``               500 max, 0 min  500 max, 0 min
``scan_en``, ``scan_in`` and ``scan_out``  500 max, 0 min  500 max, 0 min
=========================================  ==============  ===============

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driving them and outputs with a
load of 5 fF. Each input is captured by a register and each output comes
from one.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through a
two-stage synchronizer inside the block. It must stay low for at least 4
cycles of a running ``clk``. That covers the two edges at which the
synchronizer's registered copy falls and then resets the control state, the
two pass-through stages, and the neighbours' port logic, which the same reset
clears. After release the synchronizer and its copy take three edges, and the
tag RAM is then cleared by a 256-cycle sweep.

=========================================  ==================================  ==================================
ports                                      during reset and the sweep          after the sweep
=========================================  ==================================  ==================================
ready and valid outputs on the west and    low from the assertion of           handshakes as specified, and an
east edges                                 ``rst_n``, within 1 ns by           access in the first cycle is
                                           constraint                          accepted
``dc_idle``                                low                                 high while nothing is in progress
data, address, id, beat and last outputs   not reset, meaningful only with     as specified
                                           their valid
inputs on the west and east edges          ignored, no transfer completes      as specified
``pt_in`` to ``pt_out``                    not reset, words still arrive two   unchanged
                                           cycles later
``scan_out``                               no functional meaning               no functional meaning
=========================================  ==================================  ==================================

The configuration after reset has data and metadata bases of 0, clear value 0
and compression enabled. A reset in mid-traffic drops staged tiles, queued
fills and dirty metadata lines. A tile whose sectors were partly written reads
back undefined data until it is evicted again.

The crossbar's port logic for this block must be reset by the same
``rst_n``. The crossbar must then discard all data and metadata returns for
reads that it accepted before the reset, however late memory answers them,
because a return kept across the reset would install a stale metadata line.

Scan
----

The block has full scan in 16 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` through all flops except the two synchronizer stages, 1,199
or 1,200 flops a chain (run 13). Each link runs from QN to SI, so the data is
inverted at each stage of a chain. Chains 0 to 7 have their pins west of the
pass-through pins and chains 8 to 15 east of them.

Shift runs at 200 MHz with ``scan_en`` and ``rst_n`` held high, because the
shift SDC fixes both by case analysis. ``rst_n`` must stay high while the
chains shift, or they are cleared. The functional SDC fixes ``scan_en`` at 0.
Sign-off therefore does not time a transition of ``scan_en``. The flow builds
the ``scan_en`` tree and repairs its paths against the 500 ps port budget at
the 1 ns period, but that is only the flow's timing. A capture that
switches ``scan_en`` between two edges 1 ns apart is not signed off.

Neighbours
----------

The block relies on its neighbours for the following. The full rules, with the
outcome wherever requests meet, are in Maybole-DTC interface, sections
Handshakes, Requirements on the crossbar, Requirements on the depth cache and
Reset.

* Each valid/ready sender holds valid and its payload until the transfer,
  and its valid does not depend on ready.
* The crossbar returns the written data for a read accepted after a write to
  the same address, across the write and read channels and across the
  metadata write and read channels.
* The crossbar may interleave return beats of different reads and return them
  in any order, and beat 1 may come before beat 0. The block keeps at most one
  read outstanding for each id and one metadata line read in all.
* The depth cache does not make ``dc_fill_ready`` wait for ``dc_evict_ready``.
* After a reset the depth cache sends a surface base packet before the first
  tile or fill of a surface.
* A surface is cleared by a clear value packet, a wait for ``dc_idle``, then
  the zeroing of its metadata lines, with no tile or fill of the surface sent
  until that is done. The clear value changes only together with such a clear.
* Before a reset that must keep memory consistent, the depth cache sends a
  surface base packet and waits for ``dc_idle`` to be high. The first sample
  that counts is taken at the second edge after the last transfer.
* The render back end gets no back-pressure on the pass-through. A word on
  ``pt_in`` appears on ``pt_out`` two cycles later.

SRAM models
-----------

The seven macros are the kit's fakeram views: three ``fakeram_256x128`` for
eviction staging, two ``fakeram7_64x256`` for fill staging, and one
``fakeram_256x64`` and one ``fakeram7_256x32`` for the metadata codes and
tags. Their LEF is an abstract of pins and obstructions. Their Liberty has a
single typical view, which the flow reads at all corners. All SS and FF
figures through a macro therefore rest on typical timing and are estimates.
The SDC widens the derate on macro cells to 10%. The kit's Verilog view of
``fakeram7_64x256`` is an empty stub, so simulation uses the behavioural
model in ``macros/fakeram7_64x256.sv``. Power figures that include the
macros are estimates too (60.35 mW at sign-off, run 15).

Open items
----------

The present commit is signed off from a clean checkout (run 15, ``SIGNOFF
PASS``). No item is pending. What the chip team should know:

* Margins are thin: port skew at FF is 49.2 ps against 50 ps; clock slew at
  TT is 59.8 ps against 60 ps; signal slew at FF is 318.2 ps against
  320 ps; hold at FF is +1.0 ps and setup at SS +5.4 ps.
* Every timing figure through a macro rests on the macros' typical views,
  with a 10% derate, and is an estimate.
