ECO 1: memory test started and read over AHB-Lite
=================================================

Need
----

A display that runs for years with no JTAG probe attached must run the March
test of all 20 SRAMs at power-up and on demand from its firmware, and read
which SRAM failed. Release 1.1 starts the test only through the TAP's
``BIST_CTRL`` and shows its result only in the ``BIST_STATUS`` capture.

Change
------

Two core-domain registers join the AHB-Lite map (interface, AHB-Lite
registers). Both are reached through the request and acknowledge handshake,
like every core-domain register, with the same wait states. The access types
are those of the interface: WO reads as 0, and a write to an RO register is
an ERROR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x020
     - BIST_START
     - WO
     - reads 0
     - [0] write 1 to start the memory test. A write of 0 does nothing and
       gets OKAY. A write with any of bits 31 to 1 set is a value outside the
       register's range: ERROR, and no test starts.
   * - 0x024
     - BIST_RESULT
     - RO
     - 0
     - the layout of ``BIST_STATUS`` with core-domain values: [0] busy, [1]
       done, [2] any fail, [22:3] fail flags, SRAM k of partition p in bit
       3 + 5p + k. Bits [22:2] read the flags latched on ``D`` while done is
       set, and zero otherwise. Bits 31 to 23 read 0.

A start over AHB-Lite runs the same test as a start through ``BIST_CTRL``:
the same operations, length, fail flags, stripe and frame behaviour, and the
same start pulse to the sequencer relative to its ``C1``.

Timing of a start over AHB-Lite. Let ``H1`` be the first data-phase ``hclk``
edge of the write and ``E1`` the first ``clk`` rising edge after ``H1``, as in
the specification's Memory test, Status. The core half takes the write on
``E1 + 2``, and that edge is the start's ``C1``. Every edge of the
specification's Timeline and of "frame_sync during the test" counts from it
as for a start through the TAP: busy rises on ``C1 + 2``, the stripes go to
unity on ``C1 + 4``, done rises on ``D = C1 + 81,927``, and the window of
``frame_sync`` edges inside the test runs from ``C1 + 1`` to ``D - 2``. The
rule is exact in RTL simulation when ``H1`` lies at least 1 ns away from every
``clk`` rising edge. In the netlist the request may cross one ``clk`` period
later, so ``C1`` is ``E1 + 2`` or ``E1 + 3``.

``BIST_RESULT`` is read in the core domain with no synchronizer, exact to the
``clk`` edge as ``STATUS[16:14]`` is: busy reads 1 when
``C1 + 2 <= E2 <= D - 1``, done from ``E2 = D`` until the next start's
``C1 + 2``. One read gives busy, done and the fail bits as they stood after
one edge, so the fail bits count only in a read that shows done.
``STATUS[16]`` keeps the last completed test's any-fail while a new test runs,
and ``BIST_RESULT[2]`` reads 0 then, since done is low.

The test runs in functional operation, in the ``func`` mode's timing (every
path of the memory test is a ``clk`` path there), and the power analysis's
memory-test load case covers it. Every stripe stays at unity gain from
``C1 + 4`` to the end of frame ``m + 1`` (specification, frame_sync during the
test), which a panel shows unless the test runs at power-up or in blanking
time that the timing controller sets aside.

Ports, TAP instructions and captures, every other register and the four
partitions (RTL, GDS, LEF, Liberty) are unchanged.

Cases where the starts and the resets meet
------------------------------------------

A test runs from its own ``C1``, whichever port started it. ERROR on a
``BIST_START`` write means that no test runs after it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB-Lite and TAP starts whose ``C1`` is the same ``clk`` edge
     - one test starts. The TAP's request is acknowledged and starts no
       second test.
   * - Any start, over either port, whose ``C1`` comes from the running
       test's ``C1 + 1`` to its ``D - 2``, so also two starts one or two edges
       apart
     - acknowledged and ignored (OKAY on AHB-Lite). ``D`` counts from the
       first start. A start whose ``C1`` comes on ``D - 1`` or later begins a
       new test.
   * - A ``BIST_START`` write or a ``BIST_RESULT`` read while ``rst_n`` is
       asserted, or with ``H1`` no later than the second ``hclk`` rising edge
       after the core leaves reset
     - ERROR, as for every core-domain register. No test starts.
   * - ``rst_n`` while a ``BIST_START`` write waits
     - superseded by the interface (Memory test over AHB-Lite): ERROR when
       the assertion comes before the write's ``A1`` and OKAY on ``A1 + 3``
       from ``A1`` on. A write met from its ``V`` on has started a test on
       ``V``, its ``C1``, and the reset stops it, so no test runs after the
       reset.
   * - ``rst_n`` during a test started over AHB-Lite
     - the test stops. ``BIST_RESULT``, ``BIST_STATUS`` and ``STATUS[16:14]``
       read 0 after the reset until a test starts. Busy and done both 0 after
       an OKAY start mean the test was lost: start it again.
   * - ``hresetn`` alone while a ``BIST_START`` write waits
     - the AHB half forgets the access. The core half may already have taken
       it, and then the test runs. ``BIST_RESULT`` read after the release
       shows whether a test runs (busy) or ran (done).
   * - ``hresetn`` alone during a test started over AHB-Lite
     - the test runs to its end, and ``BIST_RESULT`` reads its result once
       the AHB half is out of reset
   * - ``trst_n`` alone during a test started over AHB-Lite
     - the test runs to its end, and ``BIST_STATUS`` shows it once an
       instruction scan selects it again
   * - How long the result stays readable
     - from ``D`` until the next start's ``C1 + 2`` or ``rst_n``.
       ``hresetn`` and ``trst_n`` do not change it.

Firmware that polls ``BIST_RESULT`` after an OKAY start sees done within
81,927 ``clk`` cycles of ``C1`` (0.713 ms at 115 MHz) plus the handshake. A
board with no probe holds ``trst_n`` low, which keeps the TAP's start request
cleared (integration notes, Resets).
