Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases was found later in another
reading of the plan. Each finding is listed with the fix that the design
carries and the test or run that exercises it. Results of those tests and
runs on the current design are given in the project README and the run
records.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - A fill accepted just after a surface base packet is looked up before the
       token reaches the metadata cache and hits the old surface's line. A
       flush that runs while a line read is outstanding installs the old line
       after the sweep.
     - high
     - Fills are stamped with the configuration count and looked up only once
       that many tokens are applied. A token waits until every earlier fill
       has been looked up. A flush waits for the outstanding line read.
     - Murphi message model, and bench runs ``ordering`` (the three orders) and
       ``metadata`` (flush against an outstanding line read)
   * - DR-2
     - A reset between beats leaves the neighbour and the block disagreeing on
       framing, so later tiles shift by two beats.
     - high
     - The reset clears the neighbours' port logic too, beats carry an index,
       intake drops beats until a beat 0, and ``dc_idle`` lets the depth cache
       flush first.
     - bench runs ``reset_evict``, ``reset_fill``, ``reset_mx`` and
       ``reset_random``, with the assertion that no transfer completes in
       reset
   * - DR-3
     - A metadata line read outstanding at reset returns after the sweep and
       is installed as another line.
     - high
     - The crossbar's port logic is reset with ``rst_n`` and drops all
       returns of reads accepted before the reset (interface requirement).
     - bench run ``reset_mx``, in which the crossbar model asserts on a
       return not requested since the reset
   * - DR-4
     - A raw fill between its lookup and its reads sees an eviction of the same
       tile overwrite sector 0.
     - medium
     - A fill enters the fill in-flight table at its hazard check and leaves
       at its last return, and an eviction's sector writes wait while its tile
       is in the table.
     - Murphi pipeline model, and bench run ``ordering`` with fill staging full
       and ``dc_fill_ready`` low
   * - DR-5
     - A hashed in-flight table stalls most fills behind a full staging.
     - medium
     - Both in-flight tables compare the full 20-bit tile number.
     - bench run ``workload``, fill rate figures with eviction staging full
   * - DR-6
     - Fill staging pins facing away from the decoder put about 1,410 wires
       over a macro with 731 M6 tracks.
     - high
     - The two fill staging macros are mirrored to face one channel, and the
       wires over each macro are counted.
     - floorplan check in CI (crossing count under 60% of M6 tracks) and
       global route overflow
   * - DR-7
     - A new clear value silently changes every tile recorded as clear.
     - medium
     - A clear value packet flushes like a base change, and the interface
       allows it only with a whole-surface clear.
     - model round trip and bench run ``config``
   * - DR-8
     - A core sized before scan comes out near 55% utilization.
     - medium
     - The sizing adds 0.073 um2 for each flop and the tap cells.
     - floorplan check on the placed design
   * - DR-9
     - Trial cycle 2 as subtract, seven-operand tree and 29-bit add misses
       1 ns at SS.
     - medium
     - base0 comes from one carry-save tree straight from d0 and the span
       pixels, with the gradients in parallel.
     - placed timing report at SS for the plane fit's cycle-2 registers
   * - DR-10
     - The reset reaches the ready and valid outputs through logic, so an
       input-to-output path exists.
     - low
     - The path is bounded by ``set_max_delay`` with a written reason.
     - early sign-off run (constrained and exceptions checks)
   * - DR-11
     - An update queue sized for the average rate fills during a miss and
       stalls the fit.
     - low
     - The queue holds 16 updates, which covers a miss of 120 cycles at one
       tile every 8 cycles.
     - bench run ``metadata``, eviction rate with one-plane tiles and a long
       miss latency
   * - DR-12
     - Reading a sector from both fill staging macros at once leaves no
       write-free cycle, so a raw tile takes 9 cycles.
     - low
     - Each fill staging access is one beat, alternating macros, with a skid
       register in front of the writes.
     - bench run ``workload``, raw fill rate figure
   * - DR-13
     - Pass-through words in flight or presented during a reset are lost.
     - medium
     - The pass-through stages have no reset and ``pt_out_valid`` is not
       gated.
     - bench runs ``reset_random`` and ``workload``, which check each word
       two cycles later

