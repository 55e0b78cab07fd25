Zigzag-IRC interface
====================

This document specifies what is seen at the ports and registers of
``irc_top`` and of the hardened partition ``irc_part``. The function behind
them is in ``doc/specification.rst``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, held low for at least 30 ns (three ``hclk``
       periods), so that the AHB-Lite half has dropped the request of a
       waiting core-domain access before the core leaves reset. The access
       ends with ERROR or OKAY by how far its handshake had come at the
       assertion (Requests that meet).
   * - ``hclk``, ``hresetn``
     - in
     -
     - AHB-Lite clock, 100 MHz, and its reset, released on an ``hclk`` edge
       that comes at least 30 ns after the assertion (Core and AHB resets
       together)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - IEEE 1149.1 test access port, ``trst_n`` asynchronous
   * - ``tdo``
     - out
     - ``tck``
     - changes on the falling edge of ``tck``
   * - ``frame_sync``
     - in
     - async
     - vertical blanking marker from the timing controller
   * - ``sinN_tdata[59:0]``, ``sinN_tvalid``, ``sinN_tuser``, ``sinN_tlast``
     - in
     - ``clk``
     - stripe N input, N = 0 to 3
   * - ``sinN_tready``
     - out
     - ``clk``
     - low only while the core is in reset
   * - ``soutN_tdata[59:0]``, ``soutN_tvalid``, ``soutN_tuser``, ``soutN_tlast``
     - out
     - ``clk``
     - stripe N output, no back-pressure
   * - ``scan_en``, ``test_mode``
     - in
     - static in a mode
     - scan shift enable and test mode
   * - ``scan_in[68:0]``, ``scan_out[68:0]``
     - in, out
     - ``clk``, ``hclk``
     - chains 16p to 16p+15 in partition p, 64 to 67 in the top's core
       domain, 68 in the AHB domain

Stripe streams
~~~~~~~~~~~~~~

A stripe input takes a beat in every cycle with ``tvalid`` and ``tready``
high. ``tready`` is high except while the core is in reset, from the
assertion of ``rst_n`` to the third ``clk`` rising edge after its release, so
the stream never stalls. The beat and pixel formats are in the specification.
The corrected beat leaves ``soutN`` after the fifth rising edge of ``clk`` that
follows the edge on which it was taken, with ``tuser`` and ``tlast`` carried
along. A beat taken while ``tready`` is low is dropped.

The timing controller must leave at least 16 idle cycles between the last beat
of a frame on any stripe and the rising edge of ``frame_sync``, and at least
64 between that edge and the next frame's first beat. ``frame_sync`` must be
high for at least three ``clk`` cycles. A shorter gap gives undefined gains
for the frames around it.

A line may end before ``W / 8`` beats. The applier forms the column values of
a line while the line before it streams, in a fetch that takes ``4 ncols +
10`` cycles (``ncols = W / 256``). Lines 0 and 1 are fetched after the frame
command. For a later line ``y``, let ``L`` be the ``clk`` edge that takes the
last beat of line ``y - 2``. The fetch of line ``y`` starts on ``L + 1``, or
when the fetch of line ``y - 1`` ends if that is later, and the values that
the first beat of line ``y`` needs are written 12 edges after the fetch
starts. The gains of line ``y`` are therefore exact when its first beat is
taken on ``L + 14`` or later and the edges that take the last beats of
successive lines are at least ``4 ncols + 10`` apart, so that each fetch
starts on ``L + 1``. Lines of ``W / 8`` beats meet both. The gains of a line
that comes sooner are free, and its beats still leave in order with
``tuser`` and ``tlast``. The moments of every beat are added whatever the line
lengths.

AHB-Lite registers
------------------

Only word accesses (``ahb_hsize`` = 2) to word-aligned addresses are accepted.
IDLE and BUSY transfers get a zero-wait OKAY. Any other access to an address
below gets the two-cycle ERROR response and changes nothing, as does an access
to an address that is not listed, a write of a value outside a register's range
and a write to a read-only register. ``ahb_hburst`` and ``ahb_hprot`` are not
used. The ERROR response starts at once for a wrong size, alignment or
address and for a write to a read-only register. It follows one wait state
for a write value out of range and for a core-domain access while the core is
in reset.

``ID`` is held in the ``hclk`` domain and answers with no wait state. Every
other register lives in the core domain and is reached through a request and
acknowledge handshake. ``ahb_hreadyout`` stays low until the core half
answers. At the nominal clocks that takes 5 or 6 wait states for a register
access and for a configuration write, and 10 for a configuration read. A
core-domain access whose address phase comes less than three idle ``hclk``
cycles after the previous core-domain access ends raises its request only
once the handshake of that access has returned to zero. Its request then
rises two or three ``hclk`` edges after its ``H1`` when it directly follows,
one or two edges after one idle cycle and at most one edge after two,
depending on the phase of ``clk`` against ``hclk``, and the access takes
that many wait states more.

