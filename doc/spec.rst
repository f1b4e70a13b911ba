Maybole-DTC specification
=========================

Maybole-DTC is the lossless depth tile codec of one depth-cache slice. It
compresses the 8x8 depth tiles that the depth cache evicts, writes them to
memory through the memory crossbar, and expands them again when the depth
cache asks for a fill. A tile that up to three planes describe exactly is
stored as one 64-byte sector, any other tile as three raw sectors, and a 4-bit
code per tile in a metadata cache says which. The block also carries the
render back end's 544-bit color write bus from its south edge to its north
edge through two pipeline stages.

The block is hardened flat on ASAP7. It has one clock (``clk``, 1.0 GHz), one
reset (``rst_n``), a functional mode and a scan shift mode. The ports, the
handshakes and the ordering rules that a neighbour sees are given in the
interface document (Maybole-DTC interface). This document gives the formats,
the function and the implementation plan.

Tiles and beats
---------------

A tile holds 64 pixels of 24-bit unorm depth. Pixel ``p`` (0 to 63) sits at
column ``x = p mod 8`` and row ``y = p div 8``. On the west side a tile moves
as four 384-bit beats. Beat ``b`` holds rows ``2b`` and ``2b+1``, and pixel
``p`` occupies bits ``[24(p mod 16)+23 : 24(p mod 16)]`` of beat ``p div 16``.
The tile as one 1,536-bit word is beat 0 in bits 383:0 up to beat 3 in bits
1535:1152.

On the east side memory is addressed in bytes. A sector is 64 bytes and moves
as two 256-bit beats, the low half of the sector first. Every tile owns three
consecutive sectors, 192 bytes, whether it is stored raw or not.

Number format
-------------

Every value in the fit is kept in quarter units, which gives the gradients two
fractional bits and makes a gradient over a four-pixel span an exact
difference.

For an anchor pixel at ``(x0, y0)`` with depth ``d0``:

* the x span pixel is ``(x0+4, y0)`` when ``x0 < 4``, else ``(x0-4, y0)``;
* ``gx = d(x0+4, y0) - d0`` when ``x0 < 4``, else ``gx = d0 - d(x0-4, y0)``;
* ``gy`` is formed the same way from the pixel four rows away in the same
  column;
* ``gx`` and ``gy`` are 25-bit two's complement values in quarter units per
  pixel, so their range is -(2^24-1) to 2^24-1;
* ``base0 = 4*d0 + 2 - x0*gx - y0*gy``, a 30-bit two's complement value.

The plane predicts pixel ``(x, y)`` from ``S = base0 + x*gx + y*gy``, which is
``4*d0 + (x-x0)*gx + (y-y0)*gy + 2``. The prediction is ``S >>> 2`` (an
arithmetic shift), which rounds half up. ``|S|`` stays below 18 * 2^24, so
30 bits hold it exactly. The plane covers the pixel when ``S >>> 2`` equals the
pixel's depth over the full 28 bits of ``S[29:2]``, so a prediction below 0 or
above 2^24-1 never matches. The anchor always matches its own plane.

The model, the plane fit and the fill decoder all use this one formula, so
the decoder's output is bit-exact.

Plane fit
---------

The fit keeps a 64-bit coverage mask, all zeros at the start of a tile, and
runs up to three trial passes. Pass ``k`` (0, 1, 2):

#. The anchor is the lowest pixel index whose mask bit is 0.
#. ``gx``, ``gy`` and ``base0`` are formed from the anchor and its two span
   pixels.
#. Every pixel is tested against the plane.
#. Pixels that match and are not yet covered get selector ``k``. Pixels
   already covered keep their selector. The mask becomes the mask OR the match
   bits.
#. When the mask is all ones the tile is compressed with ``k+1`` planes.

A tile whose mask is not full after three passes is raw. A tile covered by its
first plane with ``gx = gy = 0`` and ``d0`` equal to the current clear value is
recorded as clear and writes no sector. With compression disabled every tile
is written raw, and no tile is recorded as clear.

Encodings
---------

Metadata code
~~~~~~~~~~~~~

======  ==================================================
code    meaning
======  ==================================================
0x0     clear: the tile reads back as the surface's clear value
0x1     compressed, one plane
0x2     compressed, two planes
0x3     compressed, three planes
0xF     raw, three sectors
other   reserved, decoded as raw
======  ==================================================

