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
* The update queue holds 16 entries. Tiles covered by one plane can leave the
  fit every 7 cycles while intake is idle, and 7 and 14 cycles apart in turn
  at 64 lanes (7 and 15 at 32 lanes) while intake writes, because its writes
  take the staging port ahead of the fit's loads. At the faster pace, with
  the tiles that the sector writer and the fit hold beside the 16 entries,
  a metadata miss of up to 125 cycles (126 at 64 lanes), counted from the
  edge that takes the line read to the edge that takes its return, does not
  hold the fit. A longer miss holds it for the difference.

Fill side
~~~~~~~~~

* Fills are looked up, read and returned in request order.
* A fill with stamp ``s`` waits until ``applied_count = s``, so it sees every
  configuration packet accepted before it and no later one.
* It then waits while the eviction in-flight table holds its tile with stamp
  ``s``. Evictions with a later stamp belong to a later configuration and are
  ignored, so a fill of the old surface never waits for a token that waits for
  it. Evictions of the tile accepted after the fill count too, so a depth
  cache that keeps evicting a tile holds that fill, and every fill behind it,
  until it stops. The fill then returns the last eviction's tile, which the
  interface allows because the order is free.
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

The loop closes from cycle 4 to cycle 1 through the mask. With 32 lanes each
pass tests the tile in two halves. Lane operands are held in clock-gated
registers, and idle lanes are isolated by those gates, never inside the loop.

The next tile is read from staging into a load register of four beats while
the trial tile is tested. The trial finishes in the cycle after its last pass,
when the mask is read. The next tile is copied into the tile register at the
end of that cycle, and its pass 1 starts in the cycle after. The copy is
enabled from registers alone (pass count, mask and beats loaded), so it adds
nothing to the loop. A tile of three passes or stored raw therefore takes
16 cycles at 32 lanes and 13 at 64.

The load has the whole trial to win its four cycles of the staging port. With
staging full, intake writes only into the slots that the fit and the sector
writer free, and the load keeps up. While intake writes a burst into free
slots, after the depth cache has paused, a tile can take longer until
staging is full again. A configuration packet between two tiles leaves the
fit after the first tile's trial, and only then is the second tile loaded.

Fill staging
~~~~~~~~~~~~

Fill staging holds 64 sectors in a ring. A compressed fill takes one slot and
a raw fill three consecutive slots, and a clear fill none. The read id of a
sector is its slot. Beat ``k`` of slot ``i`` is stored at address ``i`` of
macro ``k``. Every access is one 256-bit beat. Return beats are written
through a one-beat skid register, so a write goes to the macro that the
decoder is not reading in that cycle. A sector is never read from both macros
in one cycle. Each macro's write data is selected by the skid entry's
registers alone, and the return registers are clocked in every cycle in which
``mx_return_ready`` is high, so neither the decoder's read nor
``mx_return_valid`` reaches a 256-bit mux or a clock gate's enable. A return
register still holds a beat only beside a full skid entry, and then
``mx_return_ready`` is low.

The decoder's fetch stage reads the first sector of the next fill, compressed
or raw, while the fill before it is emitted. A raw fill takes one step a
cycle. Steps 0 and 1 take the first sector's two beats from the fetch stage
and steps 2 to 5 read the other four from staging, so the fetch behind it
reads in the raw fill's first two cycles. Step 0 is not an output step and
never waits, and the fetch's read of beat 1 waits until the raw fill has
taken step 1, so the capture registers are never overwritten early.
Compressed and raw fills in any order therefore take 4 and 6 cycles each.

Throughput and latency
----------------------

===================================  ==========  ============================
figure                               target      what sets it
===================================  ==========  ============================
eviction, 64 and 32 lanes            16 cycles   three passes and the copy of the
                                                 next tile, for every mix of kinds
fill, compressed                     4 cycles    four output beats, in any mix
fill, raw                            6 cycles    six return beats, in any mix
fill latency                         8 cycles    last return beat accepted to
                                                 first ``dc_fill`` beat
===================================  ==========  ============================

The staging port is busy 12 cycles in 16 during eviction (four writes, four
fit reads, four raw reads). Rates are measured with the metadata resident,
returns at full rate after a fixed latency, and no back-pressure. Counted from
the edge that takes a read to the edge that takes its first return beat, the
64 fill sectors keep the compressed rate up to a read latency of 247 cycles
and the raw rate up to 110 cycles, because a slot is also held for the
block's own cycles before the read and after the return.

Size by unit
------------

The requirements estimate the block at about 50,000 cells and accept
``LANES`` from 32 to 64. The plane fit tests the tile in sections of ``LANES``
pixels, so ``LANES`` must divide 64 and is 32 or 64 (at 48 every tile would be
stored raw). We build it at 32, the value nearest the estimate. Synthesis
gives 87,710 standard cells there (79,781 without buffers and tie cells),
with 19,192 flops and 12,354.9 um2 of cell area. The RTL at freeze gave
82,880 cells and 11,651.5 um2. The plane fit's load register and the fill
decoder's wider capture account for the difference.

The table is generated by ``make unit-size`` from the synthesized netlist
(``build/dtc/1_synth.v``) and the SS Liberty files that the flow reads. Areas
are Liberty areas. The macros' Liberty area is 8,194.6 um2, while the floorplan
reserves their LEF outlines of 8,379 um2.

