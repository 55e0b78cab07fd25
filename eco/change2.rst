ECO 2: release identity, sticky memory-test failure and reads met by rst_n
==========================================================================

Need
----

From release 1.2 firmware runs the March test over AHB-Lite and reads its
result in ``BIST_RESULT`` and ``STATUS[16]``. Both hold only the last
completed test. A failure is lost to firmware when a later test passes before
it reads, for instance a power-up test followed by one that a tester starts
through the TAP. Firmware also cannot tell release 1.2 from 1.1 by ``ID``,
which reads 0x49524301 in every release so far.

We keep the failure as one bit. The bit does not say which SRAM failed, and
we accept that. Which SRAM failed stays in ``BIST_RESULT`` alone, until the
next test starts.

The bench's run ``reset_handshake`` places an ``rst_n`` assertion in each of
the phases P1 to P5 of a waiting LIMITS write, LIMITS read, CFG write and
CFG read, at five phases of ``clk`` against ``hclk`` (interface, Requests
that meet). On the RTL of releases 1.1 to 1.3 it fails in 20 cases, P4 and
P5 of both reads at every phase. Each of these reads ends with OKAY on
``A1 + 3``, as it should, but returns 0 instead of the word that the
register held. The core half answered the read while out of reset, so by
the rule that no port accepts a transfer while the logic behind it is in
reset (specification, Resets) the OKAY is right and the read has to carry
the word of ``V``. The RTL is wrong there, since the core reset clears
the core half's copy of the word before the AHB half takes it on
``A1 + 2``. The fix rides in ECO 2.

Change
------

We add one sticky bit to ``FLAGS`` and make ``ID[7:0]`` a register-map
revision, 2 from this release. ``FLAGS`` stays a core-domain register reached
through the request and acknowledge handshake, and ``ID`` stays a constant of
the ``hclk`` half that answers with no wait state.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - constant
     - [31:8] 0x495243, [7:0] register-map revision, 0x02 with ECO 2
   * - 0x018
     - FLAGS
     - W1C
     - 0
     - [0] overrun, as in release 1.1. [1] memory test failed. Both are
       sticky, a write of 1 to a bit clears it and a write of 0 leaves it.
       Bits 31 to 2 read 0 and are ignored on write, so a write gets ERROR
       only for the reasons every core-domain register shares.

The interface, Memory-test failure flag and ID (ECO 2), gives how
firmware tells the releases apart, when the bit is set and cleared, the edges
that reads show, the firmware's clear sequence and the cases where the bit
meets other events, each case with the id under which the bench checks it.

A core-domain read that ``rst_n`` meets on its ``A1`` or later returns the
word of ``V``, where releases 1.1 to 1.3 return 0 for an assertion before
``A1 + 2``. For a register read that is the register's value as it stood after
``E2 = V - 1``, and for a configuration read the partition's word taken on
``V = W + 5`` (interface, Core reset during a core-domain access). Its
response, OKAY on ``A1 + 3``, and the outcome of every other phase stay as
they are, and every register still holds its reset value after the reset.
Firmware sees the change only in such a read. No register records an ``rst_n``
and the block has no interrupt, so firmware learns of an ``rst_n`` from the
system that drives it and programs the registers again after each one, in
every release. On releases 1.1 to 1.3 it takes no value from a read that an
``rst_n`` may have met.

The row of ``eco/change.rst`` for ``rst_n`` while a ``BIST_START`` write
waits is superseded by the interface (Memory test over AHB-Lite). A write
met from its ``V`` on has started a test on ``V``, which the reset stops,
and ERROR on the write means that no test runs after the reset.

The block has no interrupt output, and we add none. Firmware polls
``FLAGS``. Ports, TAP instructions and captures, ``IDCODE`` among them,
every other register, the handshake, the memory test and its timeline, and
the four partitions (RTL, GDS, LEF, Liberty) are unchanged.

Logic
-----

The RTL change is ``eco/irc_top_eco2.patch``, which make applies after
``eco/irc_top.patch`` to the same copy of the sources. It makes three edits:

- The constant that the ``hclk`` half returns for ``ID`` goes from
  0x49524301 to 0x49524302.
- The core half of the registers gains a ``clk`` flop for ``FLAGS[1]``,
  reset by the synchronized core reset, and bit 1 of its read multiplexer.
  The flop loads 1 on the strobe on which the controller latches its 20
  fail flags as done rises, when the OR of the flags being latched is 1. It
  loads 0 on the edge on which the core half takes a ``FLAGS`` write with
  bit 1 set, and the set takes priority. It holds on every other edge.