Memory that was never written reads as code 0, so a surface whose metadata
has been zeroed reads back as cleared.

Compressed sector
~~~~~~~~~~~~~~~~~

A compressed tile is stored in the first of its three sectors. Bits of the
512-bit sector:

============  =====================================================
bits          field
============  =====================================================
127:0         selectors, pixel ``p`` in bits ``[2p+1:2p]``
157:128       plane 0 ``base0``
182:158       plane 0 ``gx``
207:183       plane 0 ``gy``
287:208       plane 1, the same three fields
367:288       plane 2, the same three fields
511:368       zero
============  =====================================================

A plane that the tile does not use is all zeros. Selector value 3 is never
written. Sector bits 255:0 are the first write beat, bits 511:256 the second.

Raw tile
~~~~~~~~

The 1,536-bit tile word is written unchanged over the three sectors: sector
``s`` beat ``k`` carries tile bits ``[512s+256k+255 : 512s+256k]``.

Addresses
---------

With the surface's data base ``D`` and metadata base ``M`` (byte addresses,
arithmetic modulo 2^32):

* sector ``s`` of tile ``t`` is at ``D + 192*t + 64*s``;
* the metadata line of tile ``t`` is at ``M + 8*(t >> 4)``, and the tile's code
  is bits ``[4(t mod 16)+3 : 4(t mod 16)]`` of that 64-bit line.

The metadata cache is direct-mapped with 256 lines. Tile ``t`` uses index
``t[11:4]`` and tag ``t[19:12]``.

Configuration packets
---------------------

A configuration packet is one beat on the eviction channel with
``dc_evict_config`` set. Its ``dc_evict_beat`` and ``dc_evict_tile`` are
ignored. The type is in ``dc_evict_data[1:0]``, and bits not listed are
ignored.

======  ===============  ===========================================  =======
type    name             fields                                       flush
======  ===============  ===========================================  =======
0       surface base     data base ``D`` in bits 63:32 (bits 37:32    yes
                         taken as zero), metadata base ``M`` in bits
                         95:64 (bits 66:64 taken as zero)
1       clear value      clear depth in bits 55:32                    yes
2       enable           compression enable in bit 32                 no
3       none             no effect, but still counted and ordered     no
======  ===============  ===========================================  =======

After reset ``D = 0``, ``M = 0``, the clear value is 0 and compression is
enabled.

Every packet becomes a token that travels in tile order through the plane
fit, the sector writer and the metadata update queue, and each unit applies
it as it passes. A surface base or clear value packet flushes the metadata
cache at the token's place in the update order, even when the new value
equals the old one. Because a packet that repeats the current base still
flushes, the depth cache can send one before a reset and wait for ``dc_idle``.

Ordering
--------

The metadata cache is the one point at which the eviction and fill paths
meet. The rules below keep a fill's data consistent with the evictions and
configuration packets before it. Their outcomes, as a neighbour sees them,
are listed in the interface document.

Configuration count
~~~~~~~~~~~~~~~~~~~

Intake counts accepted configuration packets modulo 16 (``config_count``).
Every tile is stamped with the count at its last beat and every fill request
with the count at its acceptance. A fill request accepted in the same cycle as
a configuration packet gets the count from before that packet. The metadata
cache counts applied tokens (``applied_count``). Intake holds back a further
packet while 15 tokens are outstanding, so the modular counts never alias.

Eviction side
~~~~~~~~~~~~~

* A tile enters the eviction in-flight table when its last beat is accepted,
  and leaves it when its metadata update has been applied. The table is a FIFO
  of 80 entries, because tiles are applied in arrival order.
* The sector writer writes a tile's sectors only while no fill of that tile is
  in the fill in-flight table.
* An eviction posts its metadata update only after its last sector write has
  been accepted.
* The sector writer holds a token until every fill accepted before the
  token's packet has entered the fill in-flight table.
* The update queue holds 16 entries. A tile covered by one plane can leave the
  fit every 8 cycles, so 16 entries cover a metadata miss of 120 cycles
  without stalling the fit.

Fill side
~~~~~~~~~

* Fills are looked up, read and returned in request order.
* A fill with stamp ``s`` waits until ``applied_count = s``, so it sees every
  configuration packet accepted before it and no later one.
* It then waits while the eviction in-flight table holds its tile with stamp
  ``s``. Evictions with a later stamp belong to a later configuration and are
  ignored, so a fill of the old surface never waits for a token that waits for
  it.