Cases found later
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - id
     - failing case
     - fix or settlement
     - test or run
   * - R2-1
     - A queued fill of surface A, a packet for surface B and an eviction of
       the same tile number in B wait for each other.
     - Evictions are stamped with the configuration count, a fill ignores
       evictions with a later stamp, and the sector writer holds a token until
       every earlier fill is in the fill in-flight table.
     - Murphi message and pipeline models, and bench run ``ordering``
   * - R2-2
     - A fill looked up before a clear value packet is decoded after it and
       returns the new clear value.
     - A fill copies its sector address and clear value at lookup.
     - bench run ``ordering``
   * - R2-3
     - A surface base packet that repeats the current base does not flush, and
       ``dc_idle`` may still be high at the next edge.
     - A surface base packet always flushes. ``dc_idle`` is low in the cycle
       after each accepted transfer.
     - bench run ``config``
   * - R2-4
     - A read return from before a reset is taken as data for a new fill with
       the same id.
     - The crossbar discards all returns of reads accepted before a reset
       (interface requirement), and the bench tests with a memory latency
       longer than the sweep.
     - bench run ``reset_mx``

Findings of the review of the rate mend
---------------------------------------

The change that gives the plane fit a load register and lets the fill
decoder's fetch stage read a raw fill's first sector was reviewed in the same
way before layout, by a reviewer who had only the requirements, the change and
the amended specification and interface. The figures in the last column are
from the testbench on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-14
     - The fetch behind a raw fill takes port cycles from the raw fill's own
       reads, so raw fills in a row take 7 cycles and a raw fill followed by a
       compressed one 11 cycles a pair.
     - high
     - None needed. A raw fill takes one step a cycle, and its steps 0 and 1
       use the fetch stage's capture, so the two reads of the fill behind it
       fall in its first two cycles. The specification now says so.
     - bench run ``workload``: raw fills 6 cycles a fill, raw and compressed
       fills in turn 10 cycles a pair, two compressed to one raw 14 a group
   * - DR-15
     - The fetch behind a raw fill can overwrite the captured first sector
       before the raw fill has taken it, if the raw fill waits on a full
       output.
     - medium
     - Step 0 is not an output step and never waits, and the fetch's read of
       beat 1 waits until the raw fill has taken step 1. The specification
       states both.
     - bench runs ``backpressure`` (random ``dc_fill_ready``, every fill
       compared with the model)
   * - DR-16
     - With free staging slots, a burst of intake writes takes the port for
       longer than a trial and delays the next tile's load, so one tile takes
       17 cycles.
     - medium
     - No RTL change. Intake writes into free slots only until staging is
       full, and from then on only into the slots that the fit and sector
       writer free. The sustained rate holds, and the specification no longer
       says that the priority never adds to a tile's time.
     - bench run ``workload``: every eviction stream held to 16 cycles a tile
       with staging full
   * - DR-17
     - A configuration packet between two tiles passes the fit only after the
       first tile's trial, so the second tile's load does not overlap it.
     - medium
     - No RTL change. The rate is stated for tile streams, and a packet comes
       with a change of surface or clear value. The specification states the
       cost.
     - not covered by a rate test
   * - DR-18
     - One-plane tiles leave the fit every 7 cycles while intake is idle,
       not 8, so the miss that 16 update queue entries cover is not the
       plan's 120 cycles.
     - low
     - No RTL change. A longer miss holds the fit for the difference and loses
       no data. The specification gives the miss that is covered and where
       it is counted from.
     - bench run ``metadata`` for the data
   * - DR-19
     - If the copy into the tile register were enabled from the last pass's
       compare, the enable would lie on the trial loop.
     - low
     - The copy is enabled from registers (pass count, mask and beats
       loaded) at the end of the cycle in which the trial finishes.
     - sign-off's setup and hold at every corner (run 12)
   * - DR-20
     - Raw fill data now passes a select between the capture registers and
       the fill staging output at 1.0 GHz, with no budget given.
     - low
     - The select is by step, from registers, and the staging output keeps a
       single 2:1 level as before.
     - sign-off's setup at SS (run 12)
   * - DR-21
     - Flop counts, clock and power figures predate the change.
     - low
     - The specification, the integration notes and the README take their
       figures from run 12.
     - run 12
