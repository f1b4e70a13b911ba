Maybole-DTC interface
=====================

The ``dtc`` block has three neighbours: the depth cache on the west edge, the
memory crossbar on the east edge, and the render back end, whose color write
words pass through the block from south to north. The beat, sector, metadata
code, address and configuration packet formats used here are those of the
Maybole-DTC specification.

Handshakes
----------

All channels except the pass-through use a valid/ready handshake. A transfer
happens at a rising edge of ``clk`` where valid and ready are both high. The
sender must hold valid and its payload until the transfer, and valid must not
depend on ready. Ready may rise and fall at any time. All ports are registered
inside the block. Each input is sampled into a register and each output comes
from one. The only path from an input to an output is ``rst_n``, which forces
the ready and valid outputs low through the reset synchronizer.

Ports
-----

West, depth cache
~~~~~~~~~~~~~~~~~

=====================  ===  =====  ===============================================
port                   dir  width  meaning
=====================  ===  =====  ===============================================
``dc_evict_valid``     in   1      eviction beat or configuration packet offered
``dc_evict_ready``     out  1      beat accepted at this edge if valid
``dc_evict_data``      in   384    tile beat, or the packet
``dc_evict_beat``      in   2      beat index 0 to 3 within the tile
``dc_evict_tile``      in   20     tile number, read on beat 0
``dc_evict_config``    in   1      the beat is a configuration packet
``dc_fill_req_valid``  in   1      fill request offered
``dc_fill_req_ready``  out  1      request accepted at this edge if valid
``dc_fill_req_tile``   in   20     tile number to fill
``dc_fill_valid``      out  1      fill beat offered
``dc_fill_ready``      in   1      depth cache takes the beat
``dc_fill_data``       out  384    tile beat in the eviction beat format
``dc_fill_beat``       out  2      beat index 0 to 3
``dc_idle``            out  1      no tile, fill, token or flush in progress
=====================  ===  =====  ===============================================

East, memory crossbar
~~~~~~~~~~~~~~~~~~~~~

========================  ===  =====  ============================================
port                      dir  width  meaning
========================  ===  =====  ============================================
``mx_write_valid``        out  1      sector write beat offered
``mx_write_ready``        in   1      crossbar takes the beat
``mx_write_addr``         out  32     byte address of the sector, on both beats
``mx_write_last``         out  1      second beat of the sector
``mx_write_data``         out  256    beat data, low half of the sector first
``mx_read_valid``         out  1      sector read offered
``mx_read_ready``         in   1      crossbar takes the read
``mx_read_addr``          out  32     byte address of the sector
``mx_read_id``            out  6      fill staging slot, returned with the data
``mx_return_valid``       in   1      read return beat offered
``mx_return_ready``       out  1      block takes the beat
``mx_return_id``          in   6      id of the read
``mx_return_beat``        in   1      0 for the low half of the sector, 1 for the high
``mx_return_data``        in   256    beat data
``mx_meta_read_valid``    out  1      metadata line read offered
``mx_meta_read_ready``    in   1      crossbar takes the read
``mx_meta_read_addr``     out  32     byte address of the 64-bit line
``mx_meta_return_valid``  in   1      line data offered
``mx_meta_return_ready``  out  1      block takes the line
``mx_meta_return_data``   in   64     line data
``mx_meta_write_valid``   out  1      line write-back offered
``mx_meta_write_ready``   in   1      crossbar takes the line
``mx_meta_write_addr``    out  32     byte address of the line
``mx_meta_write_data``    out  64     line data
========================  ===  =====  ============================================

South and north
~~~~~~~~~~~~~~~

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``clk``            in   1      core clock, 1.0 GHz, or 200 MHz in scan shift
``rst_n``          in   1      reset, active low, asserted asynchronously
``scan_en``        in   1      scan shift enable, 0 in functional mode
``scan_in``        in   16     scan chain inputs
``scan_out``       out  16     scan chain outputs
``pt_in_valid``    in   1      color write word valid
``pt_in_data``     in   544    color write word
``pt_out_valid``   out  1      ``pt_in_valid`` two cycles later
``pt_out_data``    out  544    the word, meaningful only while ``pt_out_valid``
=================  ===  =====  ==================================================

There are no software-visible registers. The configuration registers (data
base, metadata base, clear value, compression enable) are written only by
configuration packets.

Eviction channel
----------------

A tile is four beats with ``dc_evict_config`` low and beat indices 0, 1, 2, 3
in that order. The tile number is read on beat 0. Intake expects beat 0 after
reset and after each complete tile or packet.

* A beat whose index is not the one expected is accepted and dropped together
  with any partial tile, and intake then waits for a beat 0. A beat 0 always
  drops the partial tile and starts a new one.
* A partial tile counts as a tile in progress, so ``dc_idle`` stays low until
  the tile is completed or dropped.
* A configuration packet is one beat. Accepted between beats of a tile, it
  drops the partial tile.
* Ready may fall before any beat, for example when no staging slot is free or
  15 tokens are outstanding.

Fill channels
-------------

