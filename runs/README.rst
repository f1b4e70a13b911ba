Runs
====

Every run of the flow that reached a stage worth recording. Timing is at SS
with the ``func`` SDC (5% derates, 30 ps setup uncertainty); before the clock
tree it uses ideal clocks and placement parasitics. Area is the standard
cell and macro area that ``report_design_area`` gives, with its utilization
of the core.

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

Records: ``01_first_placement.rst``, ``02_first_back_end.rst``,
``03_ci_placement.rst``, ``04_current_rtl_to_global_route.rst``.
