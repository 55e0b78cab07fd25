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
       periods), so that a core-domain access waiting in the AHB-Lite half
       ends with ERROR before the core leaves reset
   * - ``hclk``, ``hresetn``
     - in
     -
     - AHB-Lite clock, 100 MHz, and its reset, released on an ``hclk`` edge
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

AHB-Lite registers
------------------

Only word accesses (``ahb_hsize`` = 2) to word-aligned addresses are accepted.
IDLE and BUSY transfers get a zero-wait OKAY. Any other access to an address
below gets the two-cycle ERROR response and changes nothing, as does an access
to an address that is not listed, a write of a value outside a register's range
and a write to a read-only register. ``ahb_hburst`` and ``ahb_hprot`` are not
used.

``ID`` is held in the ``hclk`` domain and answers with no wait state. Every
other register lives in the core domain and is reached through a request and
acknowledge handshake. ``ahb_hreadyout`` stays low until the core half
answers. At the nominal clocks that takes 5 or 6 wait states for a register
access and for a configuration write, and 10 for a configuration read. A
core-domain access that directly follows another can take one wait state
more, because the handshake of the one before is still returning to zero.

The Reset column gives each register's value after ``rst_n``, which resets
every register below except ``ID``, a constant. ``hresetn`` and ``trst_n``
change none of them. Timing of the memory test bits of ``STATUS`` is in the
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
     - 0x49524301
     - identification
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
     - [0] overrun, sticky; writing 1 clears it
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
are stored, and reads return them zero-extended.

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
   * - ``rst_n`` asserted while a core-domain access waits
     - the access ends with ERROR; nothing is replayed after the reset
   * - ``hresetn`` asserted while a core-domain access waits
     - the AHB half forgets the access; the core half completes a write that it
       has already taken. The first access after the release waits until the
       core half has dropped the old request, so an old acknowledge never
       completes a new transfer.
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
       Update-DR, the solve is aborted and every flag cleared on ``C1 + 3``.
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

Memory test over AHB-Lite (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds two core-domain registers by an ECO on the routed top of
release 1.1 (``eco/change.rst``). Release 1.1 answers both offsets with ERROR.
Ports, TAP instructions and captures, every other register and the
partitions are unchanged.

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
     - ERROR, and no test runs after the reset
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
       test starts. One failing SRAM reads 0x000006 with its flag.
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