A fill request names a tile. Fills are returned in request order, each as
four beats with indices 0 to 3, and the tile number is not returned. A clear
tile returns the clear value that was current at the fill's lookup in every
pixel. The fill latency, from the edge that accepts the last return beat of a
compressed fill's sector to the edge at which beat 0 is first offered on
``dc_fill``, is at most 8 cycles when nothing else is queued ahead of it.

Sector writes and reads
-----------------------

A compressed tile writes one sector, a raw tile three, a clear tile none.
Each sector is two beats with the same address, sent as consecutive
transfers with no beat of another sector between them, the second with
``mx_write_last``. A read asks for one sector and is answered by two return
beats with the read's id and their beat index. The beats of different reads
may interleave and come back in any order, and beat 1 of a read may come
before its beat 0. The block has at most one read outstanding for each id,
and it reads an address only after every earlier write to that address has
been accepted.

The metadata port carries one 64-bit line a transfer. At most one line read
is outstanding, and its return is the next transfer on ``mx_meta_return``.

Requirements on the crossbar
----------------------------

* A read accepted after a write to the same address returns the written data.
  This holds across the write and read channels, and across the metadata
  write and read channels.
* ``rst_n`` resets the crossbar's port logic for this block. The crossbar
  discards all data and metadata returns for reads that it accepted before
  the reset, however late memory answers them.

Requirements on the depth cache
-------------------------------

* ``dc_fill_ready`` must not wait for ``dc_evict_ready``.
* After a reset the data and metadata bases are 0, so a surface base packet
  must come before the first tile or fill of a surface.
* A whole surface is cleared by a clear value packet and a wait for
  ``dc_idle``, after which the surface's metadata lines are zeroed in memory.
  No tile or fill of the surface is sent until that is done. The flush leaves
  all lines invalid, so the zeroed lines are read afresh.
* The clear value is changed only together with a clear of the whole surface,
  because every tile recorded as clear reads back as the current clear value.
  After a reset the clear value is 0, and a clear value packet that restores
  the surface's own value before its first tile or fill keeps its clear tiles.
* The hazard checks compare tile numbers, not addresses. A surface whose data
  or metadata overlaps another surface's memory is used only once ``dc_idle``
  is high after that other surface's last request. Otherwise an eviction of
  one surface can write a sector that a fill of the other is still reading,
  and the fill returns a mix of two tiles.
* Before a reset that must keep memory consistent, the depth cache sends a
  surface base packet (repeating the current base is enough) and waits for
  ``dc_idle`` to be high. ``dc_idle`` is low in the cycle after every accepted
  eviction beat, packet or fill request, so the first sample that counts is
  taken at the second edge after the last transfer.

Outcomes where requests meet
----------------------------

"The order is free" means that the block may take either outcome, and that
each outcome is a whole tile as stored by one side.

=========================================================  ==========================================================
case                                                        outcome
=========================================================  ==========================================================
fill accepted after the last beat of an eviction of the     the fill returns that eviction's tile
same tile, same configuration
fill accepted before or in the same cycle as the last       the order is free: the tile before the eviction or the
beat of an eviction of the same tile                        eviction's tile, never a mix
two evictions of one tile                                   memory and metadata end with the second, and a fill
                                                            after the second's last beat returns the second
eviction of a tile while a fill of it is reading            the eviction's sector writes wait until the fill's last
                                                            read returns
configuration packet, then a fill                           the fill uses the new configuration
fill, then a configuration packet                           the fill uses the old configuration, including its clear
                                                            value and data base, however late it is decoded
fill and packet in the same cycle                           the fill is ordered first
fill of surface A queued, packet for B, eviction of the     the fill returns surface A's tile and the eviction
same tile number in B                                       proceeds, and neither waits for the other
surface base or clear value packet                          after the outstanding line read returns, all dirty
                                                            metadata lines are written back and all lines invalidated
two lookups or updates on one metadata line                 applied in order, and a fill sees all updates accepted
                                                            before its hazard check
miss with a dirty victim                                    the victim is written back before the missing line is read
line write-back, then a read of that line                   the crossbar returns the written line
reset in mid-traffic                                        staged tiles, queued fills and dirty lines are dropped,
                                                            and no transfer completes while the block is in reset.
                                                            A tile whose sectors were partly written reads back
                                                            undefined data until it is evicted again
access in the first cycle after the sweep                   accepted normally
=========================================================  ==========================================================

Reset
-----

``rst_n`` must stay low for at least 4 cycles of a running ``clk``. While it is
low, and until the 256-cycle tag sweep after it ends, all ready and valid
outputs on the west and east edges are low, and so is ``dc_idle``.
``dc_evict_ready``, ``dc_fill_req_ready``, ``mx_return_ready`` and
``dc_idle`` rise at the 260th rising edge of ``clk`` at which ``rst_n`` is
high, so the first transfer can take place at the 261st.
``mx_meta_return_ready`` is high only while a line read is outstanding: it
rises at the edge that takes the read and falls at the edge that takes the
return. The pass-through is not reset. Words on ``pt_in`` keep arriving on
``pt_out`` exactly two cycles later through a reset.
