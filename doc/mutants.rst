Surviving mutants
=================

The sign-off command's mutant check draws single changes of the RTL at each
level, 30 from all logic and 20 from control, and runs the design's bench
on each. On the RTL of release 1.7, 9 mutants of the partition's draw and 9 of
the top's pass every run (release-17 in ``runs/runs.rst``). The draw follows
the RTL, so the partition's numbers differ from release 1.6's, whose patches
keep their numbers in their names. We compared each with
the rows of ``tb/README.rst`` (Known survivors). Where no row explains it, we
either wrote a test that tells it apart at the ports or worked out from the
RTL and the specification why no test within the interface can.

Reset and clocks
----------------

Most of the new survivors are registers that lose their asynchronous reset
behind a gate that also opens while ``rst_n`` is low (specification,
Clocking). Such a register loads its input on every ``clk`` edge of the
partition's reset. The specification does not ask for ``clk`` while ``rst_n``
is low, but ``irc_reset_sync`` releases the core only on ``R2``, so every
partition sees ``R1`` and ``R2`` with its reset low and these gates open. A
mutant differs from the design only where its input in reset is not its
reset value, or between the assertion and ``R1``. In the second case no
partition output shows it, because the output registers keep their own
reset. With ``test_mode`` high the raw ``rst_n`` reaches the partitions and a
pulse with ``clk`` stopped gives no edge at all in reset. The reasons below
hold in that case too.

New test
--------

``tb/irc_survivor_tb.sv`` (file list ``tb/irc_survivor_tb.f``) drives
``irc_top`` through its ports, with the AHB-Lite master of the locked bench.
Its run ``lines`` commits a 256 x 96 frame, so that the last block row has 32
lines, and sets ``rscale`` to 30000 and the pass limit to 4. It streams five
frames of the same picture on all four stripes. The second frame carries 32
full-white lines beyond ``H``, which the accumulator must drop
(specification, Moment accumulator). Frames 2, 3 and 4 show the gains of
frames 0, 1 and 2, so their output signatures must be equal on every stripe,
and frame 2 must differ from unity gain. The run takes about 21,000 ``clk``
cycles.