* It then enters the fill in-flight table (64 entries, exact 20-bit compare),
  is looked up, and leaves the table when its last read returns. A clear fill
  leaves at its lookup.
* At lookup the fill takes a copy of its tile's sector address and of the
  clear value. Read issue and the decoder use the copy, so a later token
  cannot change a fill that has been looked up.
* A token waits at the head of the update queue until every fill accepted
  before its packet has been looked up.

Model checking
~~~~~~~~~~~~~~

The rules above are checked by two Murphi models, one of the messages and
one of the pipeline cycle by cycle (``make model``, about three minutes).
Neither finds a counterexample. With one rule taken out at a time they show
what the rule is for:

* without the stamp compare, a queued fill, a repeated surface base packet
  and an eviction of the same tile deadlock;
* without the token hold at the sector writer, a raw eviction writes a
  sector that a fill of the old surface is still reading;
* without the copy at lookup, a clear fill returns the next clear value;
* without the token wait at the update queue, a fill is looked up under a
  later configuration;
* if a repeated base does not flush, a tile recorded as clear reads back
  wrong after a reset;
* if the crossbar keeps returns across a reset, a stale line is installed;
* without the limit on outstanding tokens, the modular counts alias.

Each of these is a directed case of the testbench. The scope of each model
is written at its head.

Metadata cache
~~~~~~~~~~~~~~

* A lookup or update that misses writes back the victim line if it is valid
  and dirty, then reads the missing line and installs it clean.
* An update is a read-modify-write of the line, which becomes dirty.
* A flush waits for any outstanding line read, writes back every dirty line
  and invalidates every line, then installs the new configuration and counts
  the token as applied.
* At most one line read is outstanding.

Reset
-----

``rst_n`` clears the two-stage synchronizer asynchronously. The synchronizer
output forces every ready and valid output on the west and east edges, and
``dc_idle``, low at once. A registered copy of it, one edge later, resets the
control state synchronously (valid bits, state machines, counters, the
staging slot free list, both in-flight tables, the configuration registers).
The copy carries the large reset fanout, so the path from ``rst_n`` to the
outputs stays short. Datapath registers and SRAM contents are not reset.

After deassertion the synchronizer and its copy take three edges, and the
tag RAM is then cleared by a 256-cycle sweep. Every ready stays low and ``dc_idle`` stays low
until the sweep ends. A reset in mid-traffic drops staged tiles, queued fills
and dirty metadata lines.

The minimum ``rst_n`` low time is 4 cycles of a running ``clk``. It covers the
two edges at which the registered copy falls and then resets the control
state, the two pass-through stages, and the neighbours' port logic, which the
same reset clears.

The pass-through has no reset and is not gated by it. Its valid bits hold
known values two cycles after ``pt_in_valid`` is known.

Units
-----

=================  ====================================================================
unit               job
=================  ====================================================================
``evict_intake``   input registers, beat framing, configuration tokens, staging slot
                   free list, tile queue, eviction in-flight table
``evict_staging``  three ``sram_256x128`` as one 256 x 384 store (64 slots x 4 beats);
                   intake writes first, then fit reads, then raw reads
``plane_fit``      the trial engine on ``LANES`` lanes
``sector_writer``  compressed sector or raw gearbox (4 x 384 to 6 x 256) onto
                   ``mx_write``, then the metadata update
``meta_cache``     update queue, code and tag RAMs, lookups, misses, write-backs,
                   flushes and the reset sweep
``fill_request``   fill queue, hazard check, fill in-flight table, lookup, staging
                   ring and ``mx_read``
``fill_staging``   return registers, skid register, two ``sram_64x256`` with one
                   sector beat in each
``fill_decoder``   16 pixels a cycle from planes and selectors, the raw gearbox,
                   clear tiles, onto ``dc_fill``
``pass_through``   two stages from ``pt_in`` to ``pt_out``
=================  ====================================================================

Plane fit pipeline
~~~~~~~~~~~~~~~~~~

A trial pass takes four cycles at 64 lanes.

=====  ==================================================================
cycle  work
=====  ==================================================================
1      first uncovered pixel of the mask; d0 and the two span pixels by
       one-hot AND-OR select
2      ``gx`` and ``gy``, and ``base0`` from one carry-save tree of d0 and the
       span pixels with one carry-propagate add
