Run 01: first synthesis and placement
=====================================

This was the first full synthesis and placement of the design, with the RTL
at commit f51fa00 and the first versions of the flow scripts. It decided the
value of ``LANES`` and the list of RTL timing fixes.

Cell count
----------

Synthesis at SS with LVT cells, before scan:

=======  ======  =========  ======
LANES    cells   area um2   flops
=======  ======  =========  ======
64       79,473  11,194     16,322
32       75,549  10,643     16,240
=======  ======  =========  ======

Both are well above the planned 50,000 cells. The plane fit accounts for only
2,000 to 4,000 cells of the difference, because most of its cost is the tile
register, the anchor search and the row and column terms, which do not scale
with the lanes. The rule for the size parameter is to take the value nearest
the planned size, so ``LANES`` is 32. The bench later measured 18 cycles a
tile for eviction at 32 lanes (run 02).

Placement
---------

The core follows the sizing formula of the specification: 244.5 x 162.0 um
(die 248.8 x 166.3 um). Global placement took 784 s on 8 threads. After
detailed placement the design area is 21,307 um2, 54% of the core.

Setup at SS with ideal clocks, placement parasitics, 5% derates and 30 ps of
uncertainty::

   worst slack max -128.79
   tns max -81757.05

Grouped by endpoint:

=====================================  ==========  =========  ===============================
endpoints                              count       worst ps   cause
=====================================  ==========  =========  ===============================
``u_sector_writer.chunk``              640         -119       ``mx_write_ready`` (550 ps in)
                                                              steers the gearbox
``u_plane_fit.row_base``               40          -111       cycle 3 adders
``u_plane_fit.current_base0``          4           -101       cycle 2 tree and adder
``u_fill_decoder.g_skid``              58          -68        plane arithmetic and skid in
                                                              one cycle
``u_fill_request`` control             about 150   -66        80-entry hazard compare
                                                              straight into control
=====================================  ==========  =========  ===============================

Fixes that followed
-------------------

* The plane fit's anchor search and adders were rebuilt (commit 50d7a89).
* The sector writer gets an output buffer so that ``mx_write_ready`` only
  advances it, the hazard compare result is registered, and the fill decoder
  gets one more stage (in progress at the time of this record).

Hold, the clock tree and routing were not checked in this run.
