Run 08: clock and hold ECO on the routed layout of run 07
========================================================

The RTL is that of runs 05 to 07 (commit 1d6818f). Run 07 ended
``SIGNOFF OPEN`` on hold and clocks, both on the extracted layout only.
Run 08 keeps run 07's routed database and replaces the ECO: clock edits
for the wide leaves and the early flops, then threshold swaps and delay
cells for hold, and a new detailed route of the block from its guides. It ran in run 07's
clean clone and build folder, whose content stamps kept every stage up to
detailed routing.

Causes in run 07
----------------

Read on run 07's final database with its extracted SPEF, one corner a
session.

Clock slew. The 21 pins over 60 ps at TT sat on 7 nets. Five were leaf
copies (``clkbuf_split_4``, ``_49``, ``_51``, ``_52``, ``_54``), each a
BUFx12 at x = 98.8 um, the west edge of the third eviction staging macro's
halo, driving 2 to 4 flops 47 to 57 um away on its east side. The tree had
placed them halfway to their loads, which fell inside the macro, and
legalisation put them at its edge. The other two were a BUFx12 with 4 of
its 7 flops 30 to 34 um away (``u_evict_intake.free_map_clk``) and a leaf
with a single flop 42 um away (``u_evict_intake.g_token[3].token_clk``).

Port skew. Sign-off measures each port register against the mean arrival
over all 17,499 flops (427.2 ps at SS). ``u_evict_intake.in_data[274]_reg``
and ``in_config_reg`` hang on ``clknet_split_76``, the copy of a buffer of
``u_evict_intake.input_clk``'s tree that drove these two flops directly,
one level above the leaves: 379 ps at SS on this reading against 410 to
435 ps at that gate's 60 leaves. The third register over the limit was
``u_sector_writer.skid_final_reg`` (369.7 ps by sign-off).

Hold. The worst endpoint at FF, ``u_sector_writer.job_payload[9]_reg``,
hangs on ``clknet_split_4`` above; the swaps of run 07's ECO left 44
endpoints short at FF, and swaps cannot add delay where a path's cells are
already at the slowest threshold in the libraries that the flow reads.

Changes
-------

