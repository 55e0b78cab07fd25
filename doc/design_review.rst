Design review
=============

The plan was reviewed against the requirements before design work, by readers
who had no part in it and worked concrete cases through it. A second reading
of the plan and the requirements added cases S1 to S5, the first top
placement added R12, and the top's mutants after release 1.0 added S6. Each row gives the failing case, its severity, the fix
now in the specification and the bench run (``+test=NAME``) or layout run that
covers it. A run named in ``runs/`` that has not been made yet is marked open.

The covering results are those of closing-1,
``make signoff SIGNOFF_ARGS=--record`` and ``make views`` on a clean checkout
of commit 57bf02d, unless another run is named. Its whole sign-off of the top
runs every bench run on the RTL and on the synthesized and final netlists. No
result is taken from make-signoff-trial, the earlier trial of the same flow on
commit bee80a5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``u_part3`` under ``u_part2`` in R0 had its west pins on the die
       boundary, ``sin3_`` could not turn into the ``u_part2``/``u_part3``
       channel, and ``sout3_`` left on the outer south edge.
     - high
     - 40 um strips along both notch edges and east of ``u_part2``; exchange
       pins at the south ends of the west and east edges; ``sin3_`` down the
       east strip.
     - The floorplan stage of closing-1, which checks the edge of every port
       and each of ``sin0_`` to ``sin2_`` over its partition. The top mode of
       ``checks/floorplan.py`` holds the routed top to the L outline, the four
       partitions R0 with ``u_part3`` under ``u_part2`` and equal channels, the
       strip west of ``u_part3`` and each port's edge and layer, and passes
       with no fault in closing-1. The route of closing-1 closed with no
       marker, and sign-off's routing check passes in closing-1. CI holds only
       the partition to ``checks/floorplan.py``.
   * - R2
     - ``rst_n`` low with ``hresetn`` high: a core-register read raised a
       request that was never acknowledged, and HREADYOUT stayed low for the
       whole reset.
     - high
     - Synchronized core-in-reset flag in ``hclk``; ERROR while it is set; a
       pending request ends with ERROR when the core reset arrives.
     - ``rst_core``, passes in closing-1 on the RTL and on the synthesized and
       final netlists, with four ``rst_n`` pulses of 30 ns while a write waits.
   * - R3
     - A two-stage synchronizer on ``hresetn`` acknowledged and lost a write
       sampled on the first edge after release; ``trst_n`` through a
       synchronizer put the TAP out of step with TMS.
     - high
     - ``hresetn`` used directly and timed as recovery and removal; ``trst_n``
       asynchronous.
     - ``rst_ahb``, ``bist`` (``trst_n`` alone), both pass in closing-1 on the
       RTL and on the synthesized and final netlists.
   * - R4
     - Drop judged at the workload's power: a layout passing at 70% of peak
       drops 2.86% at 1.25 times peak.
     - high
     - The workload is the functional peak (full white, solver sweeping,
       power window over the sweeps); an own script computes the scan-shift
       and BIST cases and judges drop at 1.25 times the peak.
     - ``workload``, passes in closing-1. Power and IR by ``make ir-check``,
       each share judged once at 1.25 times its peak. In closing-1 the top
       reads 1.167% (VDD) and 1.092% (VSS) at 1.25 times the 181.0 mW peak
       against 1.25%, the partition 0.059% against 0.75%, both added 1.226%
       against 2.0%, and the flat die 1.175% at worst, in the functional
       workload, against 2.0%. Current density reaches 0.765 of its limit.
       Sign-off's IR check passes in closing-1 at 0.78% (VDD) and 0.73% (VSS)
       against 1.0%, at its own power of 144.74 mW. On the first top grid the
       check read 4.32% (VDD) and 3.88% (VSS), and sign-off's IR check failed
       at 2.82% in top-signoff-3.
   * - R5
     - The rotated block SRAM's Metal4 supply stripes run parallel to Metal5,
       so Metal5 straps never reach them.
     - high
     - Its macro grid drops from TopMetal1 through stacked vias onto the
       Metal4 stripes.
     - partition grid stage of closing-1, which stops unless
       ``check_power_grid`` passes on both nets. Sign-off ``macros``, whose
       supply check finds no fault at either SRAM master, and ``grid`` pass for
       the partition in closing-1.
   * - R6
     - A ``tuser`` one cycle after the last beat rotated the roles before the
       accumulator's last write and before the applier had its line-0 gains.
     - medium
     - Rotation on the synchronized ``frame_sync``, with at least 16 idle
       cycles before it and 64 after it.
     - ``gaps`` (minimum gaps against the model, and a bench assertion on
       shorter gaps), passes in closing-1 on the RTL and on both netlists.
   * - R7
     - A 64-line frame overran the solve and half-solved records were shown;
       2,177 to 2,240 lines wrapped onto row 0; a width of 3,072 gave the wrong
       first color.
     - medium
     - Overrun swaps only accumulate and solve and sets a sticky flag; width a
       multiple of 256 up to 3,840 and height 64 to 2,176, ERROR outside;
       color from ``part_id`` and the block columns.
     - ``overrun``, ``partial``, ``sizes``, all pass in closing-1.
   * - R8
     - After a memory test the records read as gain 0 and blanked the panel;
       after ``rst_n`` stale records were used and the output was X.
     - medium
     - Valid flag per block SRAM, cleared by reset and memory test, set by a
       completed solve; unity gain while clear; drops cleared before the
       first solve.
     - ``bist``, ``rst_core``, both pass in closing-1. The four-state reset
       simulation (``make reset-check``) failed first on an earlier routed top,
       ``scan_out[66]`` unknown behind an exchange register without a reset,
       mended in commit e08034d. It passes on the RTL and on the routed netlist
       of the top in closing-1.
   * - R9
     - March C- on both ports of a 2P macro at once wrote one word from two
       ports, and all 20 macros together drew 175 mW.
     - medium
     - One partition at a time, port A then port B.
     - ``bist``, passes in closing-1. Sign-off's ``faults`` check of closing-1
       plants the fault that never writes port B, and ``bist`` fails on it. The
       netlist March test (``make march-check``) passes on the routed netlist
       of the top in closing-1. Fault-free it reads BIST_STATUS 0x000002. With
       a stuck cell in a single-port SRAM on port A, in a two-port SRAM on port
       A and in one on port B it reads 0x000026, 0x010006 and 0x400006, each
       run flagging its own SRAM alone. The memory test draws 157.44 mW for the
       die (closing-1).
   * - R10
     - A 40 um channel gave 178 tracks against 171 needed between
       ``u_part1`` and ``u_part2``.
     - medium
     - ``sin3_`` moved to the strip east of ``u_part2``; control buses along
       the notch strip.
     - top global route with its congestion map. In place-top-1 the channels
       fit, 177 nets on 178 tracks, 168 on 177 and 162 on 176, and the notch
       strips did not (R12). In the placement stage of closing-1 the channels
       read 174 nets on 176 tracks (``u_part0``, ``u_part1``), 169 on 176
       (``u_part1``, ``u_part2``) and 79 on 178 (``u_part2``, ``u_part3``), and
       the route closed with no marker.
   * - R11
     - The cell ceilings are twice the estimates.
     - medium, not adopted
     - The ceiling stays; the estimates are the targets, ``LANES`` is set from
       the first synthesis, and the outline bounds the area.
     - cell counts of synth-1, 35,551 a partition and 2,838 in the top against
       ceilings of 40,000 and 24,000 (``runs/synthesis.rst``). The synthesis of
       closing-1 gives 35,551 and 2,812, and sign-off ``size`` passes at both
       levels in closing-1.
   * - R12
     - At the first top placement the global route put 218 nets across the
       southern notch strip (196 tracks at 40 um) and 219 along the western
       one (177 tracks): the broadcast buses, per-partition returns and 32 scan
       wires a partition.
     - medium
     - Both notch strips widened to 60 um; they are not channels between
       partitions, whose 40 um limit stands.
     - top global route after the change. In the placement stage of closing-1
       the southern notch strip carries 195 nets on 286 tracks and the western
       138 on 266, with one gcell edge over capacity, over a partition, and one
       wire over its tracks, which the detailed route closed with no marker.
       The first figures and the change are in ``runs/irc_top_strips.rst``.
   * - S1
     - A valid flag said a solve had finished, not that its SRAM held a real
       frame: a solve over March leftovers, power-up data or apply-format
       words was shown.
     - high
     - Accumulated flag per SRAM, set only by a complete frame of the
       committed size in the accumulate role with no memory test during it;
       a solve starts only on an accumulated SRAM; a memory test aborts the
       solve.
     - ``bist`` (test during traffic), ``sizes`` (``frame_sync`` with no
       pixels), ``rst_core``, all pass in closing-1.
   * - S2
     - A clamp that keeps a full-code subpixel at full code limits every gain
       to 1.0.
     - high
     - Gain ``1 + d / mean(x)`` in Q1.11 up to 4095, limited per block so
       that ``mean(x) * g`` stays at full code; the subpixel clamp stays in
       the applier.
     - ``image`` (gains above and below 1 against the model), passes in
       closing-1.
   * - S3
     - After ``hresetn`` alone, an old core acknowledge completed a new
       transfer.
     - high
     - Four-phase handshake: a new request waits until the old acknowledge
       has fallen.
     - ``rst_ahb``, passes in closing-1.
   * - S4
     - A frame-size change left gains of the old geometry marked valid, and
       separate width and height writes gave a mixed size.
     - medium
     - Width and height in one register, committed together at
       ``frame_sync``; a change clears every valid and accumulated flag.
     - ``sizes``, passes in closing-1.
   * - S5
     - The solver's boundary at the panel edges was undefined, and the two
       readings differ twelvefold.
     - medium
     - Supply nodes at zero drop above the top row and below the bottom row;
       open left and right panel edges; real neighbours between stripes.
     - ``edges`` against the model, passes in closing-1. Model self-test of the
       boundary in ``make ci``.
   * - S6
     - No bench run saw a failing memory cell. BIST_STATUS bits 2 to 22 and
       ``STATUS[16]`` were checked only through planted design faults and the
       netlist March test, and a change that drops one SRAM's fail flag from
       ``STATUS[16]`` passed every run.
     - medium
     - The bench's SRAM models take one stuck cell, planted by instance path,
       port, word and bit. The specification gives what a failing test shows
       (Memory test, Failing cells).
     - ``bist_fail``, stuck cells in ``u_part1.u_blk1``, port A of
       ``u_part3.u_black``, port B of ``u_part0.u_red`` and
       ``u_part2.u_blk0``, then a fault-free test, with the frames around each
       against the model, on the RTL and on the synthesized and final
       netlists (sign-off gatesim). ``make sram-model-check`` holds the SRAM
       models of ``tb/sram`` equal to the kit's. Not in closing-1: covered
       from closing-2.

