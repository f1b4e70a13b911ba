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

Findings of the release 1.1 review
----------------------------------

The plan for release 1.1 (a new clock tree and hold repair, with the same
function and outline) was reviewed before the work started.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-14
     - Hold repair in a session with only FF loaded cannot see setup at SS.
       A delay cell that mends a small hold miss at FF costs about twice its
       FF delay at SS, so an endpoint with a long path as well ends below
       its setup margin.
     - high
     - The SS session writes the setup slack of every cell input. The FF
       and TT sessions place each delay cell at the pin of the hold path,
       nearest the endpoint, whose SS slack pays for it with the margin
       left, and an SS session after them confirms.
     - the ``confirm`` session of ``repair_timing.tcl``, which counts the
       endpoints that got a delay cell at FF or TT and fail setup at SS (run
       11: 0)
   * - DR-15
     - A lower insertion delay moves every port against the chip, whose tree
       is balanced to the block's insertion.
     - high
     - The integration notes and the Liberty views give the insertion of
       each release at SS, TT and FF, and the chip's tree is balanced again
       before 1.1 replaces 1.0.
     - ``make views`` on 1.1, with the clock-tree path figures of its
       Liberty compared with 1.0's in the run record (open until 1.1 is
       routed)
   * - DR-16
     - A register on an SRAM input adds a cycle to the update loop, and the
       forwarding sized for 1.0 misses a write.
     - high
     - No cycle of the design changes. The only RTL change admitted is a
       copy of a register whose fanout a path report names.
     - the locked testbench, and sign-off's equiv and rtl checks on 1.1
       (open until 1.1 is routed)
   * - DR-17
     - The cell target does not follow from the delay cell target.
     - low
     - The target is 94,500 cells with no more clock buffers than 1.0, and
       cells are counted by class on 1.0 and on 1.1.
     - ``scripts/clock_power.tcl`` counts cells by class (run 11 gives the
       counts of 1.0)
   * - DR-18
     - An SRAM clock set ahead by the setup slack of its worst input leaves
       no setup margin, and buys less hold at FF than it costs at SS.
     - low
     - Each SRAM's interval is its worst input's SS setup slack less the
       release's margin and the step from global-route estimates to
       extraction. The hold it buys is read at FF, and delay cells make up
       the rest.
     - ``make clock_tree_report``: setup and hold at every SRAM input, at SS
       and FF
   * - DR-19
     - Gate copies made after the chains are ordered leave scan links
       between copies across the H-tree's centre.
     - low
     - Copies are made after global placement and before the chains are
       stitched. A chain runs through one copy's flops at a time and visits
       the copies of a region together.
     - ``make clock_tree_report``: scan links by the level of the last
       clock cell that both flops share, and the count above a region tap
   * - DR-20
     - Ungated port registers arrive one gate stage early, below the 10th
       percentile where the spread figure cannot see them.
     - low
     - The ungated flops of each region hang on a stand-in buffer at the
       gate stage, and port skew is met as the tree is built.
     - ``make clock_tree_report``: every port register against the mean, by
       edge, at SS and FF
   * - DR-21
     - The enable budget left out the gate: a flop that launches an enable
       is one gate and one leaf below the gate's clock.
     - low
     - Enable paths are budgeted with both stages and their derate.
     - ``make clock_tree_report``: every clock gate enable check at SS,
       sorted by slack