* ``flow/eco_clock.tcl``, a stage of its own after detailed routing. The
  first session extracts the routed layout and lists, at SS, the flops more
  than 50 ps before the mean over every flop (this reading puts each flop
  about 5 ps earlier than sign-off's). The second lists, at TT, the nets
  with a flop clock pin over 60 ps. Each group of early flops on one net
  gets a chain of BUFx4 beside it, one for each 30 ps by which it is more
  than 20 ps early; on each wide net the loads over half the worst slew
  move to a new BUFx4 at their middle. The edits are legalised with every
  other cell locked and written with their nets unrouted.
* ``flow/eco.tcl``: the timing sessions read the edited database. After the
  swaps, the endpoints under 5 ps of hold slack at FF, TT and SS each get
  the smallest HB delay cell that covers the shortfall at every corner,
  counting 80% of the Liberty delay, if 5 ps of setup slack at SS remain.
  The last session reads run 07's routed database, makes the swaps, the
  clock edits and the delay cells, and legalises the new cells with the
  others locked (``flow/eco_route.tcl``). The incremental global route gives
  the changed nets guides; every wire is then removed and the block is
  routed again from its guides. A route that kept the other wires failed
  (below). No routing session extracts parasitics, since extraction drops
  the router's patches; in run 06 a route in a session that had extracted
  stood at 1.48 million markers.

Stages
------

The clone stood at 22e6c90 for the clock stage and the first ECO sessions.
Their check found that an SRAM data pin,
``u_fill_staging.g_macro[1].u_sram.u_macro/wd_in[111]``, short by 10.3 ps
at FF with 37.5 ps of setup slack at SS, got no cell with a 10 ps setup
margin, and that delay cells were placed at their instance's origin, which
for an SRAM lies far from its pin. The route was stopped in its first pass,
and the clone moved to 1c60629 (cells at their pin, a 5 ps margin), which
redid the ECO stage alone.

Clock stage (``make eco_clock``):

* Mean arrival at SS over 17,499 flops: 456.0 ps on this reading.
* 9 flops more than 50 ps early, in 6 groups, each behind two BUFx4:
  ``u_evict_intake.in_data[274]_reg`` (77.9 ps early) and
  ``in_config_reg`` (75.4), ``u_sector_writer.skid_final_reg`` (61.8) and
  ``output_final_reg`` (56.3), ``u_fill_decoder.pixel_data[157]_reg``
  (56.1), and ``u_meta_cache.lookup_code[0..3]_reg`` (52.7 to 52.8).
* 7 wide leaves, each with one BUFx4 for its far loads (73.2, 78.6, 113.9,
  71.0, 97.3, 66.0 and 79.6 ps before).
* 19 BUFx4 in all, moved at most 10.4 um by legalisation.

ECO sessions, on the edited database with its new nets unrouted:

=======================  ==============  ==============
session                  before          after
=======================  ==============  ==============
setup, SS                +7.6 ps         +16.4 ps
hold, FF (swaps)         -21.4 ps        -16.0 ps
hold, TT (read)          -9.1 ps
hold, SS (read)          -16.0 ps
=======================  ==============  ==============

* 114 threshold swaps, none taken back for setup.
* Endpoints under 5 ps of hold slack: 113 at FF, 17 at TT, 47 at SS; 156
  delay cells (145 HB1xp67, 7 HB2xp67, 4 HB3xp67), 46 of them at SRAM data
  pins. No endpoint was left without one.
* SS reads hold at -16.0 ps on ``u_fill_staging.return_data[224]_reg``,
  from the ``mx_return_data`` port, where run 07's sign-off read SS at
  -8.3 ps on another path. The cells there cost setup slack of 270 ps.

Incremental routing (1c60629): 175 new cells, 338 nets to route, 163 of
which lost their wires, with every other wire kept.

* The first attempt stopped 40% into the router's first pass with DRT-1231
  on ``u_plane_fit.g_beat[0].beat_data[153]_reg/SE``, a pin that the ECO
  did not touch. The same pin had stopped a trial that routed the clock
  edits alone on a copy of the routed database. Its net, a 55-pin branch of
  ``scan_en``, lost its wires, and the second attempt went on.
* The second attempt's first pass took 29 minutes on 8 threads and ended
  with 4,449 markers, and its second pass 27 minutes with 3,541. Metal
  spacing on M1 (1,124) and M2 (2,131 and 2,157) stayed from one pass to
  the next; no signal is routed on M1. Peak 37.1 GB.
* The third pass stopped at once with DRT-1231 on
  ``u_evict_intake.g_entry[49].stored_tile[16]_reg/D``, another untouched
  pin. Each attempt routes the whole block again from its first pass, so the
  run was stopped.

The clone moved to c4cd3a8: after the edits the last session removes every
wire and routes the block again from its guides, as the detailed routing
stage does. That redid both ECO stages.

Route from the guides (c4cd3a8): the ECO stages ran again with the same
edits, 114 swaps, 19 clock buffers and 156 delay cells, and the last
session removed the wires of 99,949 nets and routed the block: 28,636
markers after the first pass, 3,448 after the second, 2,047, 59, 5 and 0
after the sixth, in 6,341 s for the session on 8 threads.

The flow's final timing of that database read setup at SS at -20.9 ps
(TNS -28.5 ps) and hold at FF at -0.4 ps on one endpoint:

* Setup missed at two data pins of ``u_fill_staging.g_macro[1]``,
  ``wd_in[111]`` and ``wd_in[114]``. Each delay cell stands 3.5 to 4 um
  from its pin but drives the SRAM pin's 6 fF, at 66 ps and 112 ps of slew,
  where the ECO had counted 28 ps at 1.44 fF.
* Hold missed on the scan link from
  ``u_evict_intake.g_token[0].stored_position[5]_reg`` to ``[4]``, whose
  capture flop hangs on the new ``clkbuf_eco_13`` below ``clkbuf_split_54``:
  the ECO's timing sessions read the new nets without wires and so missed
  the 36.5 ps of the long net into that buffer. The path has no cell.

Trim stage (bbaa52e, ``flow/eco_trim.tcl``): threshold swaps only, on the
routed database.

* At SS, six swaps on the two SRAM paths (the two HB1xp67 to SLVT,
  ``hold13513`` from RVT to SLVT in two steps, two OA21x2 to SLVT): setup
  -20.9 to +8.2 ps.
* At FF, ``clkbuf_eco_13`` to SLVT, so that the link's capture is earlier,
  and ``hold_eco_82`` to RVT: hold -0.35 to +1.55 ps.
* The check at SS read setup +8.2 ps and hold +1.6 ps; 8 swaps were made on
  the routed database, and every net kept its wires.

Sign-off
--------

The clone was moved to 18d9c46, which removes both open items from
``signoff/pending`` after a prediction on the final database: the flow's
final timing met setup and hold in both modes at every corner, and an own
reading of the extracted layout found no clock pin over 60 ps at TT and no
port register more than 45 ps from the mean. ``make signoff
SIGNOFF_FLAGS=--record`` then ran the sign-off alone, since the content
stamps kept every stage; a first try that passed ``--record --release``
together stopped at once (sign-off writes its record in a run of its own).

``signoff run signoff/dtc.toml -j 14 --record`` ends **SIGNOFF FAIL**: 27
checks pass, and clocks fails on one item. With the open items removed,
the failure is not on the pending list, so the verdict is FAIL, not OPEN.

* Port skew at SS is 57.5 ps against 50 ps, on 1 of 2,726 port registers:
  ``u_fill_decoder.next_code[1]_reg`` at 484.1 ps against a mean of
  426.6 ps. It is clocked late, behind five balancing buffers of the tree,
  the leaf above ``u_fill_decoder.u_next_gate`` and two buffers below the
  gate. TT (40.2 ps) and FF (30.5 ps) pass. The prediction listed this flop
  at +60.8 ps on its own reading, but its list of port registers, walked
  from the ports through the logic, did not hold it, as it had not held
  ``u_sector_writer.skid_final_reg`` in run 07. The clock ECO delays early
  flops and makes no late flop earlier.
* Clock slew at TT: 58.84 ps at most, 0 of 17,499 pins over 60 ps
  (``u_fill_request.input_stamp[1]_reg``, a leaf that the ECO leaves alone).
* Slack: setup +6.4 ps at SS, +134.4 ps at TT and +187.5 ps at FF in
  ``func``; ``shift`` +4.006 ns at SS. Hold +19.8 ps at SS, +7.5 ps at TT
  and +1.5 ps at FF in both modes, all on the scan link
  ``u_evict_intake.g_token[0].stored_position[5]_reg`` to ``[4]``.
* Electrical passes; worst data slew 304.9 ps at SS against 320.
* Routing: 0 violations, 0 opens, 0 shorts; 979,643 um of wire and
  1,078,373 vias. DRC and LVS pass.
* 98,253 cells, cell area 15,104 um2, utilization 57.15%; SLVT 1.91%;
  clock gating 98.19%.
* IR drop 1.18% on VDD and 1.14% on VSS (8.24 mV).
* Power at sign-off, with the SRAMs' typical view: 61.06 mW (estimate).

``make checks``, beside it, passes: scan shift through all 16 chains (1,093
to 1,094 flops), the four-state run on the RTL and the netlist, gating,
SLVT, utilization, and the power ratios (sustained 29.90 mW, idle 3.401 mW
or 11.4%, fill only 6.270 mW or 21.0%). Its combined log also holds one line
``FAIL the trace holds 0 readable lines`` from the scan check of the
stopped first try, whose simulation still ran in the same work folder when
the second started; the second's own ``scan_shift.log`` reads PASS.

``make clock_tree_report`` on the extracted final database:

======  ==============  ===================  ======  ==================
corner  min to max ps   10th to 90th pct ps  mean    SRAMs ahead ps
======  ==============  ===================  ======  ==================
SS      406.0 to 555.8  427.1 to 490.3       455.3   12.9 to 50.8
TT      298.1 to 419.9  318.8 to 361.7       337.2   6.6 to 38.8
FF      237.6 to 344.1  256.9 to 290.5       271.2   3.4 to 33.0
======  ==============  ===================  ======  ==================

The latest flops are ``u_sector_writer.job_payload[4]`` and ``[9]`` (555.8
ps at SS), behind ``clkbuf_split_4`` and the ECO's new buffer below it;
they are not port registers.

Next
----

The port skew item needs the late register clocked earlier. Swapping the
two buffers below ``u_fill_decoder.u_next_gate`` to SLVT in the trim stage
would take about 10 ps off at SS with no new route; the trim stage should
read port registers as sign-off lists them, over every flop more than
45 ps from the mean on both sides. ``signoff run --release`` was not run,
since the record run did not pass.