The Reset column gives each register's value after ``rst_n``, which resets
every register below except ``ID``, a constant. ``hresetn`` and ``trst_n``
change none of them. Bits outside the fields read 0 and are ignored on write. Timing of the memory test bits of ``STATUS`` is in the
specification, section Memory test.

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
     - 0x49524302, with 0x495243 in [31:8] and the register-map revision,
       0x02, in [7:0]
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [0] solve enable, [5:4] partition that answers configuration reads
   * - 0x008
     - FRAME_SIZE
     - RW
     - 0x08700F00
     - [11:0] width, a multiple of 256 from 256 to 3840; [27:16] height, 64 to
       2176. Taken as a pair at the next ``frame_sync``.
   * - 0x00C
     - ACTIVE_SIZE
     - RO
     - 0x08700F00
     - the committed size, same layout
   * - 0x010
     - LIMITS
     - RW
     - 0x00000480
     - [7:0] sweep limit, 1 to 128; [10:8] pass limit, 1 to 4. Read by the
       sequencer at the start of each solve.
   * - 0x014
     - STATUS
     - RO
     - 0x00002400
     - [2:0] valid flags of ``u_blk0`` to ``u_blk2``, [5:3] accumulated
       flags, [6] solving, [7] overrun, [9:8] accumulate SRAM, [11:10] solve
       SRAM, [13:12] apply SRAM, [14] memory test busy, [15] memory test
       done, [16] memory test failed, the OR of the fail flags of the last
       completed test, set or cleared as done rises and kept while a new test
       runs
   * - 0x018
     - FLAGS
     - W1C
     - 0
     - [0] overrun, [1] memory test failed, both sticky.
       Writing 1 to a bit clears it. Bits 31 to 2 read 0 and are ignored on
       write, so no value is out of range. Firmware writes only the bits of
       the events it has handled, 0x1 after an overrun and 0x2 once it has
       recorded a memory failure, and never the value it read or all ones.
   * - 0x01C
     - LAST_SWEEPS
     - RO
     - 0
     - [15:0] sweeps of the last completed solve, all passes together
   * - 0x100 + 4a
     - CFG[a]
     - RW
     - see below
     - partition configuration word ``a``, a = 0x00 to 0x62

Writes to ``CFG[a]`` are broadcast to all four partitions. Reads return the
word of the partition selected in ``CTRL[5:4]``. Only the bits of each field
are stored, and reads return them zero-extended. Bits above a field's width
read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - a
     - Field
     - Bits
     - Reset
   * - 0x00 + 8 color + seg
     - overdrive base
     - 10
     - 128 seg
   * - 0x18 + 8 color + seg
     - overdrive slope
     - 8
     - 128
   * - 0x30 + 8 color + seg
     - square base
     - 12
     - 64 seg^2
   * - 0x48 + 8 color + seg
     - square slope
     - 10
     - 64 (2 seg + 1)
   * - 0x60
     - ``omega``, Q1.7
     - 8
     - 240 (1.875)
   * - 0x61
     - ``rscale``
     - 16
     - 128
   * - 0x62
     - ``thresh``, Q10.6
     - 16
     - 4

Color 0 is red, 1 green and 2 blue.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Access to a core-domain register while ``rst_n`` is asserted, or whose
       first data-phase ``hclk`` edge comes no later than the second ``hclk``
       rising edge after the core leaves reset, at most four ``hclk`` cycles
       after the release
     - ERROR; no request reaches the core
   * - ``rst_n`` asserted while a core-domain access waits, before its edge
       ``A1`` (below)
     - ERROR. The register holds its reset value after the reset, and
       nothing is replayed.
   * - ``rst_n`` asserted while a core-domain access waits, on ``A1`` or
       later
     - OKAY on ``A1 + 3``, a read with the word of ``V``. The register holds
       its reset value after the reset.
   * - ``hresetn`` asserted while a core-domain access waits
     - the AHB half forgets the access; the core half completes a write that it
       has already taken. The first access after the release waits until the
       core half has dropped the old request, so an old acknowledge never
       completes a new transfer, when ``hresetn`` keeps its least low time.
   * - ``hresetn`` and ``rst_n`` both asserted while a core-domain access
       waits, and the accesses after their releases
     - as Core and AHB resets together gives (below)
   * - ``FRAME_SIZE`` written during a frame
     - the new pair is committed at the next ``frame_sync``; the last write
       before it wins
   * - Table word written during a frame
     - beats estimated after the write use the new entry; the frame's moments
       mix both tables. Software writes tables in blanking.
   * - ``omega``, ``rscale``, ``thresh`` or ``LIMITS`` written during a solve
     - the running solve keeps the values it started with
   * - ``frame_sync`` during a solve
     - overrun: the solve is aborted, only the accumulate and solve roles swap,
       the apply SRAM keeps its gains, ``FLAGS[0]`` is set
   * - Memory test started during traffic
     - with ``C1`` the first ``clk`` edge after the ``tck`` edge that leaves
       Update-DR, the solve is aborted and every valid and accumulated flag
       cleared on ``C1 + 3``. A start changes neither ``FLAGS[0]`` nor
       ``FLAGS[1]``.
       Every beat taken on ``C1 + 4`` or later leaves at unity gain on all
       stripes, and a frame that overlaps the test is not solved.
   * - ``frame_sync`` during a memory test, first sampled on an edge from
       ``C1 + 1`` to the second edge before done rises
     - the roles rotate and nothing is solved. The frame that follows is not
       solved either. On ``C1 + 1`` the frame command meets the start pulse,
       which keeps it from starting a solve.
   * - Start while the memory test runs
     - ignored when its ``C1`` comes on or before the second edge before done
       rises. A later one starts a new test.
   * - ``FLAGS`` cleared in the cycle that an overrun sets it
     - the flag stays set

Register writes meet a frame command as listed below, with ``W`` the ``clk``
edge on which the core half takes the write (Core reset during a core-domain
access) and ``S`` the first ``clk`` edge that samples ``frame_sync`` high
(specification, frame_sync during the test).

- An overrun sets ``FLAGS[0]`` on ``S + 2``, with its frame command, so a
  clear whose ``W`` is ``S + 1`` leaves it set.
- A ``FRAME_SIZE`` write with ``W`` on or before ``S + 1`` is committed by
  that ``frame_sync``, a later one by the next.
- A ``CTRL[0]`` write with ``W`` on or before ``S + 1`` decides the solve of
  that frame command.