- The core half's read data register, ``core_rdata`` in ``irc_ahb_regs``,
  loses its reset. The patch moves its 28 ``clk`` flops out of the process
  that has the core reset into a ``clk``-only process with no reset branch,
  with the load enable they had. A register read loads the read multiplexer
  on ``V = W``, the edge on which the core half takes it. A configuration
  read loads nothing on ``W`` and takes the partition's word on
  ``V = W + 5``. The flops hold on every other edge. The enable comes from
  the take of an access and the count of a configuration read, which the
  core reset holds low, so the flops need no term that holds them in reset.

The latched fail flags are the ones that ``BIST_RESULT[22:3]`` reads, and
their OR is what ``STATUS[16]`` reads. Neither the collar's flags, which a
failing read sets during the test, nor the latched flags held after ``D``
reach the set. The write range check is unchanged, since it never covered
``FLAGS``.

Without a reset, ``core_rdata`` is unknown from power-up until the first read
loads it, through any ``rst_n`` before that read. Nothing takes it before
then. Its only reader is the AHB half, which copies it into ``ahb_hrdata``
only on the edge that completes a read, once the synchronized acknowledge is
high while the request is. The core half raises that acknowledge for a read on
the same edge on which it loads ``core_rdata``, for a register read and for a
configuration read alike. The acknowledge synchronizer resets to one, so no
request rises before an old acknowledge has fallen, and a read cannot complete
on the acknowledge of an earlier access. That holds when ``hresetn`` stays low
until an acknowledge that the core raises after the assertion is high, and no
minimum low time is stated for it (Weaknesses of ECO 2).

No output and no other register reads ``core_rdata``. In ECO 1's routed top
none of the 28 flops is the last of its chain, so ``scan_out`` does not show
them with ``scan_en`` low either. The reset check from X in ``eco2-checks``
watches every output on ECO 2's RTL and netlist. In it these 28 flops stay X
after the resets, which is expected, and its rule that every output is known
stays as it is.

Layout
------

``make eco2`` takes the change into ECO 1's routed top in metal alone, on
the spare cells that every level carries from release 1.3 on. No cell is
added, removed, moved or resized. In release 1.3 the stage stopped in its
repair with 16 pins over the slew limit, and ECO 2 had no layout (eco2-1,
``runs/irc_top_eco2.rst``): no net of ECO 1's layout carries the OR of the
fail flags, and the nets that do reach the register run 1.7 mm with no
spare buffer on the way. In eco2-2, ``make eco2`` on the release build
release-14, the stage closes, and its slew repair repeats the crossing nets
on spare buffers.

Its plan, ``build/eco2/plan.txt``, lists the existing nets that the change
taps, the spare cells it uses and their places. The taps are the OR of the
fail flags before the latch, the latch strobe, the take of a ``FLAGS``
write, write-data bit 1, bit 1 of the core half's read multiplexer and the
``ID`` bits. If no net carries the OR of the flags before the latch, the
set is built from the D inputs of the latched flags, whose OR is the value
that ``STATUS[16]`` shows from ``D``, and the plan lists the spare gates of
that OR.

The new register is a spare ``sg13g2_sdfrbp_1``, which has an asynchronous
reset. The change moves that reset from the spare's tie net to the
synchronized core reset, so ``rst_n`` clears the bit as it asserts. Its scan
pins stay on the tie net. Its clock pin has hung on an ungated ``clk`` leaf
of the tree since the base layout, so the change touches no clock net.

The third edit changes no logic cell. The 28 flops keep their cells, places
and clock. Their reset pins leave the synchronized core reset for a
constant high from four spare ``sg13g2_inv_2``, each driving 7 of the 28
pins and none more than 246 um from a pin it drives. The inverters' inputs
stay on their own tie-low nets, so only their outputs are routed. The plan
lists them in its section PINS HELD HIGH. The slew repair of the crossing
nets takes spare buffers and none of these inverters. Sign-off's antenna,
slew, capacitance and fanout checks judge the constant nets with every
other net. The core reset nets that lose the 28 pins are routed again, and
sign-off times recovery and removal on the layout. The plan does not report
a buffer of the core reset tree left with no load.

The ECO's sign-off, ``signoff/irc_top_eco2.toml``, times every mode at both
corners with the same limits as the top's, the new paths included.

Test
----

The bench checks each case of the interface table in the runs that
``tb/README.rst`` lists, and prints its id, C1 to C20. C16 is checked for
its ERROR branch alone. The bench sees the flop through reads alone; the
equivalence check of the routed top against the patched RTL covers the
flop's logic.