3      eight row bases ``base0 + y*gy`` and eight column terms ``x*gx``,
       registered and sent to the lanes
4      every lane adds its row base and column term, compares, and updates
       the mask and selectors
=====  ==================================================================

The loop closes from cycle 4 to cycle 1 through the mask. A tile is loaded
from staging in four cycles and pass 1 can start once beat 2 is in, because its
span pixels are 0, 4 and 32. With 32 lanes each pass tests the tile in two
halves. Lane operands are held in clock-gated registers, and idle lanes are
isolated by those gates, never inside the loop.

Fill staging
~~~~~~~~~~~~

Fill staging holds 64 sectors in a ring. A compressed fill takes one slot and
a raw fill three consecutive slots, and a clear fill none. The read id of a
sector is its slot. Beat ``k`` of slot ``i`` is stored at address ``i`` of
macro ``k``. Every access is one 256-bit beat. Return beats are written
through a one-beat skid register, so a write goes to the macro that the
decoder is not reading in that cycle. A sector is never read from both macros
in one cycle.

Throughput and latency
----------------------

===================================  ==========  ============================
figure                               target      what sets it
===================================  ==========  ============================
eviction, 64 and 32 lanes            16 cycles   load and three passes, with the
                                                 next load overlapping the last
fill, compressed                     4 cycles    four output beats
fill, raw                            6 cycles    six return beats
fill latency                         8 cycles    last return beat accepted to
                                                 first ``dc_fill`` beat
===================================  ==========  ============================

The staging port is busy 12 cycles in 16 during eviction (four writes, four
fit reads, four raw reads). The 64 fill sectors cover a read latency of 256
cycles at the compressed rate and 128 cycles at the raw rate. Rates are
measured with the metadata resident, returns at full rate after a fixed
latency, and no back-pressure.

Size by unit
------------

The requirements estimate the block at about 50,000 cells and accept
``LANES`` from 32 to 64. We build it at ``LANES`` = 32, the end of that range
nearest the estimate. The planned size is what synthesis gives there:
82,880 standard cells (75,106 without buffers and tie cells), with 17,499
flops and 11,651.5 um2 of cell area.

The table is generated by ``make unit-size`` from the synthesized netlist
(``build/dtc/1_synth.v``) and the SS Liberty files that the flow reads. Areas
are Liberty areas. The macros' Liberty area is 8,194.6 um2, while the floorplan
reserves their LEF outlines of 8,379 um2.

========================  ======  ========================  ======  ========
unit                      cells   without buffers and ties  flops   area um2
========================  ======  ========================  ======  ========
``u_evict_intake``        13,309  12,517                    3,428   2,013.6
``u_evict_staging``       394     393                       0       19.2
``u_plane_fit``           23,305  21,519                    3,174   3,068.7
``u_sector_writer``       11,556  9,935                     1,630   1,476.6
``u_meta_cache``          5,193   4,673                     1,273   709.7
``u_fill_request``        7,497   7,020                     2,741   1,277.0
``u_fill_staging``        2,833   2,646                     659     375.6
``u_fill_decoder``        15,550  13,783                    3,500   2,256.2
``u_pass_through``        2,726   2,182                     1,090   405.7
reset and top-level glue  517     438                       4       49.3
standard cells            82,880  75,106                    17,499  11,651.5
SRAM macros (7)                                                     8,194.6
total                                                               19,846.1
========================  ======  ========================  ======  ========

The netlist is flat. Flops, clock gates and macros keep their unit in the
instance name (``u_plane_fit.`` and so on), but synthesis names the gates
afresh, so we place each gate by its connections:

* A gate belongs to the unit whose named nets, flops, clock gates or macros
  its output reaches first.
* A gate that reaches more than one unit belongs to the unit that drives it.
* A gate shared by several units both ways is counted with the reset and
  top-level glue, which also holds the reset synchronizer, the gating of the
  handshake outputs, ``dc_idle`` and the constant outputs.

Buffers and tie cells are the cells whose Liberty function copies their one
input or is a constant.

Floorplan and clocking
----------------------

Sizes
~~~~~

The core area is (cell area + 0.073 um2 for each flop that scan swaps + tap
cells + 8,379 um2 of macros) / 0.52, as a 3:2 rectangle with the long edges
north and south. The macro area is three 16.72 x 84 um ``fakeram_256x128``
(4,213 um2), two 33.25 x 46.8 um ``fakeram7_64x256`` (3,112 um2), one
16.72 x 42 um ``fakeram_256x64`` (702 um2) and one 8.36 x 42 um
``fakeram7_256x32`` (351 um2). The outline is fixed at RTL freeze from the
first synthesis at the chosen ``LANES``.