- A ``LIMITS``, ``omega``, ``rscale`` or ``thresh`` write with ``W`` on or
  before ``S + 2`` is used by the solve that starts at that frame command, a
  later one by the next solve.

Core reset during a core-domain access
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core-domain access waits while its request crosses to the core half and
the acknowledge crosses back. Let ``V`` be the ``clk`` edge on which the core
half answers. For a register access and a configuration write, ``V`` is the
edge on which the core half takes the access, ``W = E1 + 2``, with ``E1`` the
first ``clk`` edge after ``H1``. A configuration read is taken on ``W`` and
answered on ``W + 5``, once the partition's word has arrived. Let ``A1`` be
the first ``hclk`` edge after ``V``. Without a reset the access ends on
``A1 + 3``. These edges are exact in RTL simulation when ``H1`` lies 1 ns or
more from every ``clk`` edge and ``V`` 1 ns or more from every ``hclk`` edge,
for an access that comes three or more idle ``hclk`` cycles after the
previous core-domain access ends. A closer access raises its request later,
by the figures of the section AHB-Lite registers, and ``E1`` then counts from
the ``hclk`` edge on which the request rises.

The outcome depends on where the assertion of ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 6 24 46 24

   * - #
     - ``rst_n`` asserted
     - Handshake at the assertion
     - Outcome
   * - P1
     - after ``H1``, before ``E1``
     - the core half has not sampled the request
     - ERROR
   * - P2
     - from ``E1`` to ``V``
     - the request is in the core half's synchronizer, or a configuration
       read waits for the partition's word
     - ERROR
   * - P3
     - from ``V`` to ``A1``
     - the core half has taken the access and raised its acknowledge, which
       no ``hclk`` edge has sampled yet. A write has taken effect.
     - ERROR
   * - P4
     - from ``A1`` to ``A1 + 1``
     - the acknowledge is in the AHB half's synchronizer
     - OKAY on ``A1 + 3``
   * - P5
     - from ``A1 + 1`` to ``A1 + 2``
     - the acknowledge has reached the AHB half, which ends the access
     - OKAY on ``A1 + 3``
   * - P6
     - from ``A1 + 2`` to ``A1 + 3``
     - the AHB half has ended its wait on ``A1 + 2``, and a read has its
       word in ``ahb_hrdata``
     - OKAY on ``A1 + 3``

An ERROR response starts on the third ``hclk`` edge after the assertion, and
the access ends on the fifth. An OKAY read carries the word of ``V``. For a
register read that is the register's value as it stood after
``E2 = V - 1``, which the core half's read data register takes on ``V``.
For a configuration read it is the partition's word, taken on
``V = W + 5``. After the reset every register reads its reset value, in
every phase, and nothing of the access is replayed when the core leaves
reset.

These outcomes hold for every core-domain register, and an OKAY read
carries all 28 bits of the word of ``V``, bits 27:16 among them. For
the registers whose word a frame size or a memory test sets:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Register
     - Read met in P4 to P6, the word of ``V``
     - Read after the reset
   * - ``FRAME_SIZE``
     - the size last written, height in bits 27:16
     - 0x08700F00
   * - ``FLAGS``
     - both flags as they stood after ``E2``, ``FLAGS[1]`` set by a failing
       test
     - 0
   * - ``STATUS``
     - as after ``E2``, with done in bit 15 and the failure of the last
       completed test in bit 16
     - 0x00002400
   * - ``BIST_RESULT``
     - as after ``E2``, with done, any fail and the latched fail flags,
       which reach bit 22
     - 0

A ``FLAGS`` or BIST_START write met in P1 to P3 ends with ERROR and one met
in P4 to P6 with OKAY on ``A1 + 3`` (case C16, and the row of ``rst_n``
while a BIST_START write waits in Memory test over AHB-Lite). After the
reset ``FLAGS`` reads 0 in every phase. BIST_RESULT reads 0 in every phase
too, since the reset stops the test that a BIST_START write met from its
``V`` on has started, and no test runs after it.

A read met in P4 or P5 returns the word of ``V`` because the core half's
read data register, from which the AHB half takes the word on ``A1 + 2``, is
outside the core reset. A read met in P6 returns it because ``rst_n`` does
not touch ``ahb_hrdata``. An assertion within 1 ns of ``A1 + 2`` therefore
gives the same outcome whether it falls in P5 or in P6.

These outcomes follow from the rule that no port accepts a transfer while the
logic behind it is in reset (specification, Resets). From ``A1`` on, the core
half took and answered the access while it was out of reset, so the access
ends with OKAY, and the reset then clears the register as it clears every
other. Before ``V`` the core half has not taken the access, which ends with
ERROR. From ``V`` to ``A1`` the reset clears the acknowledge before the AHB
half sees it, so the access ends with ERROR too. The reset clears a write
taken there with everything else, so an ERROR never leaves a written value
behind.

The edges move with the phase of ``clk`` against ``hclk``, which we give as
the lead of ``E1`` over ``H1``. With ``T`` = 8.695 ns, the ``clk`` period,
``V`` lies the lead plus ``2T`` after ``H1`` for a register access or a
configuration write, and the lead plus ``7T`` after it for a configuration
read. The rule of exact edges needs a lead from 1.0 to 7.695 ns. For a
register access or a configuration write it also leaves out leads from 1.61
to 3.61 ns, where ``V`` lies within 1 ns of the second ``hclk`` edge after
``H1``.

.. list-table::
   :header-rows: 1

   * - Access
     - Lead
     - Wait states
     - ``A1``
   * - register access, configuration write
     - 1.0 to 1.61 ns
     - 5
     - ``H1`` + 20 ns
   * - register access, configuration write
     - 3.61 to 7.695 ns
     - 6
     - ``H1`` + 30 ns
   * - configuration read
     - 1.0 to 7.695 ns
     - 10
     - ``H1`` + 70 ns