In ECO 2's bench the placements of ``reset_handshake`` run as the last step
of ``rst_core``, one of the twelve runs of ECO 2's sign-off, with the same
case lines, P1 to P5. They meet a LIMITS write, a LIMITS read, a CFG write
and a CFG read at leads of ``E1`` over ``H1`` of 1.3, 4.0, 5.3, 6.6 and
7.5 ns, 100 cases in all. Eight of them have no time 1 ns clear of the
edges of their phase and are not placed: P1 of all four accesses and P3 of
the LIMITS write, the LIMITS read and the CFG write at 1.3 ns, where the
access takes five wait states, and P3 of the CFG read at 7.5 ns (interface,
Core reset during a core-domain access). The other 92 are placed.

``make reset-handshake`` runs ``reset_handshake`` on three sources: the RTL
of release 1.1, release 1.1 with ECO 1, and release 1.1 with ECO 1 and
ECO 2. It passes only when the first two fail in exactly the 20 reads met
in P4 or P5 and the third passes every placed case (``tb/README.rst``). In
release-14 it gave MISS, MISS and PASS: release 1.1 and ECO 1 each failed in
those 20 reads alone, and ECO 2 passed all 92 placed cases.

The placements have run on RTL alone. No gate-level run of
``reset_handshake`` exists. On a netlist they would run inside ``rst_core``,
in the gate-level runs that sign-off takes from
``signoff/irc_top_eco2.toml``, and no result of those is given here.

Spare flops sit on no scan chain, so the chains keep their lengths and scan
does not test the new flop. A stuck-at-0 fault there hides a failure from
``FLAGS[1]``, though not from ``STATUS[16]`` and ``BIST_RESULT``, and no
register or TAP instruction can force a failing test on silicon. For pattern
generation the flop's output is an X source, held at 0 by its reset.

The 28 flops of ``core_rdata`` lie on the top's core-domain chains, 64 to
67. After power-up they hold X until a read or a shift loads them, so the
first unload of those chains carries X in 28 positions where release 1.3
shifts out 0 after an ``rst_n``. The scan check compares a chain's output
only once a whole chain length has been shifted in, so it never sees these
values. With their reset pins held high, a stuck-at-1 on those 28 pins
cannot be detected, nor can the faults of the four inverters that hold
them high. No test patterns come with the block, so no fault coverage figure
changes with them.

Weaknesses of ECO 2
-------------------

- ``FLAGS[1]``'s flop is not tested by scan, as above.
- ``FLAGS[1]`` keeps no SRAM identity.
- Firmware of release 1.2 that clears ``FLAGS[0]`` by writing all ones
  clears ``FLAGS[1]`` with it.
- Release 1.3's hand-off holds ECO 1 alone, so silicon of release 1.3 keeps
  the miss of the reads met in P4 or P5. ECO 2's layout is made in eco2-2.
- A stuck-at-1 on the 28 reset pins of ``core_rdata`` and the faults of the
  four inverters that hold them high cannot be detected.
- Only ``make reset-handshake`` and ``make reset-handshake-gates`` run the
  placements that ECO 2's bench adds to ``reset_handshake``: reads of
  ``FRAME_SIZE``, ``FLAGS``, ``STATUS`` and ``BIST_RESULT`` and writes of
  ``FLAGS`` and ``BIST_START`` in P1 to P6, and the cases M1 to M5 of
  ``hresetn`` with ``rst_n`` (interface, Core and AHB resets together).
  ``rst_core`` takes the LIMITS and CFG placements alone, so sign-off does
  not run them. ``FLAGS``, ``STATUS``
  and ``BIST_RESULT`` are met at two leads and ``FLAGS`` writes at one,
  since each placement needs a failing memory test of 82,000 cycles.
- At five wait states P1 and P3 are under 2 ns long, so no assertion there
  lies 1 ns clear of both edges and these cases are not checked. Nor is a
  configuration read's P3 at a lead above 7.135 ns. Eight of the 100 LIMITS
  and CFG cases are not placed, and 10 of the 84 others. P6 is placed for
  the registers above and not for the LIMITS and CFG accesses.
- ``make reset-handshake-gates`` runs ``reset_handshake`` on ECO 2's routed
  netlist from X without timing, where the edges are those of the RTL. No
  run with timing exists. The bench computes ``V`` and ``A1`` by the RTL
  rule and takes only the RTL outcome, to the picosecond, so a netlist
  whose request crosses one ``clk`` edge later would fail them even where
  the interface allows its outcome.
- The cases of ``hresetn`` with ``rst_n`` meet a LIMITS read at one lead,
  and the first access after both releases is a LIMITS read.
- The least ``hresetn`` low time of 30 ns rests on the delay limits of the
  two crossings in ``constraints/irc_top/common.sdc``. The placements check
  it in RTL and in the netlist without timing, where 6.1 ns would do. The
  wider window of the netlist, up to ``5T - 2Th`` = 23.5 ns after the
  assertion, and an access that follows a short pulse at once are not
  placed. The short pulse of M5 is outside the interface, and the bench
  checks only that its outcome is the one that the interface derives.