========================  ======  ========================  ======  ========
unit                      cells   without buffers and ties  flops   area um2
========================  ======  ========================  ======  ========
``u_evict_intake``        13,316  12,533                    3,428   2,014.6
``u_evict_staging``       391     391                       0       19.1
``u_plane_fit``           26,106  24,306                    4,711   3,563.4
``u_sector_writer``       11,591  9,965                     1,630   1,481.4
``u_meta_cache``          5,173   4,656                     1,273   709.6
``u_fill_request``        7,518   7,077                     2,741   1,277.4
``u_fill_staging``        2,785   2,586                     659     379.7
``u_fill_decoder``        17,586  15,647                    3,656   2,454.5
``u_pass_through``        2,726   2,182                     1,090   405.7
reset and top-level glue  518     438                       4       49.4
standard cells            87,710  79,781                    19,192  12,354.9
SRAM macros (7)                                                     8,194.6
total                                                               20,549.5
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

The floorplan's utilization was 51.9% at freeze, and 52.9% after placement
(run 04). The present RTL fills 53.8% of the same core at the floorplan
(runs 12 and 13). The floorplan script sets this outline and no longer sizes it from
the netlist.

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

The tree drives 19,192 flops, 441 clock gates and the seven SRAMs from one
port. It has two parts. The upper part takes ``clk`` from the south edge to
the 441 gates and to the 317 ungated flops across the whole core, and the
lower part fans each gate out to its own 4 to 544 flops. Each scan chain runs
through whole gate groups in turn, so that few scan links cross two groups.

We size the insertion delay at SS from the measured stage delays of this
floorplan. A BUFx12 stage with its share of the H-tree's wire takes 35 to
45 ps, the clock port's driver about 35 ps, the gate about 30 ps, and a
BUFx4 leaf about 45 ps.

=============================  ======  ==========
part                           stages  SS ps
=============================  ======  ==========
port and its driver            1       35
upper tree to the gates        4 to 5  160 to 200
clock gate                     1       30
lower tree, BUFx4 at the leaf  2 to 3  90 to 135
total at a gated flop                  315 to 400
=============================  ======  ==========

The ungated flops and the SRAMs are balanced against that by the delay
buffers that the tree builder adds. A leaf buffer whose flops spread so far
that their clock slew would pass 40 ps at SS on placement estimates is
copied, and the copy hangs beside it on the same net, so a copy adds no
stage. A gate's enable is launched by flops that arrive about 180 ps after
the gate; a gate whose enable cone still misses setup after repair is
clocked up to 100 ps later (four BUFx4). In run 13 one gate needed them:
the fill staging skid gate, whose enable holds the decoder's read decision,
got four. On the routed layout, the clock ECO gives
the far loads of any leaf with a clock pin over 60 ps at TT a BUFx4 of
their own. A gate whose enable still misses setup at SS by more than 10 ps
there gets one or two BUFx4 at its clock input, one for each 30 ps, as long
as its latest flop stays within 50 ps of the mean; in run 13 no gate needed
one. A flop that arrives more than 50 ps before the mean at SS, the
reference of the port skew limit, gets a chain of BUFx4 ahead of it, one
for each 30 ps by which it is more than 20 ps early. After the ECO's route,
a trim stage reads every register on a port path at SS; for one more than
47 ps from the mean, the clock cells above it, nearest first, take a faster
threshold if it is late or a slower one if it is early, with no new wire.
It reads the registers again against the new mean until a pass makes no
swap, at most four passes. The stage count gives a mean insertion of about
400 to 470 ps at SS, with the 10th to 90th percentile of the flops'
arrivals within 100 ps. The tree builder's balancing buffers add to it:
run 13's mean was 505.3 ps on placement estimates after the tree and
497.0 ps at SS on the extracted layout at the clock ECO, and 495.4 ps on
the final layout of run 14. The SRAM clocks stand up to 50 ps ahead of the
flops' mean, which eases their 50 ps input hold; in run 14 fill staging
macro 0 stands 4.0 ps ahead of it at SS and 9.4 ps behind it at FF.
``make clock_tree_report`` measures the tree at each corner.

Routing
~~~~~~~

Every OpenROAD session of the flow runs with 12 threads, which the
Makefile fixes (``FLOW_THREADS``) whatever ``THREADS`` is: the layout
repeats only at one thread count, and the layout that closed was made at
12. Pin access runs with one thread ahead of global routing, detailed
routing and the ECO's route, and the detailed router keeps what it found.
With eight threads the access patterns of an instance come in an order that
differs between runs. At 12 threads the routers repeated: run 15 built the
design again from an empty folder, and every pass of its detailed routing
and of its ECO's route ended with the markers of run 13's.

After the ECO's route, the trim stage gives the driver of every pin within
5 ps of the 320 ps slew limit at FF a faster threshold, with no new wire,
and stops on any pin over the limit at FF or SS. In runs 14 and 15 one
driver needed it: a BUFx10 with 70 loads over about 29 x 24 um, whose wire
makes nearly all of the slew (318.2 ps at FF after the swap).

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