So for every phase, an assertion before the second edge after ``H1`` ends a
register access or a configuration write with ERROR, and one after the third
edge with OKAY, as long as the access still waits. Between the two, the
access ends with ERROR at six wait states, where the assertion falls in P2
or P3, and with OKAY at five, where it falls in P4.

A phase can be placed only where it is longer than 2 ns, so that the
assertion lies 1 ns clear of both its edges. P1 is as long as the lead. P3
is 2.61 ns less the lead at five wait states, 12.61 ns less the lead at six
and 9.135 ns less the lead for a configuration read. At five wait states
neither P1 nor P3 can be placed, and these cases are not checked. Nor is a
configuration read's P3 at a lead above 7.135 ns.

The bench's run ``reset_handshake`` places P1 to P5 by their ids for a
LIMITS write, a LIMITS read, a CFG write and a CFG read at five leads, and
checks each outcome of the table above (``tb/README.rst``). The design's bench,
the locked bench with ``tb/bench.patch`` applied (``checks/bench.mk``),
places the registers of the table above as well, in P1 to P6.

.. list-table::
   :header-rows: 1

   * - Lead
     - Register access, configuration write
     - Configuration read
   * - 1.3 ns
     - 5 wait states. P2, P4 and P5 placed, P1 and P3 not.
     - P2 to P5 placed, P1 not.
   * - 4.0, 5.3 and 6.6 ns
     - 6 wait states. P1 to P5 placed.
     - P1 to P5 placed.
   * - 7.5 ns
     - 6 wait states. P1 to P5 placed.
     - P1, P2, P4 and P5 placed, P3 not.

Of the 100 cases, four accesses at five leads in five phases, 92 are placed.
The eight not placed are P1 of all four accesses at 1.3 ns, P3 of the
LIMITS write, the LIMITS read and the CFG write at 1.3 ns, and P3 of the CFG
read at 7.5 ns. These accesses are not placed in P6.

The design's bench adds 84 cases in P1 to P6: FRAME_SIZE reads at the five
leads, with a size for each lead that sets and clears every bit of 27:16
between them, reads of ``FLAGS``, ``STATUS`` and BIST_RESULT and BIST_START
writes at 1.3 and 6.6 ns, and ``FLAGS`` writes of 0x2 at 6.6 ns. Each access
of ``FLAGS``, ``STATUS`` and BIST_RESULT follows a failing memory test that
sets ``FLAGS[1]``, ``STATUS[16]`` and a fail flag in bits 16 to 22 of
BIST_RESULT. The 10 cases not placed are P1 and P3 at 1.3 ns, as for the
LIMITS accesses, so the run places 166 cases in all.

An assertion within 1 ns of ``A1`` may end the access either way. One within
1 ns of ``V`` may or may not let a write take effect, and the access ends
with ERROR. When ``V`` lies within 1 ns of an ``hclk`` edge, ``A1`` may be
that edge or the next, and in the second case the access takes one wait state
more.

In the netlist the request may cross one ``clk`` period later, so ``V`` may
come one ``clk`` edge after the RTL rule's and ``A1`` one ``hclk`` edge
after it. An assertion placed by the RTL rule may then fall one phase
earlier. The netlist may show these outcomes, by the phase of the RTL rule:

- P1 to P3: ERROR.
- P4: ERROR, or OKAY on ``A1 + 3``.
- P5 and P6: OKAY on ``A1 + 3`` or ``A1 + 4``.

An OKAY read then carries the word of the netlist's own ``V``. An assertion
less than 1 ns after ``V`` can clear the registers behind the read
multiplexer while the read data register takes them, so the word of ``V``
is given only for an assertion 1 ns or more after ``V``. An OKAY read met
closer needs ``A1`` within 1 ns of ``V``, outside the rule of exact edges,
and may carry a mix of the word and the values that the reset gives those
registers.

Whatever the response, every register holds its reset value after the
reset. A write met in P4 to P6 ends with OKAY, and the reset then undoes it.
A met read looks like any other. No register records an ``rst_n`` and the
block has no interrupt, so firmware learns of an ``rst_n`` from the system
that drives it and programs the registers again after each one.

Core and AHB resets together
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``hresetn`` resets the AHB half and ``rst_n`` the core half, each as it
does alone (specification, Resets). Where they meet, the AHB half's
synchronizers join them. ``hresetn`` sets the acknowledge synchronizer to 1
and the synchronizer of the core reset to "in reset", and both take their
inputs again from ``G1``, the first ``hclk`` edge after ``G0``, the edge on
which ``hresetn`` is released. ``R2`` and ``Q2`` are the edges of the
specification, Core reset. The bench's run ``reset_handshake`` checks each
row by its id in the design's bench (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 58

   * - #
     - Case
     - Outcome
   * - M1
     - ``hresetn`` and ``rst_n`` both asserted while a core-domain access
       waits, in either order or at once, the second before the access ends
     - no response, as with ``hresetn`` alone, also for a read that
       ``rst_n`` alone would end with OKAY and its word (P4 to P6). The
       AHB-Lite outputs are those of ``hresetn`` from its assertion.
   * - M2
     - A core-domain access whose address phase comes after the ``hresetn``
       release while ``rst_n`` is still low
     - ERROR, and no request reaches the core. An access sampled on ``G1``
       starts its ERROR response on ``G3`` and ends on ``G5``, since it
       waits for the acknowledge synchronizer to leave its reset value. A
       later one starts it on its ``H1``. ``ID`` answers with no wait state.
   * - M3
     - The first core-domain accesses after both releases, in either order
       or together
     - An access sampled on ``G1`` ends with OKAY and its own word when
       ``Q2`` comes no later than ``G2``, that is, when ``R2`` comes before
       ``G1``. Its request rises on ``G3``, so it takes one wait state more
       than usual. When ``Q2`` comes later it ends with ERROR on ``G5``.
       Every later access ends with ERROR when its ``H1`` comes no later
       than ``Q2``, as after ``rst_n`` alone, and as usual otherwise. Every
       register reads its reset value.
   * - M4
     - ``hresetn`` while a core-domain access waits, ``G0`` 30 ns or more
       after the assertion
     - the first access after the release returns its own word and ends as
       after ``hresetn`` alone, never on the acknowledge of the dropped
       access
   * - M5
     - A shorter ``hresetn`` pulse
     - outside the specified use. An access after the release may end with
       OKAY on the acknowledge of the dropped access (below).