ECO 1
-----

The change of release 1.2 (``eco/change.rst``: the memory test started and
read over AHB-Lite) was reviewed before its RTL patch by a reader who had only
the requirements, the specification and the change. The change text was
amended for each finding. Each is covered by the bench run ``bist_ahb`` of the
patched bench, by the changed ``sizes`` run, or by a check of the patched
layout, as the last column says (runs closing-3 and release-eco-1 in
``runs/runs.rst``, where every one passed).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``C1`` of an AHB-Lite start was the edge on which the core takes the
       write, which no port shows, so none of the exact edges could be
       checked.
     - high
     - ``C1 = E1 + 2``, ``E1`` the first ``clk`` edge after the write's
       ``H1``, exact when ``H1`` lies 1 ns from the ``clk`` edges;
       ``E1 + 3`` possible in the netlist.
     - ``bist_ahb``: placed writes, captures 2 ns either side of
       ``C1 + 2``, the beat of ``C1 + 4`` at unity, BIST_RESULT on ``D - 1``
       and ``D``.
   * - E2
     - TAP and AHB-Lite starts one or two edges apart had no defined
       outcome.
     - high
     - A test runs from its own ``C1``. Any start from ``C1 + 1`` to
       ``D - 2`` is acknowledged and ignored, and ``D`` counts from the
       first.
     - ``bist_ahb``: both orders at one and two edges, a start on one edge
       over both ports, and starts on ``D - 2`` and ``D - 1`` over each port.
   * - E3
     - ``rst_n`` during a test, or a start while the core leaves reset, lost
       the test, and polling firmware could wait for ever.
     - high
     - ERROR on a write always means no test. Busy and done both 0 after an
       OKAY start mean the test was lost. The polling limit and the window
       (``H1`` no later than ``Q2``) are stated.
     - ``bist_ahb``: writes and reads during ``rst_n`` and with ``H1`` on
       ``Q2`` and ``Q2 + 1``, ``rst_n`` pulses 1 ns after ``H1`` and 2 ns
       after ``C1`` of a waiting write, ``rst_n`` during a test.
   * - E4
     - ``hresetn`` while a ``BIST_START`` write waits had no edge between
       taken and forgotten.
     - medium
     - The core half may have taken it, and ``BIST_RESULT`` after the
       release shows whether a test runs or ran.
     - ``bist_ahb``: ``hresetn`` 2 ns before and after ``H1``, 2 ns after
       ``E1`` and 2 ns before and after ``C1`` of a waiting write. The read
       after the release, a capture 2 ns after ``C1 + 2``, BIST_RESULT on
       ``D - 1`` and a capture 2 ns after ``D`` show one test from ``C1`` or
       none, and one after ``C1``. The RTL takes none of the writes met
       before ``C1``. Added after release-eco-1.
   * - E5
     - A read could not tell an old result from a new one, and
       ``BIST_RESULT[2]`` and ``STATUS[16]`` differ during a run.
     - medium
     - One read gives busy, done and the fail bits of one edge, and the fail
       bits count only with done. The difference from ``STATUS[16]`` is
       stated.
     - ``bist_ahb``: the failing test with STATUS and BIST_RESULT read while
       it runs, on ``D`` and after the next start.
   * - E6
     - With no probe, the TAP's start request could come up set and start a
       test after every ``rst_n``.
     - medium
     - A board with no probe holds ``trst_n`` low (integration notes,
       Resets).
     - ``make reset-check`` (four-state, every output known after the
       resets) on the patched layout. ``bist_ahb``: ``trst_n`` low and
       ``tck`` stopped through two ``rst_n`` and two ``hresetn`` pulses and
       six frames against the model, BIST_RESULT and STATUS read every
       2,000 cycles with no test, then a BIST_START write that starts one.
       Added after release-eco-1.
   * - E7
     - The ``frame_sync`` window was claimed for the AHB-Lite start but not
       shown.
     - medium
     - The start pulse reaches the sequencer on the same edge relative to
       ``C1`` as a TAP start.
     - ``bist_ahb``: the first test starts over AHB-Lite in a frame and a
       solve, checked against the model line by line. The ``S`` cases of
       ``bist`` are run for the TAP start only.
   * - E8
     - The top's RTL and netlist change, and requirement 11 needs the test on
       the final netlist.
     - medium
     - The change is an ECO with its own sign-off configuration and a
       ``[frozen]`` table.
     - ``signoff/irc_top_eco.toml``; ``make march-check`` on the patched
       netlist through the TAP and over AHB-Lite, with the stuck-cell runs.
   * - E9
     - The test now runs in functional operation: timing mode, load case and
       visible gains were not stated.
     - low
     - The change states that the test's paths are ``clk`` paths of ``func``,
       that the memory-test load case covers it, and that the stripes show
       unity gain.
     - The ECO's sign-off slack in ``func`` at every corner and
       ``make ir-check`` on the patched top.
   * - E10
     - Register wording: access type, reset of a write-only register, ERROR
       cases.
     - low
     - WO, reads 0; ERROR on a write with bits 31 to 1, a write to
       ``BIST_RESULT`` and any byte access.
     - ``sizes``: both registers' reads, writes of 0, bad values, byte
       writes, and 0x028 unlisted.