The RTL is frozen at ``LANES`` = 32 with the RTL of commit 1d6818f, whose
synthesis gives 11,651 um2 of cells and 17,497 flops to swap. The outline
that follows is fixed from then on:

=====  =================  ==========
area   width x height um  size
=====  =================  ==========
core   248.832 x 166.320  41,386 um2
die    253.152 x 170.640  43,198 um2
=====  =================  ==========

The floorplan's utilization is 51.9%, and 52.9% after placement (run 04).

Placement
~~~~~~~~~

* The eviction path runs along the north half from west to east and the fill
  path along the south half from east to west. The pass-through crosses both
  in the middle of the width.
* The eviction staging macros stand against the north edge near the west, with
  the intake between them and the west pins.
* The fill staging macros stand against the south edge near the west,
  mirrored so that both face one channel that holds the decoder.
* The metadata and tag macros stand at the north-east corner.
* Over a macro M1 to M4 are blocked and M6 carries the east-west signals. The
  wires that cross each macro are kept under 60% of its M6 tracks.
* Pass-through pins sit at matching x positions on the south and north edges.
  Stage 1 is placed along the south edge and stage 2 along the north edge.

Clocks and scan
~~~~~~~~~~~~~~~

``clk`` enters at the middle of the south edge. Register groups are clocked
through the ``clock_gate`` wrapper, an ICG cell whose test enable is
``scan_en``, and at least 92% of the flops sit behind a gate. The SRAM clock
pins hang on the register tree. Scan is full scan in 16 chains of about equal
length, stitched by placement, through every flop but the two synchronizer
stages. In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` and ``rst_n``
are 1 by case analysis and the clock period is 5 ns.

Clock tree
~~~~~~~~~~

The tree is built by ``flow/cts.tcl`` as a fixed structure, not by the
tree builder. It drives 17,499 flops, 545 clock gates and the seven SRAMs.
A BUFx12 beside the clock pin and a BUFx16f at the centre of the core form
the trunk. Three levels of buffers, alternately across and along the core,
and the taps at the centres of 16 regions of 62 x 42 um form an H-tree.
Each region's gates hang on BUFx12 taps at its centre, at most eight loads
a tap, and each gate sits at the centre of its flops and drives BUFx4
leaves of at most 12 flops each. Every flop is therefore eight stages from
the port.

===========================  ======  ===========  ===============
part                         stages  SS budget    SS at the tree
===========================  ======  ===========  ===============
port and its driver          1       35 ps        4 ps
trunk to the centre          2       70 ps        92 ps
H-tree to the region taps    4       140 ps       168 ps
clock gate                   1       30 ps        31 ps
leaf                         1       45 ps        42 ps
total at a gated flop                320 ps       337 ps
===========================  ======  ===========  ===============

The last column gives the mean stage delays with their wires on placement
estimates (run 11), and the mean arrival at the flops is 344 ps there. The
trunk, whose first stage drives 83 um of wire, and the taps, which drive up
to eight gates across a region, are slower than the budget. The port's
driver is the SDC's, outside the block. The target is a mean of at most
350 ps at SS, with the 10th to 90th percentile of the flops' arrivals
within 60 ps.

* A gate whose flops span several regions gets a copy in each region that
  holds at least 24 of them, and a part of more than 96 flops is cut again.
  The copies are made after global placement and before the chains are
  stitched, so each chain runs through one copy's flops at a time and
  visits the groups of a region together. Synthesis gives 437 gates and the
  copies bring them to 545.
* A gate is sized by its leaves (ICGx2 up to two, ICGx3 up to four, ICGx4
  up to six, ICGx5 beyond). Every ICG size has the same clock input. A leaf
  whose flops spread over more than 30 um (half the perimeter of their box)
  is cut in two, so a scattered group gets more leaves.
* The ungated flops of a region (316 in all, the port registers of the
  handshakes among them) hang on a BUFx4 that stands in for the gate stage,
  so that they arrive with the gated flops.
* After the tree is built, each gate, stand-in and leaf whose flops arrive
  more than 8 ps from the mean steps one size, in up to four rounds. A cell
  whose loads read a slew over 45 ps at SS steps up first, since the clock
  pins must stay under 60 ps at TT. Below BUFx2 a stand-in steps to HB
  delay cells, for small groups that still arrive early, and a leaf never
  does.
* Port skew is met as the tree is built. Every register on a port path must
  stay within 50 ps of the mean at every corner.

The SRAMs hang on the register tree. Each clock pin gets a BUFx12 beside it
on a tap or stand-in net, never on the H-tree's long wires, with a BUFx4
ahead of it where no net has the right arrival. Each SRAM is clocked ahead
of the mean by an interval set for its macro: its worst input's setup slack
at SS on release 1.0's extracted layout, less a setup margin of 10 ps and
15 ps for the step from global-route estimates to extraction (the 5th
percentile of that step on release 1.0). The hold that the interval buys is
read at FF, and delay cells make up the rest. The taps cannot give more
than about 60 ps, so larger intervals are met as far as they allow.

=====================================  ==============  ==============
SRAM                                   interval, ps    at the tree, ps
=====================================  ==============  ==============
``u_evict_staging.u_bank0``            63              59
``u_evict_staging.u_bank1``            75              42
``u_evict_staging.u_bank2``            90              46
``u_fill_staging.g_macro[0]``          42              46
``u_fill_staging.g_macro[1]``          0               2
``u_meta_cache.u_code_ram``            94              39
``u_meta_cache.u_tag_ram``             94              39
=====================================  ==============  ==============

A gate's enable is launched by flops one gate and one leaf below the gate's
clock, about 75 ps at SS, so an enable path has the period less those two
stages with their 5% derate and the 30 ps setup uncertainty. A gate whose
enable cone still misses after repair has its cone placed closer or the gate
copied nearer, rather than its clock delayed.

``make clock_tree_report`` measures the tree at each corner: the flops'
arrivals and their percentiles, the SRAM clocks, every port register by the
edge of its ports, setup and hold at every SRAM input, every clock gate
enable sorted by slack, and the scan links by the level of the last clock
cell that both of their flops share.

Hold repair
~~~~~~~~~~~

Hold is repaired once, after the tree, one corner a session. Setup is
repaired at SS first. Hold is then repaired at FF, which needs the most
delay and whose cells cover much of what the other corners need, then at
TT, and a last SS session repairs what is left at SS and confirms. The hold
margin is 5 ps, because from placement estimates to the extracted layout
hold moved by less than 5 ps at 99% of release 1.0's endpoints within 20 ps
of a miss.

The FF and TT sessions cannot see SS setup, so the SS session writes the
setup slack of every cell input after setup repair (repaired again once
its buffers are legalized), each later session
writes back what its cells used, and the last session reads it again from
the layout. Each endpoint under the hold margin gets delay cells one at a
time, each at the pin of its hold path nearest the endpoint whose SS slack
pays for the cell and leaves 20 ps. The cell takes a load pin of its own
and sits beside that pin's cell, so a short branch is delayed without the
long path that meets it at a later gate. Only the new cells move when they
are legalized. An SRAM pin, which loads 5 fF, is never the place, because
the costs are read from the Liberty tables at a cell input's load.

===========  ============  =========  =========  =========
cell         SS cost, ps   SS gain    TT gain    FF gain
===========  ============  =========  =========  =========
HB1xp67      28            24         18         13
HB2xp67      43            34         27         20
HB3xp67      60            44         35         26
HB4xp67      79            56         44         32
===========  ============  =========  =========  =========

A pin that ``func`` does not time for setup lies on the scan enable's tree,
whose setup is timed only in ``shift`` at 5 ns, and it is given 1 ns of
room. The confirming session counts the endpoints reached by a delay cell
that fail setup at SS, and the flow stops unless that count is 0.

Routing
~~~~~~~

Pin access runs with one thread ahead of global routing, detailed routing
and the ECO's route, and the detailed router keeps what it found. With
eight threads the access patterns of an instance come in an order that
differs between runs. Whether the detailed router itself repeats exactly at
a fixed thread count has not been shown by two routes of one database.

Power grid
~~~~~~~~~~

The grid has M1 rails, straps through the signal layers and a mesh on M8 and
M9, whose M9 straps are the supply pins. The static drop budget is 2% per rail
(14 mV at 0.7 V), with 4 mW for each ``fakeram_256x128``, 2 mW for each
``fakeram7_64x256`` and the ``fakeram_256x64``, and 1 mW for the
``fakeram7_256x32``.

Power
-----

Power is given as three figures of standard-cell power at the typical
corner, with the sustained workload as 100%. Idle must stay at or below 15%
of it and fill only at or below 40%. ``make check-power`` makes all three
from the final database:

#. The netlist is written from the database and simulated by Verilator with
   the testbench (``tb/dtc_tb.sv``) at 1.0 GHz with ``scan_en`` at 0. Each
   workload is a test of the bench (``power_sustained``, ``power_idle`` and
   ``power_fill``), which checks the block as every other test does.
#. The build defines ``DTC_POWER_DUMP``, so the test dumps the switching of
   ``dtc_tb.dut`` to a VCD. The window opens at a falling edge after a
   warm-up and lasts 512 cycles, and the VCD is cut at its end.
#. OpenROAD reads the TT Liberty (LVT, SLVT and the RVT buffers), the
   ``func`` SDC with the propagated clock, the extracted parasitics of the
   final database and the VCD, and reports power by group.
#. The figure is the sum of the sequential, combinational and clock groups.
   The macro group is left out.

A run fails when the bench reports a failure, when the VCD annotates less
than 95% of the pins, or when its window lacks the traffic that its workload
implies (write and fill beats in sustained, none in idle, fill beats only in
fill). On a database other than the final one the parasitics are estimated
from placement, and the figures are then marked as estimates.

Every test starts with the bench's reset (``rst_n`` low for 6 cycles) and
waits for the tag sweep. The crossbar model keeps every ready high, returns
both beats of a sector read in order 24 cycles after the read and a metadata
line 8 cycles after its read, and ``dc_fill_ready`` is always high.
``pt_in_data`` changes only in cycles in which ``pt_in_valid`` is high.
Sustained and fill first prepare the fills: a surface base packet (data base
``0x1000_0000``, metadata base ``0x0100_0000``), then 64 tiles on one plane
each (tiles ``0x800`` to ``0x83F``), and a wait until the block is idle, so
that their metadata lines are resident. The bench fails the run if any of
these tiles is stored raw. The warm-up counts from the end of that wait, or
from the end of the sweep for idle.

=========  =======  ===============================================================
workload   warm-up  traffic
=========  =======  ===============================================================
sustained  1,200    a random tile queued whenever fewer than 8 eviction beats wait
                    (tile numbers ``0x900`` to ``0x93F``, all raw), a fill request
                    queued whenever fewer than 4 wait, and a random ``pt_in`` word
                    every cycle
idle       64       no preparation, no traffic, ``pt_in_valid`` low
fill       64       one fill request every 16 cycles, no evictions, ``pt_in_valid``
                    low
=========  =======  ===============================================================

After the window the test stops its traffic, waits until the block is idle,
repeats the base packet and compares memory with the bench's copy of every
tile. Idle prepares the fill tiles only at this point and reads 16 of them
back, so that its run checks fills as well. The plusargs ``+warmup=N``,
``+window=N`` and ``+vcd=FILE`` change the defaults. The test prints its
window in picoseconds and the fill and write beats that the block transferred
in it.

Sustained needs the 1,200 cycles of warm-up to fill the 64 staging slots
before the eviction rate settles. The figures below are from the final
database of run 06 with extracted parasitics (``make check-power``). Each of
the three gate-level runs ended with ``BENCH PASS``:

=========  ==================  ===========  ==========  ===========  ========  ========
workload   window ns           annotated    fill beats  write beats  mW        share
=========  ==================  ===========  ==========  ===========  ========  ========
sustained  2,401 to 2,913      100.0%       511         192          29.820    100.0%
idle       331 to 843          100.0%       0           0            3.659     12.3%
fill       1,265 to 1,777      100.0%       128         0            6.490     21.8%
=========  ==================  ===========  ==========  ===========  ========  ========

In sustained the window holds 128 fills (one every 4 cycles) and 32 raw
tiles (one every 16 cycles), and in fill it holds 32 fills. The sustained
run checked 220 evictions and 498 fills, idle 64 evictions and 16 fills, and
fill 64 evictions and 36 fills (run 06).

The SRAMs are left out of all three figures. Their Liberty has a typical view
only, so any figure that includes them is an estimate. Sign-off's power
figure includes that view (61.06 mW, run 06) and is an estimate for that
reason. The scan shift mode is not part of the power figures.