So the rule of ``hresetn`` alone holds when ``rst_n`` is released first and
the core leaves reset before ``G1``, and the rule of ``rst_n`` alone when
``hresetn`` is released first or both are released together. The one access
that neither rule gives is one sampled on ``G1`` when ``Q2`` is ``G2``,
which ``rst_n`` alone would end with ERROR, and which ends with OKAY because
its request waits until ``G3``.

The least low time of ``hresetn`` follows from the two synchronizers. The
AHB half drops its request at the assertion, but the core half's request
synchronizer holds it for two more ``clk`` edges. The core half may still
take the access on the second ``clk`` edge after the assertion and raise its
acknowledge. An access whose request has reached that synchronizer when
``hresetn`` is asserted is taken whole, as the master wrote it, because
``hresetn`` leaves the access's address, write flag and data as they stand:
a write takes effect, and a read changes nothing. An access whose request
has not reached it is not taken. The core half lowers the acknowledge on the
third edge at the latest,
``3T`` = 26.1 ns after the assertion with ``T`` = 8.695 ns. An access
sampled on ``G1`` raises its request on ``G3`` only when the acknowledge was
low on ``G1``, and then ends as soon as the acknowledge synchronizer shows
it high. An old acknowledge ends it only when it is low on ``G1`` and high
on ``G2`` or later, and an acknowledge that has fallen before
``G2 = G0 + 2Th`` cannot, with ``Th`` = 10 ns. In RTL simulation ``G0``
therefore has to come at least ``3T - 2Th`` = 6.1 ns after the assertion. In the netlist the
dropped request may reach the core half one ``clk`` period later and the
acknowledge may reach the AHB half one ``clk`` period later, which gives
``5T - 2Th`` = 23.5 ns. We ask for 30 ns, three ``hclk`` periods, as for
``rst_n``. The figure holds at the clocks of Top ports for every phase of
``clk`` against ``hclk``, and for any longer ``hclk`` period, since
``5T - 2Th`` falls as ``Th`` grows.

A pulse whose ``G0`` comes sooner is outside the specified use. In RTL
simulation an old acknowledge can then end the next access when the
assertion comes after the ``clk`` edge two before the dropped access's ``V``
and ``G0`` less than ``3T - 2Th`` = 6.1 ns after that edge. In the netlist
the window widens by up to two ``clk`` periods. The next access then ends
with OKAY on that acknowledge before the core half has taken it, a read with
the word in the core half's read data register, which holds the word that
the dropped access read, or for a dropped write the word of the read before
it. The core half then takes the new access after the AHB half
has ended it, so a write can still take effect after its OKAY, and
acknowledges it once more. An access that follows at once may end on that
acknowledge too, a read with the word of the access before.

The bench places the first case for a LIMITS read at a lead of 6.6 ns, with
``hresetn`` falling 1 ns after ``E1`` and ``G0`` the next ``hclk`` edge,
about 3.5 ns later. The FRAME_SIZE read whose address is sampled on ``G2``,
the first that its master can drive, ends with OKAY on ``G5`` and returns
the LIMITS word, and a read 1 us later returns its own word. The write after a short
pulse and the access that follows at once are not placed.

Memory test over AHB-Lite
~~~~~~~~~~~~~~~~~~~~~~~~~

Two core-domain registers start the memory test and read its result over
AHB-Lite, beside ``BIST_CTRL`` and ``BIST_STATUS`` of the TAP.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x020
     - BIST_START
     - WO, reads 0
     - 0
     - [0] write 1 to start the memory test. A write of 0 does nothing. A
       write with any of bits 31 to 1 set is out of range: ERROR, no test.
   * - 0x024
     - BIST_RESULT
     - RO
     - 0
     - the layout of ``BIST_STATUS`` with core-domain values: [0] busy, [1]
       done, [2] any fail, [22:3] fail flags, SRAM k of partition p in bit
       3 + 5p + k. Bits [22:2] read the flags latched on ``D`` while done is
       set and zero otherwise. Bits 31 to 23 read 0.

