Runs
====

The table below holds the runs of the flow that reached a stage worth
recording. Timing is at SS with the ``func`` SDC (5% derates, 30 ps setup
uncertainty). Before the clock tree it uses ideal clocks and placement
parasitics. Area is the standard cell and macro area that
``report_design_area`` gives, with its utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - router DRC
     - area um2
   * - 01
     - f51fa00
     - detailed placement
     - -128.8
     - -81.8
     - not run
     - not run
     - not run
     - 21,307 (54%)
   * - 02
     - f51fa00
     - detailed routing, stopped after pass 0
     - -62.2 after repair, -115.7 at global route
     - -22.5, -28.0
     - -89.4 SS, -53.1 FF after repair
     - 0 at global route
     - 25,998 after pass 0
     - 23,297 (59%)
   * - 03
     - 9ba48d0
     - detailed placement (CI's flow on a clean clone)
     - -40.3
     - -0.05
     - not run
     - not run
     - not run
     - 21,889 (53%)
   * - 04
     - 1d6818f
     - detailed routing, stopped in pass 2
     - -53.1 placed, -12.3 after repair, -85.8 at global route
     - -5.5, -0.02, -8.4
     - -180 SS, -111 FF after repair
     - 0 at global route
     - 28,003 after pass 1
     - 21,885 (53%) placed, 24,197 (58%) after repair
   * - 05a
     - 1d6818f
     - global routing, with buffers alone for hold
     - -4.5 after repair, -50.0 at global route
     - -0.02, -3.0
     - -51.0 after repair, -52.4 FF at global route
     - 0 at global route
     - not run
     - 24,154 (58%) after repair
   * - 05
     - 1d6818f
     - GDS, views and the whole sign-off run
     - -12.8 after repair, 0.0 at global route, -55.6 extracted
     - -0.04, 0.0, -1.745 extracted
     - -17.5 after repair, -26.1 FF at global route, -44.5 SS and -33.3 FF extracted
     - 0 at global route
     - 0 after pass 4
     - 24,209 (58%) after repair, 24,209 (58.5%) final
   * - 06
     - 1d6818f
     - final, GDS and sign-off run (SIGNOFF OPEN)
     - -51.6 after repair, +0.2 at global route, -50.6 extracted, +10.1 after the ECO
     - 0.0 after the ECO
     - +9.3 SS, +6.3 TT, +3.0 FF after the ECO
     - 0 at global route
     - 0 after pass 6
     - 23,434 (57%) final
   * - 07
     - 1d6818f
     - release run from a clean clone: final, GDS, views and sign-off run (SIGNOFF OPEN)
     - -47.3 after repair, +15.3 at global route, +7.5 extracted, +13.1 after the ECO
     - 0.0 after the ECO
     - -8.3 SS, -9.1 TT, -16.9 FF after the ECO
     - 0 at global route
     - 0 after pass 6
     - 23,641 (57%) final

   * - 08
     - 1d6818f
     - ECO on run 07's routed database: clock edits, delay cells, the block routed again, trim swaps; final, GDS, views and sign-off run (SIGNOFF FAIL on port skew)
     - +16.4 in the ECO before delay cells, -20.9 after the new route, +6.4 after the trim
     - 0.0 after the trim
     - -21.4 FF in the ECO, -0.4 FF after the new route; +19.8 SS, +7.5 TT, +1.5 FF after the trim
     - 0 at global route
     - 0 after pass 6
     - 23,483 (57%) final
   * - 09
     - 1d6818f
     - trim stage again with a port skew rule on run 08's ECO; final, GDS, views, sign-off run (SIGNOFF PASS) and release run
     - -20.9 before the trim, +7.4 after it
     - 0.0 after the trim
     - +19.8 SS, +7.5 TT, +1.5 FF after the trim
     - 0 at global route
     - 0 after pass 6
     - 23,483 (57%) final
   * - 10
     - 1d6818f
     - release 1.0 (8e591c0) from an empty build folder in a fresh clone, through sign-off (SIGNOFF PASS)
     - +15.3 at global route, +7.4 final (as run 09)
     - 0.0 final
     - +19.8 SS, +7.5 TT, +1.5 FF final
     - 0 at global route
     - 0 after pass 6, the same markers as run 07 at every pass
     - 23,483 (57%) final
   * - 11
     - 1d6818f
     - release 1.1's tree and hold repair on 1.0's global placement, to global routing (scratch folders)
     - +1.7 after repair; -70.2 on routed estimates, +29.8 after the global route repair
     - 0.0 at global route
     - +6.4 SS after repair; +1.1 SS, -3.7 TT, -19.8 FF on routed estimates
     - 0 at global route
     - not run
     - 22,688 (55%) at global route
   * - 12
     - 969de1d
     - the mended RTL with release 1.0's flow, from an empty folder, through the ECO, the trim stage, fill and the final extraction; stopped before the GDS and sign-off
     - -225.8 at global route before its repair, -29.5 after it; +8.4 after the ECO's setup repair; -16.1 final
     - -0.02 final
     - -14.3 SS before the ECO's hold repair; -4.8 SS, -2.7 TT, -6.3 FF final
     - 0 at global route
     - 0 after pass 4; the ECO's route 0 after pass 6
     - 24,617 (59%) at global route
   * - 13
     - 4af5b0e
     - the decoder's read and ``mx_return_valid`` off three late paths; from an empty folder to the GDS, the views and the sign-off run
     - -122.5 at global route before its repair, -16.7 after it; +16.9 after the ECO's setup repair; +20.2 final
     - 0.0 final
     - +9.6 SS, +6.0 TT, +1.0 FF final
     - 0 at global route
     - 0 after pass 6; the ECO's route 0 after pass 6
     - 24,645 (60%) at global route
   * - 14
     - 4af5b0e
     - run 13's route with the trim stage again (slew and port skew swaps), fill to the views and the sign-off run: ``SIGNOFF PASS``
     - +5.4 final
     - 0.0 final
     - +5.9 SS, +5.4 TT, +1.0 FF final
     - run 13's
     - run 13's; 0 at sign-off
     - run 13's
   * - 15
     - 4af5b0e
     - ``make signoff`` from a clean checkout into an empty folder, flow of 8970b5e (12 threads fixed), in two sessions: through the GDS, the views and the sign-off run (``SIGNOFF PASS``), with run 13's and run 14's figures at every stage
     - -122.5 at global route before its repair, -16.7 after it; +16.9 after the ECO's setup repair; +5.4 final
     - 0.0 final
     - +5.9 SS, +5.4 TT, +1.0 FF final
     - 0 at global route
     - 0 after pass 6, run 13's markers at every pass; the ECO's route 0 after pass 6, run 13's markers at every pass; 0 at sign-off
     - 24,645 (60%) at global route

The records are ``01_first_placement.rst``, ``02_first_back_end.rst``,
``03_ci_placement.rst``, ``04_current_rtl_to_global_route.rst``,
``05_clock_groups_and_hold.rst`` (runs 05a and 05),
``06_tree_scan_order_and_corners.rst``, ``07_release.rst``,
``08_clock_and_hold_eco.rst``, ``09_port_skew_trim.rst``,
``10_release_1_0_from_an_empty_folder.rst``,
``11_tree_and_hold_to_global_route.rst``,
``12_mixed_kind_rates.rst``,
``13_late_paths_off_the_fill_read.rst``,
``14_slew_and_port_skew_swaps.rst``,
``15_empty_folder_at_12_threads.rst``.
