Run 09: port skew in the trim stage, sign-off and release
=========================================================

The RTL is that of runs 05 to 08 (commit 1d6818f). Run 08 ended
``SIGNOFF FAIL`` on one item: port skew at SS, 57.5 ps against 50 ps, on
``u_fill_decoder.next_code[1]_reg``, clocked late. Run 09 adds a port skew
rule to the trim stage and signs the block off. It ran in the clean clone
and build folder of runs 07 and 08. Their content stamps kept every stage
up to the ECO, and the trim stage and all later stages ran again.

Cause
-----

Read on run 08's final database with its extracted SPEF at SS, one corner a
session.

* ``u_fill_decoder.next_code[1]_reg`` reads +60.8 ps from the mean over
  17,499 flops (455.3 ps) on this reading, against sign-off's +57.5 ps.
* It sits behind:

  * the tree's five balancing buffers (``delaybuf_35`` to ``_39``);
  * the leaf ``clkbuf_leaf_104_clk``, a BUFx4 at 51.6 ps;
  * the gate ``u_fill_decoder.u_next_gate``;
  * the two BUFx12 of the gate's own tree.

* The clock ECO only delays early flops.
* Run 08's prediction walked from the ports through the logic and missed
  this register. OpenSTA's ``get_fanout`` from the inputs and ``get_fanin``
  to the outputs gives 2,727 port registers, where sign-off counts 2,726,
  and this set holds it.

Change
------

``flow/eco_trim.tcl`` (0e2c509). The first session (SS) now starts with
port skew:

* Port registers are the flops that an input other than the clock reaches,
  and those that reach an output.
* The mean is taken over every flop, with no clock gate and no macro.
* A register more than 47 ps from the mean has the clock cells above it
  swapped one threshold at a time, nearest first, until it is within 47 ps:
  a faster threshold if it is late, a slower one if it is early.
* The setup and hold sessions that follow read these swaps.
* The check session reports the worst port register.

The first try ran this script in the clone before the commit. It counted the
clock gates as port registers. Eight gates read 50 to 175 ps early, which
made the script slow down shared tree buffers up to the root, 50 swaps in
all. That try was stopped in its check session. The committed script leaves
out clock gates and macros, and the stage ran again.

Stages
------

The trim stage is in ``make views``: 108 s for setup, 72 s for hold, 66 s
for the check and 5 s to apply.

Port skew:

* 2,727 port registers, mean 455.3 ps.
* Four swaps, all to SLVT, with ``next_code[1]_reg``'s reading before each:

  ===========================================  ===========  =========
  cell                                         from         before ps
  ===========================================  ===========  =========
  ``clkbuf_2_1__f_u_fill_decoder.next_clk``    BUFx12, L    +60.8
  ``clkbuf_0_u_fill_decoder.next_clk``         BUFx12, L    +57.0
  ``u_fill_decoder.u_next_gate.u_icg``         ICGx2, L     +53.1
  ``clkbuf_leaf_104_clk``                      BUFx4, L     +47.9
  ===========================================  ===========  =========

* The worst port register afterwards is
  ``u_evict_intake.in_data[256]_reg``, at -45.2 ps. It was not swapped.

Setup at SS: three swaps on the SRAM data path into
``u_fill_staging.g_macro[1]``, ``wd_in[111]`` and ``wd_in[114]``. Setup went
from -20.9 to +7.4 ps.

Hold at FF: ``clkbuf_eco_13`` to SLVT and ``hold_eco_82`` to RVT. Hold went
from -0.35 to +1.55 ps.

The check read setup +7.4 ps and hold +1.6 ps at SS. The 9 swaps were made
on the routed database, and every net kept its wires.

The flow's final timing (``FINAL`` lines of ``logs/timing_*.log``):

=====  ======  ===========  ==========
mode   corner  setup WNS    hold WNS
=====  ======  ===========  ==========
func   SS      +7.4 ps      +19.8 ps
func   TT      +135.6 ps    +7.5 ps
func   FF      +188.1 ps    +1.5 ps
shift  SS      +3,987.8 ps  +37.8 ps
shift  TT      +4,122.9 ps  +20.7 ps
=====  ======  ===========  ==========

TNS is 0 in every row.

Before the sign-off run, an own reading of the final database one corner a
session was made with the same port register set:

* the worst port register was 45.2 ps from the mean at SS, 32.0 ps at TT
  and 27.1 ps at FF;
* ``next_code[1]_reg`` read +38.8 ps at SS;
* the worst clock pin slew at TT was 58.8 ps.

The port skew row was then taken out of ``signoff/pending`` (0e2c509).

``make views`` ended with exit status 0. It wrote the GDS, the abstract
LEF, Liberty at SS, TT and FF (one session each), the netlist, SPEF for
each corner and the SDC of each mode.

``make clock_tree_report`` on the extracted final database:

======  ==============  ===================  ======  ==================
corner  min to max ps   10th to 90th pct ps  mean    SRAMs ahead ps
======  ==============  ===================  ======  ==================
SS      406.0 to 555.8  427.1 to 490.3       455.2   12.8 to 50.7
TT      298.1 to 419.9  318.8 to 361.7       337.1   6.5 to 38.8
FF      237.6 to 344.1  256.9 to 290.5       271.2   3.4 to 32.9
======  ==============  ===================  ======  ==================

