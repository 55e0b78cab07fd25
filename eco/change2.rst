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
the word read on ``V``. The RTL is wrong there, since the core reset clears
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
word that the core half read on ``V``, where releases 1.1 to 1.3 return 0.
Its response, OKAY on ``A1 + 3``, and the outcome of every other phase stay
as they are, and every register still holds its reset value after the
reset. Firmware sees the change only in such a read. Firmware that programs
the registers again after every ``rst_n`` needs nothing new. On releases
1.1 to 1.3 it takes no value from a read that an ``rst_n`` may have met.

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
  loses its reset. Its 28 ``clk`` flops keep their clock and their load.
  They take the partition's word on the last cycle of a configuration read
  and the read multiplexer on the edge on which the core half takes a
  register read, and hold on every other edge.

The latched fail flags are the ones that ``BIST_RESULT[22:3]`` reads, and
their OR is what ``STATUS[16]`` reads. Neither the collar's flags, which a
failing read sets during the test, nor the latched flags held after ``D``
reach the set. The write range check is unchanged, since it never covered
``FLAGS``.

Without a reset, ``core_rdata`` is unknown from power-up until the first
read loads it. Nothing takes it before then. Its only reader is the AHB
half, which copies it into ``ahb_hrdata`` only on the edge that completes a
read, once the synchronized acknowledge is high while the request is. The
core half raises that acknowledge for a read on the same edge on which it
loads ``core_rdata``, for a register read and for a configuration read
alike. The acknowledge synchronizer resets to one, so no request rises
before an old acknowledge has fallen, and a read cannot complete on the
acknowledge of an earlier access. No output and no other register reads
``core_rdata``. In ECO 1's routed top none of the 28 flops is the last of
its chain, so ``scan_out`` does not show them with ``scan_en`` low either.
The reset check from X in ``eco2-checks`` watches every output on ECO 2's
RTL and netlist.

Layout
------

``make eco2`` is to take the change into ECO 1's routed top of release 1.3
in metal alone, on the spare cells that every level carries from release 1.3
on. No cell is added, removed, moved or resized. In release 1.3 the stage
stops in its repair with 16 pins over the slew limit, and ECO 2 has no
layout (``runs/irc_top_eco2.rst``): no net of ECO 1's layout carries the OR
of the fail flags, and the nets that do reach the register run 1.7 mm with no
spare buffer on the way.

Its plan, ``build/eco2/plan.txt``, recorded in ``runs/irc_top_eco2.rst``,
lists the existing nets that the change taps, the spare cells it uses and
their places. The taps are the OR of the fail flags before the latch, the
latch strobe, the take of a ``FLAGS`` write, write-data bit 1, bit 1 of the
core half's read multiplexer and the ``ID`` bits. If no net carries the OR
of the flags before the latch, the set is built from the D inputs of the
latched flags, whose OR is the value that ``STATUS[16]`` shows from ``D``,
and the plan lists the spare gates of that OR.

The new register is a spare ``sg13g2_sdfrbp_1``, which has an asynchronous
reset. The change moves that reset from the spare's tie net to the
synchronized core reset, so ``rst_n`` clears the bit as it asserts. Its scan
pins stay on the tie net. Its clock pin has hung on an ungated ``clk`` leaf
of the tree since the base layout, so the change touches no clock net.

The third edit changes no logic cell. The 28 flops keep their cells,
places and clock, and their reset pins are to leave the synchronized core
reset for a constant high, driven by spare inverters whose inputs sit on
tie-low nets of their own.

The ECO's sign-off, ``signoff/irc_top_eco2.toml``, times every mode at both
corners with the same limits as the top's, the new paths included.

Test
----

The bench checks each case of the interface table in the runs that
``tb/README.rst`` lists, and prints its id, C1 to C20. It sees the flop
through reads alone; the equivalence check of the routed top against the
patched RTL covers the flop's logic.

In ECO 2's bench the placements of ``reset_handshake`` run as the last step
of ``rst_core``, one of the twelve runs of ECO 2's sign-off, with the same
case lines, P1 to P5. ``make reset-handshake`` runs ``reset_handshake`` on
the released RTL and on ECO 1's and ECO 2's sources, and passes only when
the first two fail in exactly the 20 reads and ECO 2 passes every placed
case (``tb/README.rst``). In RUN-NAME the released RTL and ECO 1 each failed
in those 20 reads alone and ECO 2 passed all 92 placed cases.

Spare flops sit on no scan chain, so the chains keep their lengths and scan
does not test the new flop. A stuck-at-0 fault there hides a failure from
``FLAGS[1]``, though not from ``STATUS[16]`` and ``BIST_RESULT``, and no
register or TAP instruction can force a failing test on silicon. For pattern
generation the flop's output is an X source, held at 0 by its reset.

Weaknesses of ECO 2
-------------------

- ``FLAGS[1]``'s flop is not tested by scan, as above.
- ``FLAGS[1]`` keeps no SRAM identity.
- Firmware of release 1.2 that clears ``FLAGS[0]`` by writing all ones
  clears ``FLAGS[1]`` with it.
- Release 1.3's hand-off holds ECO 1 alone, so silicon of release 1.3 keeps
  the miss of the reads met in P4 or P5 until ECO 2's layout is made.
- The bench checks the phases P1 to P5 on LIMITS and CFG accesses. For
  ``FLAGS`` and ``BIST_START`` it places ``rst_n`` only where the write
  ends with ERROR.
