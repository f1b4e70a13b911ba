Run 03: CI's flow on a clean clone
==================================

CI's test command ran on a clean clone of main at 9ba48d0, with an empty
HOME, on a machine shared with other runs. It took 25 minutes and ran the
model self-test, ``signoff run --only lock,design,bench,mutants`` (all four
passed, mutants in 166 s), the flow to detailed placement, the floorplan
check and its failure test, and ``signoff run --early`` (lock, placement
taps, exceptions, constrained and sdc passed).

Design
------

===========================  ================================
synthesized cells            83,921 (11,719 um2)
flops swapped to scan        17,496 (plus the two synchronizer stages)
macro area                   8,379 um2
core                         249.264 x 166.320 um
die                          253.584 x 170.640 um
placed area                  21,889 um2, 53% of the core
===========================  ================================

Timing after placement
----------------------

WNS is -40.3 ps and TNS -46 ps, within 50 ps of the period. The two
violating endpoints are scan chain outputs in functional mode::

   scan_out[0] (output)    470.00  510.27  -40.27 (VIOLATED)
   scan_out[1] (output)    470.00  475.79   -5.79 (VIOLATED)
   u_plane_fit.g_section[1].section_selector[40]_reg/D   60.96 (MET)

The reset paths to the handshake outputs had 31 to 75 ps of slack. The
scan stitch has since been changed so that each chain ends on the side of
its pins (commit efa2c60).

Global placement took 938 s of the 25 minutes.