``make picture`` on the final database draws the same picture as run 08,
byte for byte: threshold swaps move no cell.

Sign-off
--------

The run was ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at 0e2c509,
from 12:44 to 13:22 on an otherwise idle machine. The content stamps kept
every stage, so it ran the sign-off beside ``make checks``.

A second ``make checks`` was started by hand beside it and stopped after
one second. The sign-off run's own ``make checks`` ran on, and its log has
no failure.

``signoff run signoff/dtc.toml -j 14 --record`` ends **SIGNOFF PASS**:

* 28 checks pass.
* Not applicable: frozen, antenna, rebuilt, levels, faults, and record (17
  figures written to ``runs/signoff.csv``, committed as 8e591c0).
* The clocks check took 1,860 s.

Timing:

=====  ======  ==========  =========  ============  ===========
mode   corner  setup       hold       output setup  output hold
=====  ======  ==========  =========  ============  ===========
func   SS      +7.4 ps     +19.8 ps   +80.6 ps      +71.0 ps
func   TT      +135.6 ps   +7.5 ps    +178.5 ps     +46.7 ps
func   FF      +188.1 ps   +1.5 ps    +220.9 ps     +31.6 ps
shift  SS      +4.007 ns   +19.8 ps   +4.081 ns     +71.0 ps
=====  ======  ==========  =========  ============  ===========

* The worst setup path at SS is ``u_fill_decoder.fetch_slot[1]_reg`` to
  ``u_fill_staging.g_macro[1]``'s ``wd_in[111]``.
* The worst hold path at every corner is the scan link
  ``u_evict_intake.g_token[0].stored_position[5]_reg`` to ``[4]``.

Clocks:

* Port skew at SS is 42.4 ps, on ``u_evict_intake.in_data[256]_reg``, which
  is early: 384.2 ps against a mean of 426.5 ps.
* Port skew is 29.8 ps at TT and 25.1 ps at FF, both on
  ``u_sector_writer.update_token_payload[28]_reg``.
* None of the 2,726 port registers is over 50 ps.
* Clock slew at TT is at most 58.84 ps, on
  ``u_fill_request.input_stamp[1]_reg``.
* Clock skew, over every clock pin, is 141.1 ps.

Electrical: no pin is over its limit. The worst data slew is 304.9 ps at SS
against 320 ps.

Routing:

* 0 violations, 0 opens and 0 shorts.
* 979,643 um of wire and 1,078,373 vias.
* DRC and LVS pass.

Size:

* 98,253 cells, with a cell area of 15,104 um2.
* Utilization is 57.15%.
* SLVT is 1.91% of cells (1,874), and clock gating covers 98.19% of flops.

IR drop: 1.18% on VDD and 1.14% on VSS (8.24 mV).

Power at sign-off, with the SRAMs' typical view, is 61.06 mW (an
estimate).

``make checks`` passes:

* scan shift through all 16 chains, of 1,093 to 1,094 flops;
* the four-state run on the RTL and the netlist;
* gating, SLVT and utilization;
* the power ratios: sustained 29.90 mW, idle 3.401 mW (11.4%) and fill only
  6.270 mW (21.0%).

Release run
-----------

``signoff run signoff/dtc.toml --release -j 14`` ran at 8e591c0, in the same
clone, from 13:22 to 13:57. That commit adds ``runs/signoff.csv`` as the
record run wrote it.

The run ends **SIGNOFF PASS**:

* 29 checks pass.
* The record check compared 19 items with ``runs/signoff.csv``, and all
  passed.
* Not applicable: frozen, antenna, rebuilt, levels and faults.
* Its figures equal the record run's: setup 7.416 ps, hold 1.547 ps and
  power 61.065 mW.

This is release 1.0. ``09_signoff_excerpt.txt`` and
``09_release_excerpt.txt`` hold one line for each check of the two runs.

Empty-folder check
------------------

Run 09's build folder started empty in run 07, and its stamps then redid
each stage whose inputs changed. To test that the kept stages are what an
empty folder gives at the release, a fresh clone at 2736696 (the documents
after 8e591c0) was built into an empty folder with ``make global_route
THREADS=14``. That took 2,452 s of stage time.

=========================  =======================================
database                   against run 09's build folder
=========================  =======================================
``1_synth.v``              same bytes
``2_1_floorplan.odb``      same bytes
``3_2_global_place.odb``   same bytes
``3_4_detail_place.odb``   same bytes
``4_1_cts.odb``            same bytes
``4_2_repair.odb``         same bytes
``5_1_global_route.odb``   different bytes; same DEF, same guides
=========================  =======================================

For the global route database:

* The stage's log matches line for line, except for times and memory:
  1,167,505 um of wire, and setup -121.66 ps before repair and +15.34 ps
  after it.
* ``write_def`` from the two databases gives the same file.
* Their 1,043,793 routing guides match, net by net and in order.

What differs in the file was not found. Detailed routing, the ECO and the
later stages were not built again from the empty folder. By the stage times
above they take about another 3 h 45 min before the sign-off run.