ECO 2
-----

The change of ECO 2 (``eco/change2.rst``: the register-map revision in
``ID`` and the sticky memory-test failure in ``FLAGS[1]``) was reviewed
before its RTL patch by a reader who had only the requirements, the
specification with the interface, and the change. The change, the interface
and the specification were amended for each finding, and the rules now
stand once, in the interface (Memory-test failure flag and ID, ECO 2).
The last column names the bench runs and their cases (ids C1 to C20 of the
interface's case table, each printed by the run that checks it), the ECO's
flow (``make eco2``), its sign-off configuration or its own checks. The
bench runs pass on the patched RTL (eco2-bench-1, and sign-off's function
checks in eco2-function-1). The layout did not close in release 1.3
(eco2-1, ``runs/irc_top_eco2.rst``), so for release 1.3 every row whose last
column names ``make eco2``, ``signoff/irc_top_eco2.toml`` or
``make eco2-checks`` is open for that part.

A second reading, by a reader who had the requirements, the specification,
the interface and both change notes, took the third edit (``core_rdata``
without its reset) and the phases of ``rst_n`` against a waiting
core-domain access, and gave F18 to F35. Where a document was wrong or
vague it was amended. F23, F26 and F27 needed bench cases that ECO 2's
bench gained in release 1.5, which run on its RTL and its routed netlist
(handshake-15). The layout closes in metal in eco2-2, ``make eco2`` on
the release build release-14. Where a row names sign-off or
``make eco2-checks`` on that layout, it names the check, and this review
gives no result of it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The set was tied to the fail-flag registers loading a nonzero value.
       Read as the collar's flags, it set the bit before ``D``. Read as a
       recirculating latch, it set the bit again after every clear.
     - high
     - Set only on ``D``, by the strobe that latches the fail flags as done
       rises, when the OR of the flags being latched is 1. The collar's
       flags and the held value never set it, and an all-zero test leaves
       it.
     - ``bist_fail``, cases C2 to C5, ``rst_core`` and ``rst_ahb``, cases C2
       and C3, ``bist_ahb``, cases C3 and C4, and ``overrun``, case C3. No
       run asserts the flop's own edges.
   * - F2
     - Firmware was told to write back the value it read, which clears a
       memory failure along with an overrun.
     - high
     - Firmware writes exactly the bits it has handled, 0x1 after an
       overrun and 0x2 after recording a memory failure, never the value
       read or all ones, also in the ``FLAGS`` row. Release 1.2 firmware
       that writes all ones is a listed hazard.
     - ``overrun``, cases C11 and C12, for what each mask clears. The
       firmware rule itself is not tested.
   * - F3
     - "Every read after the OKAY of a clear shows 0" was false for a clear
       on a failing ``D`` and for the netlist.
     - high
     - A read whose ``E2`` is ``W`` or later shows 0 unless a failing ``D``
       lies from ``W`` to ``E2``.
     - ``bist_fail``, cases C5 and C8 to C10
   * - F4
     - The interface had a start during traffic clear every flag, the change
       none of ``FLAGS``.
     - medium
     - The row reads every valid and accumulated flag, and states that a
       start changes neither ``FLAGS[0]`` nor ``FLAGS[1]``.
     - ``overrun``, ``bist_fail`` and ``bist_ahb``, case C6
   * - F5
     - The reason given for a set winning over a clear on one edge also
       covered a failure between the firmware's read and ``W``, which the
       clear erases. No firmware sequence was given.
     - medium
     - The rule stands with its reason corrected. Firmware reads ``FLAGS``,
       writes 0x2, then reads ``BIST_RESULT`` for a failure that completed
       in between.
     - ``bist_fail``, cases C9 and C10 (``BIST_RESULT`` after a clear
       that followed a failing ``D``). The sequence as firmware is not
       tested.
   * - F6
     - ``W`` had no figure for a write that directly follows another
       core-domain access, and in the netlist ``W`` moves by one edge.
     - medium
     - ``W = E1 + 2`` for an access three or more idle ``hclk`` cycles after
       the previous core-domain access. A closer access raises its request
       up to three ``hclk`` edges later, as the interface gives. The
       gate-level runs accept either outcome for a ``W`` within one edge of
       a failing ``D``.
     - ``bist_fail``, cases C8 to C10, where each placed ``FLAGS`` access
       checks that three idle cycles or more lie before it. Of the edges
       within one of ``D`` only ``W = D`` is placed (C9), and either outcome
       passes there. The figures for closer accesses are not tested.
   * - F7
     - Some outcomes named internal edges that no read at the ports can
       see.
     - medium
     - Each case gives the reads by their ``E2`` window. The flop's edges
       are assertions of the RTL bench.
     - ``bist_fail``, ``bist_ahb``, ``rst_core``, ``rst_ahb`` and
       ``overrun``, cases C2 to C15, with accesses placed on the
       ``C1 + 3``, ``D - 1``, ``D`` and ``W`` that the rows name. No run
       asserts the flop's own edges.
   * - F8
     - The outcome of ``hresetn`` while a ``FLAGS`` write waits was not
       tied to an edge.
     - medium
     - Both outcomes are allowed. The bench records which one a later read
       shows and checks that ``FLAGS``, ``STATUS`` and ``BIST_RESULT``
       agree with it.
     - ``rst_ahb``, case C18, with ``hresetn`` 2 ns after ``H1``, after
       ``E1``, before ``W`` and after ``W``
   * - F9
     - The change in metal alone was not shown to be possible: nets to tap,
       spare cells left after ECO 1, a spare flop with an asynchronous
       reset.
     - medium
     - The plan lists the nets tapped, the spare cells used and their
       places. Without a net for the OR before the latch, the set is built
       from the latched flags' D inputs. The flop is a spare
       ``sg13g2_sdfrbp_1`` on the core reset.
     - ``make eco2``, its plan (``build/eco2/plan.txt``, recorded in
       ``runs/irc_top_eco2.rst``) and its equivalence check against the
       patched RTL
   * - F10
     - The clock of the new flop and the timing of the changed top were not
       stated.
     - medium
     - The flop has hung on an ungated ``clk`` leaf since the base layout,
       so no clock net changes. Every mode is timed at both corners with
       the same limits.
     - ``signoff/irc_top_eco2.toml``, and the list of nets that
       ``make eco2`` routes again, which should hold no clock net
   * - F11
     - ``FLAGS[1]``'s flop is on no scan chain, and no failing test can be
       forced on silicon.
     - medium
     - The untested flop is stated, with what a stuck-at-0 there hides and
       what it does not, and its output is an X source for pattern
       generation, held by its reset. It is a listed weakness of release
       1.3.
     - ``make eco2-checks`` for the chains' unchanged lengths. A fault on
       the flop is not tested.
   * - F12
     - The ``BIST_RESULT`` probe that tells release 1.2 from 1.1 also ends
       with ERROR during and just after ``rst_n``, and may raise a bus
       fault.
     - medium
     - ``ID`` of 0x49524302 or above means ECO 2 or later. The probe
       is valid only after an OKAY read of ``STATUS``, with a bus-fault
       handler.
     - ``sizes``, ``rst_core`` and ``rst_ahb``, case C1, for ``ID``. The
       probe is not tested.
   * - F13
     - No rule for the ``ID`` of later releases, and ``IDCODE`` does not
       tell the release.
     - low
     - ``ID[7:0]`` is a register-map revision that only increases.
       Firmware checks ``ID[31:8] = 0x495243`` and ``ID[7:0] >= 2``.
       ``IDCODE`` is unchanged, since it names the part to the tester and
       not the register map.
     - ``sizes``, ``rst_core`` and ``rst_ahb``, case C1. ``bist``,
       ``rst_core`` and ``rst_ahb`` check that ``IDCODE`` still captures
       0x1001C001.
   * - F14
     - The rules stood in the change, the interface and the specification,
       with small differences.
     - low
     - The rules stand once, in the interface. The specification points to
       it, and the change keeps the need, the register table and the logic.
     - no run, since only the documents change
   * - F15
     - No case for a ``FLAGS`` access in the first cycle after a reset.
     - low
     - Rows for a ``FLAGS`` write that ends with ERROR before ``Q2``, which
       clears nothing, and for a ``FLAGS`` read in the first cycle after
       ``hresetn``, which takes one wait state more and shows 1.
     - ``rst_core``, case C17, and ``rst_ahb``, case C20
   * - F16
     - The loss of the SRAM identity was not stated.
     - low
     - Stated in the change and the interface. ``BIST_RESULT`` keeps the
       fail flags until the next test completes.
     - ``bist_fail`` and ``bist_ahb``, case C4
   * - F17
     - The change named one RTL edit, no patch, no sign-off configuration
       and no test per case.
     - low
     - Both RTL edits are listed, with ``eco/irc_top_eco2.patch`` after
       ``eco/irc_top.patch``, ``signoff/irc_top_eco2.toml`` and
       ``make eco2``. Each case row carries the id of its bench case.
     - ``make eco2``, and ``sizes``, ``overrun``, ``rst_core``, ``rst_ahb``,
       ``bist_fail`` and ``bist_ahb``, cases C1 to C20
   * - F18
     - The ``BIST_RESULT`` probe took an OKAY read of ``STATUS`` as proof that
       the core was out of reset. A ``STATUS`` read met in P4 or P5 ends with
       OKAY while ``rst_n`` is low, the probe then ends with ERROR, and
       firmware takes a part of release 1.2 or 1.3 for 1.0 or 1.1.
     - high
     - An OKAY read shows only that the core was out of reset on that read's
       ``V``. Firmware that reads ``ID[7:0]`` of 2 or more skips the probe.
       Otherwise it concludes "before 1.2" only when two probes end with
       ERROR, each after an OKAY ``STATUS`` read other than 0. On releases
       1.1 to 1.3 a read met in P4 or P5 returns 0, and ``STATUS`` never
       reads 0 otherwise.
     - no run, since only the interface changes. The probe is not tested.
   * - F19
     - The phase table stopped at ``A1 + 2``, though the access waits until
       ``A1 + 3``.
     - medium
     - Row P6, from ``A1 + 2`` to ``A1 + 3``: OKAY on ``A1 + 3``, a read
       with its word, which ``ahb_hrdata`` already holds. With ECO 2 an
       assertion within 1 ns of ``A1 + 2`` gives that outcome either way.
       On releases 1.1 to 1.3 it may return 0 or the word.
     - ``reset_handshake`` of ECO 2's bench places P6 since release 1.5
       (handshake-15), OKAY with the word of ``V``.
   * - F20
     - With exact edges, five wait states came only at leads of ``E1`` over
       ``H1`` from 1.0 to 1.61 ns, where P1 and P3 are under 2 ns and no
       assertion lies 1 ns clear of both edges. The bench's five phases were
       not given.
     - medium
     - The interface gives the phases as leads, with the wait states of
       each range, the lengths of P1 and P3, and which phases the bench
       places at its leads of 1.3, 4.0, 5.3, 6.6 and 7.5 ns. P1 and P3 at
       five wait states are listed as not checked.
     - ``make reset-handshake`` in release-14, 92 of 100 cases placed, the
       lead of 1.3 ns at five wait states. P1 and P3 at five wait states are
       not checked.
   * - F21
     - The change's result named no run, passed 92 placed cases of 100
       without naming the other eight, and left a netlist run of the
       placements implied, which does not exist.
     - medium
     - The change names release-14 and lists the eight cases not placed, P1
       of all four accesses and P3 of the LIMITS write, the LIMITS read and
       the CFG write at 1.3 ns, and P3 of the CFG read at 7.5 ns. It states
       that no gate-level run of ``reset_handshake`` exists.
     - ``make reset-handshake`` in release-14: MISS, MISS, PASS. No
       gate-level run.
   * - F22
     - The gate-level outcome of a placement was not given. ``V`` may come
       one ``clk`` edge late and ``A1`` one ``hclk`` edge late, so a P4
       placement may end with ERROR. An assertion in the hold window after
       ``V`` may leave a mixed word.
     - medium
     - The interface lists the netlist's outcomes by the phase of the RTL
       rule: ERROR in P1 to P3, ERROR or OKAY on ``A1 + 3`` in P4, OKAY on
       ``A1 + 3`` or ``A1 + 4`` in P5 and P6. The word of ``V`` is given for
       assertions 1 ns or more after ``V``.
     - no run. No gate-level run of the placements exists, and the bench
       takes the RTL outcome alone, a listed weakness of ECO 2.
   * - F23
     - Most of the edit was not checked. No met read covers
       ``core_rdata[27:16]`` or reads ``FLAGS``, ``STATUS`` or
       ``BIST_RESULT``, and C16's OKAY branch and the OKAY row of
       ``BIST_START`` are never run, while the interface said that the
       bench checks every row.
     - medium
     - Closed in ECO 2's bench. The interface gives the word of ``V`` and the
       value after the reset for ``FRAME_SIZE``, ``FLAGS``, ``STATUS`` and
       ``BIST_RESULT``, and ERROR in P1 to P3 and OKAY in P4 to P6 for
       ``FLAGS`` and ``BIST_START`` writes. ECO 2's ``reset_handshake`` meets
       ``FRAME_SIZE`` reads at five leads, with sizes that set and clear every
       bit of 27:16, and the other accesses at two leads or one, each access
       of ``FLAGS``, ``STATUS`` and ``BIST_RESULT`` after a failing memory
       test, in P1 to P6: 84 cases, 74 placed.
     - ``make reset-handshake``, where ECO 2's run has to pass 166 placed
       cases, ``make reset-handshake-bad``, which has to fail 42 reads with
       the reset back on ``core_rdata`` and 18 with it on bits 27:16 alone,
       and ``make reset-handshake-gates`` on ECO 2's routed netlist with its
       bad input, ``make reset-handshake-gates-bad``. No run of them is
       recorded here.
   * - F24
     - C14 said that every access during the reset ends with ERROR, and C15
       left out the reads with ``E2 >= D`` that the assertion meets from
       their ``A1`` on, which end with OKAY and show 1.
     - medium
     - C14: an access met before its ``A1`` ends with ERROR, and a read met
       from ``A1`` on shows ``FLAGS`` as it stood after its ``E2``, which
       comes before ``D``. C15: reads with ``E2 >= D`` whose ``A1`` comes
       before the assertion show 1, reads whose ``H1`` comes after ``Q2``
       show 0.
     - ``rst_core``, cases C14 and C15, for the parts that end with ERROR or
       before the assertion. No read met from its ``A1`` on is placed there.
   * - F25
     - ECO 1's change note said that ERROR on a ``BIST_START`` write always
       means that the write started no test. A write met in P3 has started
       a test on ``V``, and the reset stops it.
     - medium
     - ECO 1's row is marked as superseded by the interface, in
       ``eco/change.rst`` and in ``eco/change2.rst``. ERROR means that no
       test runs after the reset. A write met from its ``V`` on starts its
       test on ``V``, its ``C1``, and the reset stops it.
     - ``bist_ahb``, the ``rst_n`` pulse 2 ns after ``C1`` of a waiting
       write (E3). The OKAY row is not run (F23).
   * - F26
     - ``hresetn`` meeting ``rst_n`` had no outcome: ``hresetn`` while a
       read met in P4 or P5 waits, an access after the ``hresetn`` release
       while ``rst_n`` is low, and the first access after both releases.
     - medium
     - The interface gives them in Core and AHB resets together, M1 to M3.
       Both resets in either order or at once leave a waiting access with
       no response. An access after the ``hresetn`` release while ``rst_n``
       is low ends with ERROR, from ``G3`` to ``G5`` when sampled on
       ``G1``. After both releases an access sampled on ``G1`` follows
       ``hresetn`` alone when ``Q2`` comes no later than ``G2``, and every
       other access follows ``rst_n`` alone.
     - ECO 2's ``reset_handshake``, cases M1 to M3: a LIMITS read met in P4
       and in P5 by ``rst_n`` first, ``hresetn`` first and both at once,
       each released in its own order, in ``make reset-handshake`` and
       ``make reset-handshake-gates``. No run of them is recorded here.
   * - F27
     - The argument that a read never completes on an old acknowledge
       needs a minimum ``hresetn`` low time that no document states. With a
       short pulse a read may complete with the ``core_rdata`` of an
       abandoned access, unknown after power-up with ECO 2.
     - medium
     - ``G0`` comes at least 30 ns after the ``hresetn`` assertion (interface,
       Core and AHB resets together), from the two-edge synchronizers:
       ``3T - 2Th`` = 6.1 ns in RTL and ``5T - 2Th`` = 23.5 ns with one more
       ``clk`` period on each crossing in the netlist. A shorter pulse is
       outside the specified use, and the interface says what it can do.
       A read that ends on the acknowledge of a dropped register access
       returns 0, not an unknown word, since the core half takes that access
       as a read of word 0.
     - ECO 2's ``reset_handshake``, cases M4, ``G0`` 30 ns or more after an
       assertion 1 ns after ``E1`` and 1 ns after ``V``, and M5, a pulse of
       about 3.5 ns 1 ns after ``E1``, whose next read ends on the old
       acknowledge with 0. The netlist's wider window is not placed. No run
       of them is recorded here.
   * - F28
     - "Firmware needs no rule of its own" was unsupported. A write met in
       P4 or P5 ends with OKAY and the reset undoes it, a met read looks
       normal with ECO 2, and no register or interrupt reports an
       ``rst_n``.
     - medium
     - The interface and the change state that firmware learns of an
       ``rst_n`` from the system that drives it and programs the registers
       again after each one.
     - no run, since only the documents change
   * - F29
     - The scan and four-state effects of the edit were not stated: X in
       28 flops from power-up through ``rst_n``, X in the first unload of
       chains 64 to 67, untestable reset pins and internal X in the reset
       check.
     - medium
     - The change states that the 28 flops are unknown from power-up until
       the first read, that the scan check compares a chain only after a
       full chain load, and that a stuck-at-1 on their reset pins and the
       matching faults of the four inverters cannot be detected. No test
       patterns come with the block, so no coverage figure changes. X on
       these flops after the resets is expected, and the reset check's rule
       on the outputs is not loosened.
     - ``make eco2-checks``, the scan and four-state reset checks on ECO 2's
       netlist
   * - F30
     - The layout plan did not cover the third edit: the inverters, their
       places, fanout and wire, their tie nets, the checks on the constant
       nets, the spares that the slew repair needs and the reset nets that
       lose 28 loads.
     - medium
     - Four spare ``sg13g2_inv_2``, inputs on their own tie-low nets, 7
       reset pins each, at most 246 um from a pin, listed in the plan's
       section PINS HELD HIGH. No cell is added. The slew repair of the
       crossing nets takes spare buffers, not these inverters. Sign-off's
       antenna, slew, capacitance and fanout checks judge the constant nets
       with the rest. The reset nets that lose the pins are routed again,
       and sign-off times recovery and removal on the layout.
     - ``make eco2`` in eco2-2 and its plan (``build/eco2/plan.txt``), and
       ``signoff/irc_top_eco2.toml`` on its layout. The plan does not report
       a buffer of the reset tree left with no load.
   * - F31
     - The fix rode with an ECO whose layout did not close, so every
       silicon release kept the miss of P4 and P5.
     - medium
     - Superseded: ECO 2 closes in metal with the third edit in it, so no
       separate metal change is needed. Silicon of release 1.3 keeps the
       miss.
     - ``make eco2`` in eco2-2
   * - F32
     - "The word that the core half read on ``V``" could be taken as the
       value after ``V``, which differs at a ``D`` or a ``W`` on ``V``.
     - low
     - The word of ``V``: for a register read, the register's value as it
       stood after ``E2 = V - 1``, taken into ``core_rdata`` on ``V``; for a
       configuration read, the partition's word taken on ``V = W + 5``. It
       stands in the interface, and the specification and the change point
       to it.
     - ``make reset-handshake`` in release-14 for LIMITS and CFG words. No
       placement puts a ``D`` or a ``W`` on ``V``.
   * - F33
     - The specification's ``rst_n`` row gave no exception, and "as it
       keeps ``ahb_hrdata``" suggested that ``ahb_hrdata`` has no reset.
     - low
     - The row excepts, with ECO 2, the core half's read data register,
       which keeps its value and is unknown from power-up until the first
       read. The comparison reads "like ``ahb_hrdata``, which ``rst_n`` does
       not touch".
     - no run, since only the specification changes
   * - F34
     - The logic of the third edit was loose: "the last cycle of a
       configuration read", no word on a load at ``W``, and no word on how
       the RTL drops the reset.
     - low
     - The change names ``V = W`` for a register read and ``V = W + 5`` for
       a configuration read, which loads nothing on ``W``. The patch moves
       ``core_rdata`` to a ``clk``-only process with no reset branch and
       the load enable it had, which the core reset holds low.
     - ``make eco2`` in eco2-2, which ends with the equivalence check of the
       layout against the patched RTL
   * - F35
     - "The released RTL" of ``make reset-handshake`` changes meaning once
       ECO 2 is released, and the target then fails by its own rule.
     - low
     - The change names the three sources: the RTL of release 1.1, release
       1.1 with ECO 1, and release 1.1 with ECO 1 and ECO 2.
     - ``make reset-handshake`` in release-14: MISS, MISS, PASS.
       ``tb/README.rst`` and the target's messages still say "the released
       RTL".

Clock gating
------------

The clock gates of release 1.5 (specification, Clocking and Power) were
reviewed before the layout by a reader who had only the requirements, the
specification and the interface. The reader worked cases through the plan
and gave G1 to G19. Where the plan was vague it was amended. The last column
names the run that covers each row, and "open" where none does.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The enable path has no budget and no stated start. An enable taken
       from a port ahead of its input register would cross the top into the
       gating check, and would decide whether a ghost row loads on the third
       or the fourth edge.
     - medium
     - Every enable starts at registers of its own level, through at most
       seven cells. The ghost gates open on ``rx_w_valid`` and
       ``rx_e_valid``, the partition's input registers, so a ghost row loads
       on the edge after them, as before. The gating checks are timed at
       every copy in every mode and corner.
     - sign-off ``slack`` and ``clocks`` at both levels and flat timing in
       release 1.5's build; ``make xchg-latency`` (3 cycles)
   * - G2
     - "Loads on every edge without a hold condition of its own" read as
       one write or one drop overwriting a whole bank of many entries.
     - high
     - The gate removes only the bank's common enable. Each table word keeps
       its address decode and each ghost row its row decode. The sentence
       now says so.
     - the locked bench's ``sizes`` and ``edges`` runs, which write and read
       every table word and exchange every row; ``make gating-lockstep``
   * - G3
     - Enables named by a status could miss the command edge, the last
       retire or an abort, and leave a valid or write flag set behind a shut
       gate.
     - high
     - The solver's control registers open on the start, the abort or a
       sweep running. Its lanes, requests, valid flags and write registers
       open while a sweep runs, and all of them are zero whenever it does
       not. The updater's gates open on a start, a walk running or any port
       request.
     - the locked bench's ``overrun`` and ``bist`` runs (a solve aborted in
       mid-sweep and by a memory test, then solved again against the
       model); ``make gating-lockstep``
   * - G4
     - Gating might move the edge on which a configuration write meets
       ``CMD_START``, or a ``FRAME_SIZE`` write meets the frame command.
     - medium
     - Each bank loads in the same cycles with the same values as in
       release 1.4, so every meeting keeps release 1.4's outcome. The two
       configuration read stages open one cycle apart, on ``cfg_rd`` and on
       its register.
     - ``make gating-lockstep``, the gated partition beside release 1.4's
       RTL under random traffic, every output compared every cycle
   * - G5
     - The reset term had no stated source, and its release might not be
       timed.
     - medium
     - The term is the reset of the gate's own domain: the partition's
       ``rst_n`` port, the top's synchronized core reset for ``clk``,
       ``hresetn`` for ``hclk``. Its release is a timed path into the gating
       check. An assertion opens the gate while every flop behind it is held
       in reset, so a short pulse it may pass changes nothing.
     - sign-off ``slack`` (gating checks from ``rst_n``); ``make
       reset-check``, the four-state reset of both routed netlists
   * - G6
     - A core-reset term on the top's ``hclk`` and ``tck`` gates would load
       the AHB address and data registers and the TAP's data register during
       ``rst_n``.
     - high
     - The AHB gates take ``hresetn``, and the TAP's gate has no reset
       term. ``rst_n`` reaches no ``hclk`` or ``tck`` enable. Clocking now
       names each gate's reset.
     - sign-off ``crossings`` at the top; ``make reset-handshake`` and
       ``make reset-handshake-gates``
   * - G7
     - ``scan_en`` reaches every test enable untimed, and no capture mode is
       planned.
     - medium
     - Partition: closed in release 1.6. Its shift mode leaves ``scan_en``
       free as an input on the 60% port budget, so shift, capture and the
       scan-enable transitions into every scan flop and every clock gate's
       test enable are timed at 25 MHz, with the gating checks. Top: still
       held at 1 in shift mode. Its scan flops are on ``clk`` and ``hclk``,
       whose crossings are bounded by one core period in every mode, so a
       free ``scan_en`` referred to both clocks met those bounds rather than
       the tester's budget (-1.73 ns at 4.3 ns of input delay, g7-top); the
       top's share of the tree, from its port to the partitions' pins and its
       own flops, stays untimed in shift.
     - sign-off of ``irc_part`` and ``irc_part_140`` (shift mode, g7-part);
       ``make scan-check``; open at the top
   * - G8
     - Memory-test entry and exit pass through gated control and flag
       registers.
     - medium
     - The test gate opens on the start, the TAP's or with ECO 1 the one
       over AHB-Lite, and while busy. The flags gate opens on the frame
       edge, the test's start and busy, a solve's end and a frame's done.
     - the locked bench's ``bist`` and ``bist_fail`` runs, on the RTL and
       on the routed netlist (sign-off ``gatesim``)
   * - G9
     - The SRAM read gates might not open for the memory test's reads.
     - high
     - Each read gate opens on the macro's own read strobe after the test's
       port multiplexer, registered, so a test read through either port
       opens it.
     - the locked bench's ``bist_fail`` run (stuck cells in ``u_blk1``,
       port A of ``u_black``, port B of ``u_red``); ``make march-check``
   * - G10
     - The wider interpolation gate might change ``sout_tdata`` while
       ``tvalid`` is low.
     - medium
     - The per-beat gain (``ramp``, ``slope_now``) stays ungated. The
       interpolation gate holds the column values that a fetch forms.
     - ``make gating-lockstep``, which compares ``sout_tdata`` in every
       cycle, ``tvalid`` low included
   * - G11
     - "The function is unchanged" rested on the bench alone.
     - high
     - No proof. eqcheck of the gated partition's routed netlist, copies
       included, against release 1.4's RTL found differences at SRAM data
       inputs in cycles that write nothing, and the new ``read_issued``
       registers have no partner (eqgate-1). The gated RTL instead runs
       beside release 1.4's under random traffic, every output compared
       every cycle, and the routed netlist is proved equal to the gated RTL.
     - ``make gating-lockstep`` and its bad input; sign-off ``rtl`` and
       ``equiv``; eqgate-1 (NOT-EQUIVALENT, as above)
   * - G12
     - The ECO patches might not extend the gate enables that their edits
       need.
     - high
     - ECO 1 joins its start into ``launch``, which the test gate's enable
       already holds. ECO 2's read data register stays on the ungated clock.
     - ECO 1's and ECO 2's bench runs (``bist_ahb``, ``reset_handshake``) on
       the patched sources; their sign-off in release 1.5's build
   * - G13
     - The ECOs on the new base and the spare flops' clocks were not
       planned.
     - medium
     - ``make signoff`` makes both ECOs again on the new base, ECO 2 in
       metal on the spares. Spare flops stay on the ungated tree, since only
       a gate's own flops are copied with it, and ECO registers take
       ungated leaves alone.
     - ``make eco``, ``make eco2`` and their sign-off in release 1.5's build
   * - G14
     - The clock structure was given in words only.
     - medium
     - ``doc/flow.rst``, Clock tree, gives the copies, the latency with and
       without them, and the trunk rule on the gated subtrees.
     - dev-part-1, dev-part-48, dev-part-24; sign-off ``clocks``;
       ``make clock-report``
   * - G15
     - The 4.3 uW a flop model overstates the saving, and the stated sum
       does not follow from it.
     - medium
     - The model is the plan's estimate alone. The figures that count are
       sign-off's, by unit and kind before and after.
     - ``make power-table`` in power-14 and in release 1.5's build
   * - G16
     - The copies were not costed, and ``u_load_est.u_stage_gate`` may cost
       more than it saves.
     - low
     - The copies cost 0.59 mW of a partition's workload power (dev-part-24).
       The stage gate saves little in the workload, where beats stream, and
       about 0.7 mW in the product's blanking.
     - dev-part-24; ``make frame-power`` in release 1.5's build
   * - G17
     - The top's limit is not split between its own logic and the
       partitions.
     - low
     - The top's own share is what remains of 103.5 mW after its four
       partitions, given in the power table with the partitions apart.
     - ``make power-table`` in release 1.5's build
   * - G18
     - The frame windows understate blanking and take a different solve
       length from Solve time.
     - low
     - Open. The idle window lies before the first beat, where the
       accumulator and applier idle, and the solve length is 202,600 cycles
       against Solve time's rounded 205,000. Both are listed with the
       frame average.
     - ``make frame-power``; open
   * - G19
     - The peak cases are asserted, not measured.
     - medium
     - The IR check measures both peak cases on the gated layouts.
     - ``make ir-check`` in release 1.5's build