A start over AHB-Lite runs the same test as one through ``BIST_CTRL``. With
``H1`` the write's first data-phase ``hclk`` edge and ``E1`` the first ``clk``
edge after it, the core half takes the write on ``E1 + 2``, which is the
start's ``C1``: busy rises on ``C1 + 2``, the stripes go to unity on
``C1 + 4`` and done rises on ``D = C1 + 81,927``, exact in RTL simulation when
``H1`` lies at least 1 ns from every ``clk`` edge (``E1 + 3`` is possible in
the netlist). ``BIST_RESULT`` reads busy when ``C1 + 2 <= E2 <= D - 1`` and
done from ``E2 = D`` until the next start's ``C1 + 2``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB-Lite and TAP starts with the same ``C1``
     - one test. The TAP's request is acknowledged.
   * - Any start, over either port, whose ``C1`` comes from a running test's
       ``C1 + 1`` to its ``D - 2``
     - acknowledged and ignored (OKAY). ``D`` counts from the first start. A
       start on ``D - 1`` or later begins a new test.
   * - ``BIST_START`` or ``BIST_RESULT`` while ``rst_n`` is asserted, or with
       ``H1`` no later than the second ``hclk`` edge after the core leaves
       reset
     - ERROR, no test
   * - ``rst_n`` while a ``BIST_START`` write waits
     - ERROR when the assertion comes before the write's ``A1`` and OKAY on
       ``A1 + 3`` from ``A1`` on (Requests that meet). A write met from its
       ``V`` on has started a test on ``V``, its ``C1``, and the reset stops
       it. So no test runs after the reset, and ERROR means that none does.
   * - ``rst_n`` during a test started over AHB-Lite
     - the test stops. ``BIST_RESULT``, ``BIST_STATUS`` and ``STATUS[16:14]``
       read 0 until a test starts. Busy and done both 0 after an OKAY start
       mean the test was lost.
   * - ``hresetn`` alone while a ``BIST_START`` write waits
     - the AHB half forgets the access. If the core half had taken it, the
       test runs, and ``BIST_RESULT`` after the release shows busy or done.
   * - ``hresetn`` alone during a test
     - the test runs to its end. ``BIST_RESULT`` reads it after the release.
   * - ``trst_n`` alone during a test started over AHB-Lite
     - the test runs to its end. ``BIST_STATUS`` shows it once an
       instruction scan selects it again.
   * - How long the result stays readable
     - from ``D`` until the next start's ``C1 + 2`` or ``rst_n``

Memory-test failure flag and ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``FLAGS[1]`` holds a failed memory test until firmware clears it, and ``ID``
reads 0x49524302, register-map revision 2. ``ID[7:0]`` only increases from
one register map to the next. Firmware uses ``FLAGS[1]`` when ``ID[31:8]``
reads 0x495243 and ``ID[7:0]`` reads 2 or more. ``IDCODE`` captures
0x1001C001 whatever the register map, because it names the part to a tester.
Parts of revision 1 have no ``FLAGS[1]``, and some of them no ``BIST_START``
and ``BIST_RESULT`` either (``doc/releases.rst``).

Setting and clearing
^^^^^^^^^^^^^^^^^^^^

``FLAGS[1]`` records that a memory test failed since the last clear or
``rst_n``. It is set only on a test's ``D``, by the strobe that latches the
fail flags as done rises, when the OR of the flags being latched is 1. That
OR is the value that ``STATUS[16]`` shows from ``D``. The collar's flags,
which a failing read sets during the test, and the latched flags held after
``D`` never set it, and a test whose latched flags are all zero leaves it as
it is. Either port may have started the test, and the flag does not tell
which.

A ``FLAGS`` write with bit 1 set clears the flag on ``W``, the ``clk`` edge
on which the core half takes the write. When a set and a clear fall on the
same edge, the set wins. ``rst_n`` clears the flag as it asserts. A start,
a passing test, ``hresetn`` and ``trst_n`` leave it as it is.

The flag keeps no SRAM identity. Which SRAM failed is kept only in the fail
flags of ``BIST_RESULT``, which hold until the next test completes and read
as zero while it runs, so once a later test has started firmware knows that
some test failed but not where.

Edges
^^^^^

Edges are named as in the specification, Memory test. For a ``FLAGS``
access, ``H1`` is its first data-phase ``hclk`` edge, ``E1`` the first
``clk`` edge after ``H1`` and ``E2 = E1 + 1``. The core half takes a write on
``W = E1 + 2``, and a read returns ``FLAGS`` as it stands after ``E2``. Both
are exact in RTL simulation when ``H1`` lies at least 1 ns away from every
``clk`` edge and the access comes three or more idle ``hclk`` cycles after
the previous core-domain access ends. A closer access raises its request
later, by the figures of the section AHB-Lite registers, and ``E1`` then
counts from the ``hclk`` edge on which the request rises. In the netlist the
request may cross one ``clk`` period later, so ``W`` and ``E2`` may each be
one edge later.

At the ports the flag is seen only through reads:

- A read whose ``E2`` is a failing test's ``D`` or later shows 1. It is the
  same read that first shows ``STATUS[16]`` and ``BIST_RESULT[2]``.
- A read whose ``E2`` is a clear's ``W`` or later shows 0, unless a failing
  ``D`` lies from ``W`` to ``E2``.

The flop goes to 1 on a failing ``D``, to 0 on the ``W`` of a write with bit
1 set that is no failing ``D``, and holds on every other edge. The bench sees
it through reads alone, in the windows above. In the netlist a write whose
``W`` by the RTL rule lies within one edge of a failing ``D`` may leave the
flag at 0 or at 1, and the gate-level runs accept both.

Firmware
^^^^^^^^

The write rule of the ``FLAGS`` row matters because a write of the value
read, or of all ones, clears an event that firmware has not handled.
Firmware written for revision 1 that clears ``FLAGS[0]`` by writing all ones
clears ``FLAGS[1]`` with it. This is a known hazard of running such firmware
on this part.

The set wins over a clear on the same edge because no read before the write
can have shown a failure whose ``D`` is the clear's ``W``. A failure whose
``D`` falls between the firmware's read and ``W`` is cleared with the one it
read, and this sequence finds it:

#. Read ``FLAGS``. If bit 1 is set, record a memory failure.
#. Write 0x2.
#. Read ``BIST_RESULT``. Done with any fail means that the last completed
   test failed, maybe after the read of step 1, and firmware records it as a
   failure, which may repeat the one of step 1. Busy means that a newer test
   runs, and ``STATUS[16]`` then still shows the result of the test before.