``make survivors`` runs the bench on the RTL, which must pass, and on a copy
of the RTL with each patch ``tests/cases/mutant_*.patch`` applied, which must
fail. ``make survivors-bad`` runs the same check with ``+no_compare``, which
leaves out the comparison, and passes only when the check then fails on the
surviving mutant. The
patch ``mutant_top102_moment_active.patch`` sets ``active`` to 1 in ``u_part2``
alone, as the top's draw does, by the instance path.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 44

   * - Mutant
     - Change
     - ``tb/README.rst``
     - Outcome
   * - partition 1
     - ``thresh`` never reset (``irc_part.sv:237``)
     - new since the clock gates
     - No test can tell it apart. ``thresh`` is read only by the solver's
       threshold compare in a sweep, and every solve loads it from the
       configuration word on ``CMD_START``, which the sequencer issues before
       the first sweep of every solve. The reset value is never used, in the
       design or in the mutant.
   * - partition 92
     - ``u_gain_upd.black_b_req`` never reset
     - new since the clock gates
     - No test can tell it apart. It loads 0 on ``R1``. Before that, a request
       kept from a walk meets the write enable and address that the reset
       cleared, so ``u_black`` reads word 0 through port B on ``R1``. The
       read changes no word, and the captured word is replaced by the next
       read of that port before the solver or the collar compare uses it.
   * - partition 93
     - ``u_solver.tx_e_valid`` never reset
     - "A lost reset on ... the solver's east send valid"
     - The row still holds. The register is on the ungated ``clk``, and its
       input comes from ``step_valid``, which the reset clears at the
       assertion, so it loads 0 on ``R1`` while ``xe_tx_valid`` is held in
       reset through ``R2``. Without an edge in reset it would send row 0
       with data 0, which writes the neighbour's ghost row 0 with its reset
       value.
   * - partition 94
     - BIST read decode of ``u_blk0`` inverted
     - "The BIST read decode of a single-port SRAM's collar inverted"
     - explained there
   * - partition 101
     - ``free_buffers != 2'd2`` stuck at 1 in ``u_gain_apply``
     - "The upper limit of the applier's count of free column buffers
       removed"
     - explained there
   * - top 4
     - ``u_part3.u_solver.ghost_west`` never reset
     - new since the clock gates
     - No test can tell it apart. In reset the ghost gate is open, but the
       row decode selects row 0 alone, so rows 1 to 33 keep their values,
       unknown after power-up. Every ghost row that a solve reads is written
       earlier in the same solve: the current walk sends the edge drop of
       every row before the first half sweep, and the gain walk of the last
       pass sends the edge gain of every row before the apply walk.
   * - top 13
     - ``u_ahb_regs.u_req_sync.stage1`` never reset
     - "The first stage of the request synchronizer of the AHB half without
       its reset"
     - explained there
   * - top 30
     - ``u_part1.ncols`` never reset
     - "A lost reset on a partition's registered column count ..."
     - explained there. The register is ungated and loads the sequencer's
       column count, which the reset clears.
   * - top 90
     - ``tx_e_valid`` of ``u_part2.u_solver`` set by an abort
     - "The solver's east send valid set instead of cleared by an abort"
     - explained there
   * - top 92
     - ``u_part3.xw_tx_valid`` never reset
     - "A lost reset on a partition's ... west send valid ..."
     - explained there. The register is ungated and loads the OR of two send
       valids that the reset clears.
   * - top 94
     - ``bist_part == part_id_q`` stuck at 1 in ``u_part1.bist_en``
     - "A partition that takes part in the memory test of every partition"
     - explained there
   * - top 102
     - ``a_bist_read`` stuck at 1 in the port A read of ``u_part2.u_black``
     - "The read enable of a two-port SRAM's port A held high during its
       memory test"
     - explained there
   * - top 104
     - ``u_part2.u_moment_acc.active`` stuck at 1
     - no row
     - Caught by run ``lines`` of ``irc_survivor_tb`` (``make survivors``).
       The mutant adds the lines beyond ``H`` to the records of the last
       block row, and frame 3 differs from frame 2 on all four stripes.

   * - partition 10
     - the line count's stop in ``u_gain_apply`` stuck at 1
     - no row
     - Caught by run ``tall_frame`` of ``irc_defects_tb`` (``make
       defects-bad``, ``defect_tall_frame_m10.patch``): lines 4,096 on take
       rows 0 and 1 again.
   * - partition 19
     - ``fill_go`` stuck at 0 where it sets the port's write data in
       ``u_moment_acc``
     - no row
     - Caught by the record check of run ``unreached_blocks``
       (``defect_unreached_blocks_m19.patch``): a fill writes the gain field
       0, which block ``(1, 1)`` of frame 3 keeps, where the specification
       gives 2048. The ports cannot show it, as a record with zero sums gives
       the same current whatever its gain, and the gain walk rewrites the
       field.
   * - partition 22
     - the update slots' address compare stuck at 0 in ``u_moment_acc``
     - no row
     - Caught by run ``short_lines`` (``defect_short_lines_m21.patch``, the
       same change as number 21 of release 1.6's draw): no segment merges,
       so short lines overrun the four slots.
   * - partition 111
     - slot 3's match ignored where it loads
     - no row
     - Caught by run ``short_lines`` (``defect_short_lines_m109.patch``,
       number 109 of release 1.6's draw).
   * - top 109
     - slot 3's S1 loaded whenever another slot loads, in
       ``u_part2.u_moment_acc``
     - no row
     - Caught by the record check of run ``short_lines``
       (``defect_short_lines_mtop109.patch``) in its frame of mixed lines,
       where slot 3 holds a first-column record. The locked bench streams
       lines of ``W / 8`` beats, whose segments never share the slots.

The four reset mutants without a test stay in the draw as survivors.