The plan of a 140 MHz grade changed the clock structure (SRAM clock
branches, ``doc/flow.rst``) and the timing budget (specification, Speed
grades and Timing budget at 140 MHz). A reader with only the requirements,
the specification and the flow document's clock sections worked the cases
below through them, recomputing from the kit's Liberty tables, and gave H1
to H11. Where a figure of the plan was wrong it was corrected. The grade is
not signed off: release 1.6 is built and signed off at 115 MHz, so a row
covered by a sign-off or a check at 140 MHz stays open for that grade, and
H8 and H10 are open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - A stage added in a solver or updater loop: would cost about 5,100
       cycles, 17.8% of a 120 Hz frame.
     - none
     - No stage was needed (specification, Timing budget at 140 MHz); the
       solve is 17.6% of a 120 Hz frame, given beside the 60 Hz share.
     - locked bench at 7.143 ns (bench-140); sign-off of both levels at
       140 MHz
   * - H2
     - The read into the capture register misses by 0.35 ns with no lead,
       not the 0.1 ns of slack the plan gave; a 0.5 ns lead leaves the worst
       SRAM of release 1.5 at -0.22 ns.
     - medium
     - Figure corrected. Each SRAM takes the soonest upper net of the tree,
       and the routed reads close with +0.121 ns at the slow corner.
     - ``irc_part_140`` sign-off (part-140); ``checks/endpoints.py``
   * - H3
     - Hold from the SRAM outputs: clock to output is 2.3 ns at the fast
       corner, not 2.5 ns.
     - none
     - Figure corrected to about 1.8 ns of hold margin.
     - ``irc_part_140`` and ``irc_part`` sign-off, hold at the fast corner
   * - H4
     - Hold into the SRAM inputs with a lead of 0.5 ns: -0.24 ns at the data
       pins at the slow corner; the plan said no delay cells were needed.
     - low
     - Plan corrected: hold repair at the SRAM pins stays with 0.1 ns more
       in hand; sign-off hold of the partition is +0.031 ns.
     - ``irc_part`` and ``irc_part_140`` sign-off, hold at both corners
   * - H5
     - The SRAM enables have positive setup (+0.32 to +0.45 ns), not the
       -0.7 ns of the data pins; a control path keeps 5.33 ns.
     - low
     - Figure corrected. The SRAM inputs keep more than 0.3 ns at sign-off
       (no SRAM input among the 67 endpoints under +0.3 ns).
     - ``checks/endpoints.py`` on part-140
   * - H6
     - A clock gate's enable against the earlier SRAM clock.
     - none
     - No gate's enable is launched or captured on an SRAM clock; the gating
       checks are in every sign-off run.
     - sign-off gating checks at both grades
   * - H7
     - ``rst_n`` at 140 MHz: 2.35 to 2.43 ns for the partition's reset tree,
       2.09 ns into the gate copies' enables; the handshake's crossing bounds
       stay at one core period.
     - low
     - The crossing bounds are one period of the grade (7.143 ns in the
       140 MHz constraints). Recovery and the gating checks of the reset are
       timed at sign-off and pass.
     - ``irc_part_140`` and ``irc_top_140`` sign-off
   * - H8
     - The memory test at 140 MHz: 0.585 ms; the collars compare from the
       capture registers.
     - none
     - No fault beyond H4.
     - open for release 1.6; ``make checks-140`` at commit c1b4185 (March through the TAP and over AHB-Lite with
       stuck cells at 7.143 ns)
   * - H9
     - The SRAMs' BIST clock pins are not on the branches; if used, the
       March read would have no lead.
     - medium
     - They are tied low in the wrappers; the test drives the functional
       ports through the collar. Stated in the specification.
     - ``rtl/irc_sram_sp.sv``, ``rtl/irc_sram_tp.sv``; March at 140 MHz
   * - H10
     - ECO 2's crossing from ``u_part3``'s flags: estimated 2.7 to 4.7 ns
       against 3.74 ns, not shown to close.
     - none
     - Measured: see ECO 2's 140 MHz sign-off in the release record.
     - open; ECO 2's flag crossing is now synthesized and placed with the
       top, and the 140 MHz grade is not signed off
   * - H11
     - IR and current density at 140 MHz: the full-white peak draws 1.217
       times the 115 MHz current, and the frame average rises 1.22 to 2.0
       times.
     - medium
     - The IR, current-density and power checks run at the 140 MHz peak and
       at 120 Hz as well.
     - ``make checks-140``; ``irc_*_140`` sign-off power goals