Cases
^^^^^

The bench checks every row by the id in its first column, in the runs that
``tb/README.rst`` lists for it, and prints the id with its verdict. C16 is
checked from its ``A1`` on by ``reset_handshake`` alone, which meets
``FLAGS`` writes in P1 to P6.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - #
     - Case
     - Outcome
   * - C1
     - ``ID`` read, also while ``rst_n`` is asserted
     - 0x49524302 with no wait state
   * - C2
     - A failing test started through ``BIST_CTRL``, through
       ``BIST_START``, or through both with the same ``C1``
     - reads with ``E2 <= D - 1`` show ``FLAGS[1]`` as it was, reads with
       ``E2 >= D`` show 1. There is one test and one ``D``, with ``C1`` the
       first ``clk`` edge after ``Tu`` or ``E1 + 2`` of the write, also when
       a ``trst_n`` follows ``C1`` or the TAP's start waited through
       ``rst_n`` (``C1 = R3``).
   * - C3
     - A failing read during a test, before its ``D``
     - reads with ``E2 <= D - 1`` show ``FLAGS[1]`` as it was, although the
       collar's flag is set
   * - C4
     - A test whose latched fail flags are all zero
     - ``FLAGS[1]`` reads as before the test. After a failing test it still
       reads 1, while ``STATUS[16]`` reads 0 and ``BIST_RESULT`` 0x000002
       from ``E2 = D``.
   * - C5
     - Two failing tests with a clear between them
     - reads with ``E2`` from the clear's ``W`` to the second ``D - 1`` show
       0 and reads with ``E2 >= D`` of the second test 1, while
       ``STATUS[16]`` reads 1 throughout
   * - C6
     - A start over either port, also during traffic, while ``FLAGS[0]`` or
       ``FLAGS[1]`` is 1
     - the start leaves both flags. Reads with ``E2 >= C1 + 3`` show them as
       before the start until the test's ``D``.
   * - C7
     - A ``BIST_START`` write that waits while a running test reaches a
       failing ``D``
     - reads with ``E2 >= D`` show 1. The start is ignored when its ``C1``
       comes on or before ``D - 2`` and starts a new test when it comes on
       ``D - 1`` or later, and ``FLAGS[1]`` reads 1 through that test,
       whatever its result.
   * - C8
     - A write of 0x2 whose ``W`` comes before a failing ``D``
     - reads with ``W <= E2 <= D - 1`` show 0, reads with ``E2 >= D`` show 1
   * - C9
     - A write of 0x2 whose ``W`` is a failing ``D``
     - OKAY, and every read after it shows 1
   * - C10
     - A write of 0x2 whose ``W`` comes after a failing ``D``
     - reads with ``D <= E2 <= W - 1`` show 1, reads with ``E2 >= W`` show 0
       until the next failing ``D``. ``STATUS[16]`` shows the failure until
       the next test's ``D`` and ``BIST_RESULT`` until the next start's
       ``C1 + 2``.
   * - C11
     - Writes of 0x0, 0x1 and 0x3
     - each bit written 1 clears its own flag and a bit written 0 leaves it.
       ``FLAGS[1]`` acts as for 0x2, and ``FLAGS[0]`` reads 0 from
       ``E2 = W + 1`` unless an overrun sets it on ``W + 1`` or later. 0x0
       changes nothing.
   * - C12
     - A write with any of bits 31 to 2 set
     - OKAY. Bits 31 to 2 are ignored and bits 1 and 0 act as written, so
       0xFFFFFFFF clears both flags.
   * - C13
     - ``rst_n`` asserted before the ``D`` of a failing test
     - the test stops and has no ``D``. ``FLAGS[1]``, ``BIST_RESULT`` and
       ``STATUS[16:14]`` read 0 after the reset.
   * - C14
     - ``rst_n`` asserted within 1 ns of that ``D``
     - ``FLAGS[1]`` may or may not be set on ``D``, and the reset clears it
       in both cases. An access that the assertion meets before its ``A1``
       ends with ERROR, and a read met from its ``A1`` on shows ``FLAGS`` as
       it stood after its ``E2``, which comes before ``D``. So no read tells
       the two apart, and ``FLAGS[1]`` reads 0 after the reset.
   * - C15
     - ``rst_n`` asserted after that ``D``
     - reads with ``E2 >= D`` whose ``A1`` comes before the assertion show
       1, and reads whose ``H1`` comes after ``Q2`` show 0
   * - C16
     - ``rst_n`` while a ``FLAGS`` write waits
     - ERROR when the assertion comes before the write's ``A1`` and OKAY on
       ``A1 + 3`` from ``A1`` on (Requests that meet). ``FLAGS[1]`` reads 0
       after the reset in both cases.
   * - C17
     - A ``FLAGS`` write whose ``H1`` comes no later than ``Q2`` after
       ``rst_n``
     - ERROR. No request reaches the core half, so the write clears neither
       bit. ``FLAGS[1]`` reads 0 from the reset until a failing ``D``.
   * - C18
     - ``hresetn`` alone while a ``FLAGS`` write with bit 1 set waits, after
       a failing test
     - the AHB half forgets the write, which the core half may or may not
       have taken, and both outcomes are allowed. A later read shows 0 if it
       was taken and 1 if not, and ``STATUS[16]`` and ``BIST_RESULT`` show
       the failure in both. The bench records the outcome and checks that
       ``FLAGS``, ``STATUS`` and ``BIST_RESULT`` agree with it.
   * - C19
     - ``hresetn`` or ``trst_n`` alone while ``FLAGS[1]`` is 1
     - ``FLAGS[1]`` stays 1, since neither reset reaches the core half
   * - C20
     - A ``FLAGS`` read in the first ``hclk`` cycle after ``hresetn`` is
       released, with ``FLAGS[1]`` at 1
     - one wait state more than an access long after the release, since its
       request waits for the acknowledge synchronizer to leave its reset
       value. The read shows 1.