Defects of release 1.5
----------------------

Three defects of release 1.5's RTL, and one more of the same class found by
going through every crossing, are mended in release 1.6. Each of D1 to D3
has a run of the bench ``irc_defects_tb`` that fails on the RTL before the
mend, which ``make defects-bad`` puts back one at a time. The update slots of
D1 were then reviewed by a reader who had no part in them (rows A1 and on);
A1 is mended in release 1.7 and has a run of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Lines of 1 to 3 beats right after a 64-beat line at 512 x 128, and
       lines of 33 to 35 beats, end two segments one to three cycles apart.
       The second reloads the one pending update before its write, its record
       read loses to that write at the SRAM port, and a read of a record whose
       update is in flight returns the old sums. The solve of that frame gives
       other gains than the model's.
     - high
     - An ended segment goes into one of four update slots. A segment of a
       record that a slot holds adds into it, reads and writes issue in
       order, and a read issues only in a cycle without a write.
     - ``make defects`` (``short_lines``), ``make defects-bad``
   * - D2
     - A frame of 4,160 lines at 256 x 128: the 12-bit line count of the
       applier wraps, and lines 4,096 to 4,159 take the gains of rows 0 and 1.
     - medium
     - The count stops at 4,095, above every row, so every later line keeps
       the clamped rows.
     - ``make defects`` (``tall_frame``), ``make defects-bad``
   * - D3
     - ``hresetn`` asserted while a write's request is in the core half's
       synchronizer clears ``host_addr``, ``host_write`` and ``host_data``,
       which the core half can still take for two ``clk`` edges, so it takes a
       mix of the access and zeros.
     - high
     - The three registers have no reset and load only with a new access
       while ``hresetn`` is high. ``ahb_hrdata`` is qualified by a flag that
       ``hresetn`` clears, so the port reads 0 from the assertion as before.
     - ``make defects`` (``hreset_hold``, an assertion on the three
       registers), ``make reset-handshake`` (M1 to M5)
   * - D4
     - ``rst_n`` clears ``u_mbist.fail_flags`` while the TAP, whose copy of
       done lags by two ``tck`` edges, may still capture them, so BIST_STATUS
       can show a failed test as done and passed.
     - low
     - The flags have no reset and load only as done rises. ``STATUS[16]``
       comes from a reset-cleared OR of them.
     - open: found by reading the RTL; no run places a capture in the two
       ``tck`` edges after an ``rst_n`` assertion
   * - A1
     - 512 x 128 with line 64, the first of block row 1, one beat long and
       line 65 64 beats: line 64 writes only block ``(1, 0)``, so line 65's
       column 1 segment is added to what block ``(1, 1)`` held from an
       earlier frame, and a block that no line of its row reaches keeps its
       old record whole. The model did the same, so the bench could not see
       it.
     - medium
     - The accumulator writes zero sums to every record of the frame's size
       ahead of its block row (rows 0 and 1 after the frame command, row
       ``r + 1`` while row ``r`` streams) in cycles without a slot access,
       and every segment adds. The model clears the frame's records at the
       frame command. A mask of the columns written in a row would leave a
       column that the row never reaches.
     - ``make defects`` (``unreached_blocks``: every accumulate record and
       the gains two frames later after a short first line of block row 0,
       a block row 1 that never reaches column 1, and one-beat lines),
       ``make defects-bad`` (the accumulator before the mend)
   * - A2
     - The specification gave one read and one write for each segment, and
       its clock-gate table lacked the slots' gate.
     - low
     - Both stated.
     - specification, Moment accumulator and Clocking
   * - A3
     - ``frame_sync`` a few cycles after a frame's last beat, against the
       16-cycle rule, lets the slots' last writes land in the new accumulate
       SRAM and the late ``frame_done`` count for the next frame.
     - none
     - Outside the interface, which leaves the gains of such frames
       undefined. The release 1.5 RTL had the same exposure.
     - interface, Stripe streams
   * - A4
     - Each slot has an adder of its own, about 1,800 cells a partition;
       one shared adder behind the match select met 3.9 ns in a unit
       synthesis.
     - none
     - Kept: the partition stays under its 40,000 cells at synthesis.
     - ``build/irc_part/synth_cells.txt`` of release-16
   * - A5
     - The zero fill of block row ``r + 1`` has to end within the 64 or
       more cycles of row ``r``, in cycles that the slots leave free. The
       bound rests on an argument in ``rtl/irc_moment_acc.sv``, not on a
       proof. Row 0's fill also needs the interface's 64 cycles between
       ``frame_sync`` and the first beat.
     - low
     - None needed if the argument holds: the slots take at most half of
       the port, and a row's fill takes 15 cycles at most.
     - ``make defects`` (``unreached_blocks``, frame 8: one beat a line, no
       idle cycle, so each block row lasts 64 cycles, every record checked)
   * - A6
     - The fill's 20 registers (``fill_active``, ``fill_row``, ``fill_col``,
       ``fill_base``) load on a frame command and on each fill write, yet
       sit on the free-running ``clk``, against the specification's rule
       that banks of eight flops or more that load rarely are gated. They
       take 0.10 mW a partition in each window of the workload.
     - low
     - None in release 1.7; a clock gate opened by the frame command, a fill
       write or reset would remove most of it. The specification lists the
       bank among the ungated ones.
     - open; release-17, ``make frame-power`` (instance power of
       ``u_part0``)