Test access port
----------------

The instruction register is 4 bits long and captures 0101. Test-Logic-Reset
selects IDCODE. ``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE in the
instruction register and clears the data shift register and a start request
not yet taken. ``tdo`` is low outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Captures
   * - IDCODE
     - 0010
     - 32 bits
     - 0x1001C001
   * - BIST_CTRL
     - 1000
     - 1 bit. Update-DR with 1 starts the memory test.
     - 0
   * - BIST_STATUS
     - 1001
     - 23 bits: [0] busy, [1] done, [2] any fail (the OR of the fail flags),
       [22:3] fail flags, SRAM k of partition p in bit 3 + 5p + k, set by a
       failing read through either port
     - busy and done as they stood two ``tck`` edges before the capture, the
       fail bits of the last completed test while done is set and zero
       otherwise, also while a test runs. 0x000000 after ``rst_n`` until a
       test starts. A capture within two ``tck`` edges of the ``rst_n``
       assertion, while the TAP's copy of done is still set, shows the last
       completed test. One failing SRAM reads 0x000006 with its flag.
   * - BYPASS
     - 1111 and every other code
     - 1 bit
     - 0

The SRAM order in a partition is ``u_blk0``, ``u_blk1``, ``u_blk2``,
``u_red``, ``u_black``. The start request is held in the ``tck`` domain until
the core domain acknowledges it, so ``trst_n`` never repeats a start. The
core's synchronizer takes the request on ``C1``, the first ``clk`` rising edge
after the ``tck`` edge that leaves Update-DR. A ``trst_n`` asserted before
``C1`` withdraws it, because the request register is reset with the TAP, and
one asserted later leaves the test to run. A start whose ``C1`` comes on or
before the second ``clk`` edge before done rises is acknowledged and ignored.
At the rated clocks the core acknowledges on ``C1 + 2``, before the next
rising edge of ``tck``, and the TAP drops the request on the third rising edge
of ``tck`` after the edge that leaves Update-DR, once the acknowledge has
passed its two-flop synchronizer. ``tck`` must therefore run for at least
these three rising edges after the Update-DR of a start. A start still held at an ``rst_n`` assertion is taken
again once the core leaves reset, also one that has already run.
The timeline of the test, the sampling of busy and done and their exact
conditions are in the specification, section Memory test.

Partition ports
---------------

All partition inputs are registered at the partition edge and all outputs
come from registers, so each crossing of the top takes exactly one cycle.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Side
     - Ports
   * - ``sin_``
     - north, west part
     - ``tdata[59:0]``, ``tvalid``, ``tuser``, ``tlast`` in, ``tready`` out
   * - ``sout_``
     - south, west end
     - ``tdata[59:0]``, ``tvalid``, ``tuser``, ``tlast`` out
   * - ``xw_``, ``xe_``
     - south end of the west and east edges
     - ``tx_data[15:0]``, ``tx_row[5:0]``, ``tx_valid`` out, ``rx_`` the same in
   * - ``cfg_``, ``seq_``, ``bist_``, ``part_id``, ``clk``, ``rst_n``
     - west, north of ``xw_``
     - configuration bus, sequencer commands and flags, memory test bus
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - scan

Configuration bus. ``cfg_wr`` and ``cfg_rd`` are one-cycle strobes with
``cfg_addr[6:0]`` and ``cfg_wdata[15:0]``. After ``cfg_rd`` is sampled on edge
``n``, ``cfg_rdata[15:0]`` holds the word from edge ``n + 3`` until the next
read.

Sequencer bus. ``seq_cmd_valid`` strobes ``seq_cmd[2:0]`` for one cycle, with
``seq_last`` marking the last pass. ``seq_abort`` is a one-cycle strobe that
returns every unit to idle within four cycles. ``seq_acc_sel``,
``seq_slv_sel``, ``seq_app_sel``, ``seq_app_valid``, ``seq_ncols[3:0]``,
``seq_nrows[5:0]`` and ``seq_last_lines[6:0]`` change only with the frame
command, except that ``seq_app_valid`` falls as soon as a memory test starts.
``seq_done`` pulses once for each command other than the frame
command, ``seq_conv`` pulses with the ``seq_done`` of a black half when the
sweep converged, and ``seq_frame_done`` pulses once the accumulator has
written the last record of a complete frame.

.. list-table::
   :header-rows: 1

   * - ``seq_cmd``
     - Command
   * - 0
     - frame: roles and size of the new frame take effect
   * - 1
     - clear the drop words
   * - 2
     - start of a solve: latch ``omega``, ``rscale`` and ``thresh``
   * - 3
     - current walk
   * - 4
     - red half sweep
   * - 5
     - black half sweep
   * - 6
     - gain walk
   * - 7
     - apply walk

Memory test bus. ``bist_active`` selects partition ``bist_part[1:0]``, and
each cycle carries one operation (``bist_op``: 0 idle, 1 write, 2 read) at
``bist_addr[8:0]`` on port ``bist_port`` (0 A, 1 B). The data of bit ``i`` is
``bist_val ^ (bist_bg & (bist_addr[0] ^ i[0]))``. ``bist_clear`` clears the
sticky fail flags of every partition. ``bist_fail[4:0]`` returns them.

Edge exchange. A ``tx_valid`` cycle carries a 16-bit drop or gain with its
mesh row. The top delivers it to the neighbour's ``rx_`` ports three cycles
later. The outer ``rx_`` ports of ``u_part0`` and ``u_part3`` are tied to zero.
