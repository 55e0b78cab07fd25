Zigzag-IRC specification
========================

Zigzag-IRC cancels the supply-mesh drop of a 3840x2160, 60 Hz OLED panel.
The panel is cut into four vertical stripes of 960 pixels, and each stripe is
handled by one partition, ``irc_part``. The four identical partitions sit
under one top, ``irc_top``, in IHP SG13G2. We accumulate the load of frame N,
solve the mesh drop during frame N+1 and apply the resulting gains to frame
N+2.

The ports and registers are specified in ``doc/interface.rst``. This document
gives the function, the number formats that the reference model and the RTL
share bit for bit, the clocks and resets, the floorplan and the budgets.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, planned
     - Cells, first synthesis
     - Macros
   * - partition
     - ``irc_part``
     - ``u_part0`` to ``u_part3``
     - 36,000
     - 35,559
     - 3 x RM_IHPSG13_1P_512x64_c2_bm_bist, 2 x RM_IHPSG13_2P_512x32_c2_bm_bist
   * - top
     - ``irc_top``
     -
     - 3,000 of its own
     - 2,838
     - the four partitions

The plan began at 20,000 cells a partition and 12,000 in the top. The first
synthesis of the full RTL, with every register kept, gave 35,559 and 2,838
(``runs/synthesis.rst``). ``LANES`` stays at 2: the solver is 7,300 of the
partition's cells, and one lane would save about a tenth of them while doubling
the sweep time. The estimator's 96 table entries and twelve slope products
(8,500 cells), the applier's six gain multipliers and two column buffers
(7,700) and the 2 x 34 ghost registers of the exchange (3,200) make up the
difference. The top's own share is smaller than planned because every
partition port is registered inside the partition. The planned sizes are set
to these counts; the locked ceilings of 40,000 and 24,000 still hold with
margin, and the whole design is about 145,000 cells.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - core
     - ``clk``
     - 8.695 ns (115 MHz)
     - func, bist
   * - core and AHB in scan shift
     - ``clk``, ``hclk``
     - 40 ns (25 MHz)
     - shift
   * - AHB-Lite
     - ``hclk``
     - 10 ns
     - func, bist
   * - JTAG
     - ``tck``
     - 50 ns
     - all

``hclk`` and ``tck`` are asynchronous to ``clk``. Setup uncertainty is 3% of
each period (0.261 ns for ``clk``) and hold uncertainty is 0.05 ns. The scan
shift clock is 25 MHz with 1.2 ns of setup uncertainty.

Speed grades
~~~~~~~~~~~~

Two grades of ``clk`` are specified. The layout is built, closed and signed
off at 115 MHz. The 140 MHz grade, for a 120 Hz version of the panel, is not
signed off. Everything else is common to both:
``hclk``, ``tck``, scan shift, the port delays in ns, the latencies in cycles,
the outline, the pins and the power goals.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Setup uncertainty
     - Panel
     - Cycles a frame
   * - 115 MHz
     - 8.695 ns
     - 0.261 ns
     - 60 Hz
     - 1,916,667, of which 1,036,800 carry beats
   * - 140 MHz
     - 7.143 ns
     - 0.214 ns
     - 120 Hz
     - 1,166,667, of which 1,036,800 carry beats

The solve of about 205,000 cycles (Solve time) is 17.6% of a 120 Hz frame
against 10.7% at 60 Hz. The solver runs beside the stream, and one frame is
solved during the next.
Constraints by mode come in pairs, ``func.sdc`` and ``func_140.sdc``,
``bist.sdc`` and ``bist_140.sdc``, and ``shift.sdc`` serves both. The
sign-off configurations of the 140 MHz grade (``signoff/*_140.toml``) stay
outside ``make signoff``. The release 1.6 partition, timed at 140 MHz on its
sign-off extraction, misses setup by 0.946 ns on 89 of 12,715 endpoints (the
gain updater's products, as in the table below) and recovery from ``rst_n``
by 0.179 ns on 646 flops, and meets hold (part-140-16 in ``runs/runs.rst``).
A layout for 140 MHz has to be built against ``func_140.sdc``.

Timing budget at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

The faster grade takes 1.505 ns from every setup path (1.552 ns of period,
less 0.047 ns of uncertainty). Release 1.5's routed partition, timed at
140 MHz on its sign-off extraction, had 429 setup endpoints short in 32
groups. The table gives the main groups. A partition built against 140 MHz
with the changes below had none (run ``part-140``). The SRAM clock branches
stay in the flow at both grades, and synthesis and repair run against
115 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Endpoints
     - Release 1.5 at 140 MHz
     - Cause
     - Cure
     - Rebuilt at 140 MHz
   * - gain updater
     - ``factor_a`` to ``partial_low``, ``partial_high``
     - 14
     - -1.044 ns
     - 17 x 14 products, mapped for 115 MHz
     - synthesis and repair against 140 MHz
     - above +0.3 ns
   * - gain updater
     - ``product`` to ``accum``
     - 5
     - -0.836 ns
     - adder mapped for 115 MHz
     - as above
     - above +0.3 ns
   * - load estimator
     - ``pix_data`` to ``stage_sq_step``, ``stage_od_step``
     - 23
     - -0.884 ns
     - table select and slope product
     - as above
     - above +0.3 ns
   * - SRAM wrappers
     - ``u_macro`` to ``rdata``, ``a_rdata``, ``b_rdata``
     - 320
     - -0.717 ns
     - clock to output 6.5 to 6.9 ns with derate, SRAM clocked as late as
       its registers
     - SRAM clock branches, below
     - +0.121 ns (``u_red``)
   * - solver
     - ``omega`` to ``step``
     - 10
     - -0.665 ns
     - 9 x 8 product in a lane
     - synthesis and repair against 140 MHz
     - +0.238 ns
   * - SRAM wrappers
     - ``bist_addr_q`` to the SRAM inputs
     - 12
     - -0.439 ns
     - hold delay cells in front of the SRAM inputs (0.85 ns hold)
     - SRAM clock branches remove them
     - above +0.3 ns
   * - partition
     - ``rst_n`` to the registers' recovery
     - 21
     - -0.082 ns
     - reset net of buf_1 and buf_2 stages
     - repair against 140 MHz, port buffer restored after it
     - above +0.3 ns

No pipeline stage was added. Synthesis against the 7.143 ns target maps the
products and adders of the updater, the estimator and the solver fast enough,
so every latency in cycles, the pixel path of 6 cycles, the exchange of 3 and
the solve budget above, stays as at 115 MHz.

The SRAM read misses by about 0.35 ns at 140 MHz even with the capture
register beside the pins: clock to output 6.95 ns with the late derate, the
scan flop's setup of 0.33 ns and 0.214 ns of uncertainty, and release 1.5's
routed layout missed by 0.717 ns. Each SRAM clock pin is
therefore fed ahead of the tree's leaves, from one of its upper levels
(``doc/flow.rst``, SRAM clock branches). At the slow corner the SRAMs see the
clock 0.5 to 0.8 ns before their read registers, which sit behind read gates.
What this costs and gains:

- The read path gains the lead in full.
- The SRAM inputs lose it on setup. The setup times of address, data and
  byte mask are negative (about -0.7 ns), those of the enables +0.3 to
  +0.45 ns. The registers in front sit beside the wrappers, and every input
  keeps more than 0.3 ns at sign-off.
- Hold into the SRAMs gains the lead. The kit asks 0.85 to 1.02 ns of hold
  at the slow corner, so a lead under about 0.87 ns still takes delay cells,
  fewer than on leaves. Hold repair at the SRAM pins stays, with 0.1 ns more
  in hand.
- Hold from the SRAM outputs keeps about 1.8 ns, as clock to output is 2.3 ns
  or more at the fast corner.
- The BIST clock pins (``A_BIST_CLK``, ``B_BIST_CLK``) are tied low in the
  wrappers. The memory test drives the functional ports through the collar,
  so its reads have the same lead.
- A read gate's enable is timed against its gate's clock, which stays on the
  register tree, not against the SRAM's earlier clock.

The SRAM clock pins are reported apart from the registers in the clock
figures (``checks/clock_report.tcl``), as their lead is planned.

The top keeps the 60% port budgets of the partition. Its own worst paths
at 140 MHz were the configuration write data into the partitions.

Clocking
--------

Most registers of the engine load rarely: the estimator's tables and the
partition's configuration on a register write, the ghost rows when a
neighbour sends an edge drop, the applier's slopes once a block row, the
SRAM capture registers on a read. Each such bank sits behind a clock gate,
the wrapper ``irc_clock_gate`` around the kit's latch-based
``sg13g2_slgcp_1``, so that its clock pins and the tree behind the gate stop
between loads. The enable is latched while ``clk`` is low and must settle
before the rising edge at the gate. Each gate's test enable is ``scan_en``,
so every gate is open in scan shift and every flop shifts. Each gate on
``clk`` also opens while the reset of its domain is low, the partition's
``rst_n`` or the top's synchronized core reset, so that a register behind a
closed gate still sees clock edges during a reset. A four-state simulation
whose reset starts low gives an asynchronous reset no falling edge, and the
gate's latch then starts known. The reset's release is timed into the gating
check like any enable. The SRAM read gates and the TAP's gate leave that term
out: the flag that opens a read gate resets high, and Capture-DR loads the
TAP's register before it shifts. The AHB half's address and data gates stay
shut while ``hresetn`` is low, since their registers have no reset and must
hold an access that the core half may still take (Resets).

The gate takes over a bank's common load condition, and the bank loads on
every edge of its gated clock. What selects one entry stays: each table word
keeps its address decode, each ghost row its row decode. An enable that
misses a load therefore changes the bank's contents and the bench sees it.
Three gates are wider than the loads behind
them but never narrower (``u_load_est.u_stage_gate``,
``u_load_est.u_read_gate``, ``u_gain_apply.u_interp_gate``): their registers
also take the cycles between beats or reads, whose values nothing reads.

.. list-table:: Clock gates of a partition, with the share of cycles that each is open in the bench's ``workload`` run
   :header-rows: 1

   * - Gate
     - Bank
     - Flops
     - Enable
     - Open
   * - ``u_load_est.u_table_gate``
     - the four piecewise-linear tables
     - 960
     - a configuration write
     - 0.001%
   * - ``u_solver.u_ghost_west_gate``, ``u_ghost_east_gate``
     - the ghost rows of each side
     - 544 each
     - an edge drop arriving on that side
     - 0 and 1.1% in ``u_part0``
   * - ``u_gain_apply.u_slope_gate``
     - slopes, start sums, previous gain
     - 454
     - a column gain taken outside the row fetch
     - 1.2%
   * - ``u_solver.u_clock_gate``
     - the two lanes, requests, valid flags and write registers
     - 541
     - a sweep running
     - 19.6%
   * - ``u_gain_upd.u_datapath_gate``
     - the updater's data path
     - 390
     - a walk running
     - 3.2%
   * - ``u_load_est.u_stage_gate``
     - both estimator stages
     - 374
     - a beat in either stage
     - 98.3%
   * - ``u_gain_upd.u_port_gate``, ``u_walk_gate``
     - the updater's SRAM ports, its walk counters and stages
     - 153, 73
     - a walk running or a port request
     - 3.2%
   * - ``u_blk0`` to ``u_blk2.u_read_gate``, ``u_red`` and ``u_black.u_a_read_gate``, ``u_b_read_gate``
     - the SRAM capture registers
     - 64 a block SRAM, 32 a port
     - a read issued on the cycle before
     - 1.0% to 8.9%
   * - ``u_moment_acc.u_port_gate``, ``u_pending_gate``, ``u_line_gate``
     - the accumulator's port, pending and line registers
     - 75, 48, 22
     - a port access, a kept beat, a frame start or last beat
     - 12.2%, 3.1%, 0.2%
   * - ``u_moment_acc.u_slot_gate``
     - the accumulator's four update slots
     - 200
     - a kept segment in the segment register
     - not measured
   * - ``u_gain_apply.u_record_gate``, ``u_interp_gate``, ``u_fetch_gate``, ``u_request_gate``
     - the applier's records, interpolation, fetch and request registers
     - 72, 61, 49, 10
     - their slot, job, fetch state or request
     - 0.2% to 3.2%
   * - ``u_config_gate``, ``u_start_gate``, ``u_read_gate``, ``u_load_est.u_read_gate``
     - the partition's configuration, its copy at the solve command, the read data
     - 40, 40, 16, 16
     - a configuration write, ``CMD_START``, a configuration read
     - 0.001%

The top gates its own configuration and control the same way: the AHB-Lite
address and data registers (``u_ahb_regs.u_addr_gate``, ``u_data_gate``, 9
and 32 flops on ``hclk``), the frame size and configuration word
(``u_size_gate``, ``u_cfg_gate``, 16 each), the sequencer's solve, frame and
flag registers (``u_sequencer.u_solve_gate``, ``u_frame_gate``,
``u_flags_gate``, 39, 28 and 12), the memory test's control block outside a
test (``u_mbist.u_test_gate``, 48) and the TAP's data shift register outside
Capture-DR and Shift-DR (``u_tap.u_dr_gate``, 32 on ``tck``).

Left ungated are the pixel path of the applier (its registers load on every
cycle, with or without ``tvalid``), the edge exchange (its registers
form the fixed three-cycle forward path), the top's stripe inputs, the reset
synchronizers, the core half's read data register and control flops, the
accumulator's 20 fill registers (design review A6), and banks under eight
flops or loading on most cycles.

Each gate stands where its bank is. Before the tree is built the flow copies
a gate for every cluster of at most 24 of its flops, cut by place, and puts
the copy at the cluster's centre on the same enable (``doc/flow.rst``, Clock
tree). The main tree then reaches the copies at its leaf level, a copy drives
one or two leaf buffers, and the gated registers arrive with the ungated
ones. With one gate a bank, a bank of several hundred flops hung a tree of
four levels behind its gate, the whole tree was padded to match, and the
partition's insertion delay grew from about 1.1 to 1.9 ns. The enable of a
gate reaches its copies over a net of its own, timed by the clock gating
check at each copy, whose clock pin sits about 0.35 ns ahead of its flops.

Data path of one partition
--------------------------

A stripe is 960 x 2160 pixels. It arrives as an AXI4-Stream of two 30-bit
pixels a cycle, 480 beats a line, and a frame takes 1.917 million cycles.
Blocks are 64 x 64 pixels, so a stripe holds 15 x 34 = 510 blocks and the last
block row is 48 lines tall. Each block is one node of the drop mesh.

Beat format
~~~~~~~~~~~

Pixel ``p`` (0 on the left) of a beat is ``tdata[30p+29:30p]``, with red in
bits 29:20, green in 19:10 and blue in 9:0 of the pixel. Subpixel ``s`` of a
beat (0 to 5) is ``tdata[10s+9:10s]``, so its color is ``2 - (s mod 3)``
(0 red, 1 green, 2 blue). ``tlast`` marks the last beat of a line and
``tuser`` the first beat of a frame. Frame boundaries are taken from
``frame_sync``: every counter of a frame restarts at the frame command that
follows ``frame_sync``, and ``tuser`` and ``tlast`` pass to the output
unchanged. A line ends at the beat with ``tlast``.

Geometry
~~~~~~~~

The committed frame size is ``W`` x ``H`` pixels, ``W`` a multiple of 256
from 256 to 3840 and ``H`` from 64 to 2176. A stripe is ``W/4`` pixels wide.

- ``ncols = W / 256`` block columns (1 to 15).
- ``nrows = ceil(H / 64)`` block rows (1 to 34).
- ``last_lines = H - 64 (nrows - 1)`` lines in the last block row (1 to 64).
- Block ``(row, col)`` has record address ``row * 15 + col`` in every block
  SRAM, whatever ``ncols``.
- ``n(row) = 192 * lines(row)`` subpixels in a block, where ``lines`` is 64,
  or ``last_lines`` in the last row.
- Partition ``part_id`` holds global node columns ``part_id * ncols`` to
  ``part_id * ncols + ncols - 1``. Node ``(row, col)`` is red when
  ``(row + col + part_id * ncols)`` is even and black otherwise.

Load estimator
~~~~~~~~~~~~~~

Each subpixel code ``c`` (10 bits) is mapped through two piecewise-linear
tables of its color, each with 8 segments. The segment is ``c[9:7]`` and the
fraction ``f = c[6:0]``.

- ``x = min(1023, od_base[color][seg] + ((od_slope[color][seg] * f) >> 7))``,
  with a 10-bit base and an 8-bit slope.
- ``q = min(4095, sq_base[color][seg] + ((sq_slope[color][seg] * f) >> 7))``,
  with a 12-bit base and a 10-bit slope.

``x`` is the overdrive and ``q`` the scaled square (``x * x / 256`` for the
usual tables). The reset tables are the identity ``x = c`` and the chord
approximation of ``c * c / 256``: ``od_base = 128 seg``, ``od_slope = 128``,
``sq_base = 64 seg * seg``, ``sq_slope = 64 (2 seg + 1)``. The estimator is two
register stages behind the partition input register.

Moment accumulator
~~~~~~~~~~~~~~~~~~

The accumulator sums ``x`` and ``q`` over the six subpixels of each beat and
over the 32 beats of a 64-pixel line segment. Segment ``col`` of line ``y``
(``col = beat / 32`` within the line) is added to block ``(y / 64, col)`` once
the segment ends, with one read and one write of the accumulate SRAM, which
segments of one record that end close together share. After the frame command
the accumulator writes zero sums to every record of the frame's size, those of
block rows 0 and 1 at once and those of row ``r + 1`` while row ``r`` streams,
in cycles in which no update uses the port. Every segment is therefore added to
its record, whatever the line lengths, and a block that no beat of the frame
reaches holds 0 once the frame is complete. A segment is added when its 32nd beat arrives or when the
line ends, whichever comes first. Short lines can end segments on successive
cycles, faster than the one SRAM port can read and write. An ended segment
therefore waits in one of four update slots, and a segment whose record
already has a slot that has not yet formed its write is added into that slot,
so every segment is added whatever the spacing of segment ends. Beats of a
column at or beyond ``ncols`` and lines at or beyond ``H`` are dropped. After reset the accumulator ignores beats
until the first frame command.

The record in the accumulate and solve formats is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``S1``, sum of ``x``
   * - 49:24
     - ``S2``, sum of ``q``
   * - 61:50
     - gain ``g``, Q1.11; the accumulator writes 2048
   * - 63:62
     - zero

The sums do not overflow: a full-white block gives ``S1`` = 12,570,624 and
``S2`` = 50,233,344 with the reset tables. The accumulator signals a complete
frame when the line with ``tlast`` that ends line ``H - 1`` has been written.

Gain updater
~~~~~~~~~~~~

The gain updater walks the blocks of the solve SRAM in address order, row by
row and column by column within ``ncols``. A node's drop ``d`` is 16 bits,
Q10.6 in units of the overdrive code. All arithmetic is unsigned unless noted,
``>>`` truncates, and every intermediate has the width needed to hold it.

Current walk (``CMD_CURRENT``). For each block:

- ``q2 = (g * g) >> 11``
- ``t2 = (q2 * S2) >> 11``
- ``gd = (g * d) >> 11``
- ``t1 = (gd * S1) >> 13``
- ``dd = (d * d) >> 12``
- ``t0 = (n * dd) >> 8``
- ``I = t2 + t0 - t1``, taken as 0 when negative and as 2^28 - 1 above it
- ``RI = min(65535, (I * rscale) >> 28)``

``RI`` is written to the current word of the node (see the drop SRAM map),
and a node on an open partition edge sends its drop ``d`` to that neighbour,
so that every ghost column holds the present drops before the sweeps.

Gain walk (``CMD_GAIN``). For each block, with the drop that the sweeps left:

- ``num = min(2048 * S1 + 32 * n * d, 2095104 * n)``
- ``g' = 2048`` when ``S1 = 0``, else ``min(4095, num / S1)``

The record is rewritten with ``g'`` and unchanged sums. The gain is
``1 + d / mean(x)``, the drive that restores the mean overdrive of the block,
and the second term of the minimum keeps ``mean(x) * g'`` at or below full
code (2095104 = 1023 x 2048). A grey block can thus take a gain above one,
while a full-white block stays at 1.0. On the last pass a block on an open
edge sends ``g'`` (zero-extended to 16 bits) to that neighbour.

Apply walk (``CMD_APPLY``), after the last gain walk. Every record is
rewritten in the apply format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - gain ``g``
   * - 23:12
     - west neighbour gain: the ghost value of the row in column 0 when the
       west edge is open, else ``g``; zero in other columns
   * - 35:24
     - east neighbour gain: the same for column ``ncols - 1`` and the east edge
   * - 63:36
     - zero

Clear (``CMD_CLEAR``) writes zero to words 0 to 135 and 256 to 391 of both
drop SRAMs.

Relaxation solver
~~~~~~~~~~~~~~~~~

The solver runs red-black successive over-relaxation on the ``ncols`` x
``nrows`` nodes of its stripe. ``CMD_RED`` updates every red node and
``CMD_BLACK`` every black node, each from the drops of the other color only,
so the order within a half does not change the result. For node ``(i, j)``
with drop ``d`` and current term ``RI``:

- ``N`` is 0 when ``i = 0``, else the drop of ``(i - 1, j)``.
- ``S`` is 0 when ``i = nrows - 1``, else the drop of ``(i + 1, j)``.
- ``W`` is the drop of ``(i, j - 1)``; in column 0 it is the west ghost value
  of row ``i`` when the west edge is open, else ``d``.
- ``E`` likewise with ``(i, j + 1)``, column ``ncols - 1`` and the east edge.
- ``avg = (N + S + W + E + RI) >> 2``
- ``delta = avg - d``, signed
- ``d' = clamp(d + ((delta * omega) >>> 7), 0, 65535)``, where ``>>>`` is an
  arithmetic shift (rounding towards minus infinity) and ``omega`` is Q1.7.

The panel's supply bus runs along its top and bottom edges, so the missing
neighbours above row 0 and below the last row are supply nodes at zero drop.
The panel's left and right edges carry no supply, so a missing neighbour
there is open and takes the node's own drop. Between stripes the neighbour is
the real node of the adjacent stripe, held in the ghost registers, 34 values
of 16 bits on each side. The west edge is open when ``part_id`` is not 0 and
the east edge when ``part_id`` is not 3.

An updated node in column 0 is sent west and one in column ``ncols - 1`` is
sent east, with its row. A ghost entry is written only in the half of its
color and read only in the other half, so the exchange latency is hidden by
the barrier between halves.

Each half reports ``done`` once its last drop is written and sent. After
``CMD_BLACK`` the partition also reports ``conv``: the largest ``|d' - d|``
over both halves of the sweep is at most ``thresh``.

The drop SRAMs hold, per color, four words a mesh row, two nodes a word.
Node ``(i, j)`` is same-color index ``k = j >> 1`` in its row, word
``4 i + (k >> 1)``, bits 15:0 for even ``k`` and 31:16 for odd ``k``.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Words 0 to 135
     - Words 256 to 391
   * - ``u_red``
     - red drops
     - ``RI`` of black nodes
   * - ``u_black``
     - black drops
     - ``RI`` of red nodes

In the red half each cycle reads one old red word (red A), writes one new red
word (red B), streams one black word into the row window (black A) and reads
one red current word (black B). The black half is the mirror image. All four
ports are busy at two lanes, so ``LANES`` is 2, the largest value that the
drop SRAMs can feed.

Gain applier
~~~~~~~~~~~~

Gain nodes sit at the block centres, ``x = 64 col + 32`` and ``y = 64 row +
32``, also in a partial last row. For line ``y`` let ``r = y >> 6`` and ``o =
y & 63``. When ``o < 32`` the rows are ``r - 1`` and ``r`` with ``t = o +
32``, else ``r`` and ``r + 1`` with ``t = o - 32``; a row index outside 0 to
``nrows - 1`` is clamped. The line count stops at 4,095, so every line at
or beyond ``H`` keeps the clamped rows. The column value of the line is

``G(col) = A + floor((B - A) * t / 64)``

with ``A`` and ``B`` the record gains of the two rows. The west and east
neighbour fields of the edge columns are interpolated the same way, giving
``G(-1)`` and ``G(ncols)``.

For pixel ``x`` of the stripe let ``c = x >> 6`` and ``o = x & 63``. When
``o < 32`` the columns are ``c - 1`` and ``c`` with ``t = o + 32``, else ``c``
and ``c + 1`` with ``t = o - 32``, and ``g = G(a) + floor((G(b) - G(a)) * t /
64)``. A column beyond ``ncols`` takes ``G(ncols)``. Both pixels of a beat use
the same pair, since a beat never straddles the middle of a block. The output
subpixel is ``min(1023, (c * g + 1024) >> 11)``.

While the apply SRAM's valid flag is clear, ``g`` is 2048 and the output equals
the input. The column values of the next line are formed during the present
line from two record reads a column, and those of line 0 after the frame
command, so the gain of a beat is ready when the beat arrives. Outside the
window after ``rst_n`` that Resets gives, ``soutN_tdata``, ``tuser`` and
``tlast`` are free while ``soutN_tvalid`` is low.

Fixed-point loop and sequencing
-------------------------------

A solve is ``pass_limit`` outer passes (4 after reset). Each pass is a current
walk, up to ``sweep_limit`` sweeps (128 after reset) of a red and a black half,
and a gain walk. The sweeps of a pass end early after a sweep in which all
four partitions report ``conv``. The last pass ends with the apply walk. The
solve starts with ``CMD_START`` one cycle after the frame command. It latches
``omega``, ``rscale`` and ``thresh`` in the partitions and the sweep and pass
limits in the sequencer, so register writes during a solve take effect at the
next solve.

The sequencer issues each command to all four partitions in the same cycle and
issues the next one 8 cycles after the last partition has reported ``done``;
the 8 cycles cover the 4-cycle exchange.

The drops left by a solve are the start of the next. They are cleared
(``CMD_CLEAR``, right after ``CMD_START``) before the first solve after reset, after a memory test,
after an aborted solve and after a size change, so that the result of every
solve follows from the frames alone.

The reset ``omega`` of 1.875 is near the optimum for 34 rows between two
supply edges (2 / (1 + sin(pi / 35)) = 1.83). With it a full-white
3840x2160 solve from zero drops converges in 69, 1, 28 and 3 sweeps over the
four passes, where 1.5 reached the 128-sweep limit in the first pass (model
runs, ``model/test_model.py``).

Roles, flags and frame_sync
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three block SRAMs rotate among the accumulate, solve and apply roles on
the frame command that follows a synchronized rising edge of ``frame_sync``.
The interface requires at least 16 idle cycles between the last beat of a
frame on any stripe and ``frame_sync``, and at least 64 between ``frame_sync``
and the next frame's first beat.

Each block SRAM has two flags:

- accumulated: set when all four partitions have completed a frame of the
  committed size in it while it held the accumulate role, with no memory test
  during that frame; cleared by reset, by a memory test, by a size change and
  when the SRAM takes the accumulate role.
- valid: set by the apply walk of a completed solve; cleared by reset, by a
  memory test, by a size change and when the SRAM takes the accumulate role.

At ``frame_sync``, with no solve running, the roles rotate: the accumulate
SRAM becomes the solve SRAM, the solve SRAM the apply SRAM and the apply SRAM
the accumulate SRAM. A solve starts on the new solve SRAM only if its
accumulated flag is set and solving is enabled. Otherwise the SRAM is left
unsolved and its valid flag stays clear, so the applier uses unity gain when it
takes the apply role. A ``frame_sync`` with no pixels since the previous one
thus leaves nothing to solve.

If a solve is still running at ``frame_sync`` (an overrun), the sequencer
aborts it, only the accumulate and solve roles swap, the apply SRAM keeps its
gains and its flag, the sticky overrun flag is set and the drops are cleared
before the next solve. The overrun's own frame command then starts a solve on
the new solve SRAM by the rule above, from cleared drops.

Solving is enabled by ``CTRL[0]``, which the sequencer reads only at a frame
command. Clearing it lets a running solve complete.

A frame size written over AHB-Lite takes effect at the next ``frame_sync``,
width and height together. When the committed size changes, all valid and
accumulated flags are cleared, so the engine uses unity gain until a frame of
the new size has been solved.

A memory test start aborts any solve, clears every flag and marks the drops for
clearing. The test overwrites all SRAM contents, so the engine restarts from
unity gain.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock domain
     - What it does alone
   * - ``rst_n``
     - ``clk``
     - Asserted asynchronously, released through ``irc_reset_sync``. Resets
       the partitions, sequencer, memory test controller, edge exchange and
       the core half of the registers. Flags clear, so unity gain follows. A
       memory test that is running stops and its result is lost. The core
       half's read data register and the memory test's latched fail flags
       are not reset. The register keeps its value and is unknown from
       power-up until the first read, and the fail flags are read only while
       done is set. ``sin*_tready`` is low while it is asserted. A core-domain AHB access
       during it ends with ERROR, and no request reaches the core. One that
       already waits at the assertion ends as Core reset gives.
   * - ``hresetn``
     - ``hclk``
     - Already released on an ``hclk`` edge by the AHB system, so it is used
       directly and timed as a recovery path. Resets the transfer state and
       the synchronizers of the AHB half of the registers. Its address,
       write flag and data registers are not reset, so an access whose
       request has reached the core half's synchronizer is taken whole. A
       core-domain operation already handed over completes in the core, and
       its acknowledge is discarded. The AHB half takes no new request
       until the core half has dropped the old one.
   * - ``trst_n``
     - ``tck``
     - Resets the TAP asynchronously, as IEEE 1149.1 expects. A memory test
       that is running continues, and its result can be read afterwards.

No port accepts a transfer while the logic behind it is in reset: the stripe
inputs through ``tready``, AHB-Lite through the ERROR response while the core
is in reset, and the TAP by holding Test-Logic-Reset.

The register values after each reset are listed in ``doc/interface.rst``
(AHB-Lite registers, Test access port). Every edge named below is exact in
RTL simulation when the asynchronous edge that starts the count lies at least
1 ns away from every rising edge of the clock that samples it. Closer, the
sampling edge may be either of the two around it.

Core reset
~~~~~~~~~~

Let ``R1`` be the first ``clk`` rising edge after ``rst_n`` rises. The reset
synchronizer releases the core on ``R2 = R1 + 1``, and the core registers load
for the first time on ``R3``. The interface asks for a pulse of at least
30 ns (three ``hclk`` periods). A core-domain access that waits at the
assertion ends by how far its handshake has come (interface, Requests that
meet). From ``A1``, the first ``hclk`` edge after the core half's answer,
the core half has answered it while out of reset, and it ends with OKAY on
``A1 + 3``, a read with the word of ``V``, the core half's answer
(interface, Core reset during a core-domain access). An assertion
before ``A1`` ends it with ERROR. The AHB half then drops its request and
starts the ERROR response on the third ``hclk`` edge after the assertion at
the latest, and the core samples a new request first on ``R3``. A pulse
shorter than three ``hclk`` periods less two ``clk`` periods (12.61 ns) can
therefore let a waiting write reach the core after the release. The rest of
the 30 ns covers the two crossings on that path in the netlist, the core
reset into ``hclk`` and the request into ``clk``, each held within one
``clk`` period.

A read that the reset meets from its ``A1`` to its ``A1 + 2`` still returns
the word, because the core half's read data register, from which the AHB half
takes it, is outside the core reset, as ``ahb_hrdata`` is.

.. list-table::
   :header-rows: 1

   * - Port
     - After ``rst_n`` alone
   * - ``sinN_tready``
     - Low from the assertion, at the same instant, through the cycle from
       ``R2`` to ``R3``. High from ``R3`` on, so the first beat is taken on
       ``R4``.
   * - ``soutN_tvalid``
     - Low from the assertion until the first beat taken on ``R4`` or later
       leaves, after ``R9`` at the earliest.
   * - ``soutN_tuser``, ``soutN_tlast``
     - Low from the assertion through ``R7``. From ``R8`` until the first
       frame command, they carry the ``sinN_tuser`` and ``sinN_tlast`` sampled
       five edges before, with or without ``tvalid``.
   * - ``soutN_tdata``
     - Zero from the assertion through ``R7``. From ``R8`` until the first
       frame command, it carries the ``sinN_tdata`` sampled five edges before
       at unity gain, with or without ``tvalid``.
   * - ``scan_out``
     - Zero in the RTL. The chains are stitched after placement.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - Not reset. ``ahb_hrdata`` keeps its value. An access to a core-domain
       register ends with ERROR while ``rst_n`` is low and while its first
       data-phase edge ``H1`` (the ``hclk`` edge after the one that sampled
       its address) comes no later than ``Q2``, the second ``hclk`` rising
       edge after ``R2``. ``Q2`` lies at most 37.4 ns after the release. ID
       answers throughout.
   * - ``tdo``
     - Not reset.

In the first core cycle after the release, from ``R2`` to ``R3``, every
``clk``-domain output still holds its reset value. ``rst_n`` does not touch
ID, the AHB half (its transfer state and ``ahb_hrdata``), the TAP or the SRAM
contents. A memory test start that the TAP still holds when ``rst_n`` is
asserted is taken once the core is out of reset, with ``C1 = R3`` in the
timeline of the memory test. After the release the accumulator ignores beats
until the first frame command. The first complete frame of the committed size
after that command is solved during the next frame and its gains show in the
frame after, so every stripe runs at unity gain until then.

AHB reset
~~~~~~~~~

Let ``G0`` be the ``hclk`` rising edge on which the AHB system releases
``hresetn``, so that it rises within the 4.5 ns input delay after ``G0``, and
``G1`` the next ``hclk`` rising edge, the first on which the AHB half acts.

.. list-table::
   :header-rows: 1

   * - Port
     - After ``hresetn`` alone
   * - ``ahb_hreadyout``
     - High from the assertion and in the first cycle after the release.
   * - ``ahb_hresp``
     - Low from the assertion and in the first cycle after the release.
   * - ``ahb_hrdata``
     - Zero from the assertion and in the first cycle after the release.
   * - All ``clk`` outputs and ``tdo``
     - Not affected.

An address phase sampled on ``G1`` is accepted. ID answers with no wait
state. When no core-domain access was pending at the assertion, a core-domain
access waits until both synchronizers of the AHB half have left their reset
values on ``G2``, raises its request on ``G3`` and so takes one wait state
more than usual. It returns its own word, never the acknowledge of an access
that the reset abandoned. ``hresetn`` does not touch any register behind the
AHB half (CTRL to LAST_SWEEPS and the CFG words), the core or the TAP.

TAP reset
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - After ``trst_n`` alone
   * - ``tdo``
     - Low from the assertion. After the release it stays low until the first
       falling ``tck`` edge in Shift-IR or Shift-DR.
   * - All ``clk`` and ``hclk`` outputs
     - Not affected.

From the assertion the TAP is in Test-Logic-Reset with IDCODE in the
instruction register. The first ``tck`` rising edge after the release is the
first on which the TAP moves, and it leaves Test-Logic-Reset when ``tms`` is
low. The synchronizers that bring busy and done to ``tck`` reset to zero and
show the core's values again from the third ``tck`` rising edge after the
release, sooner than any capture of BIST_STATUS can follow the instruction
scan that selects it. ``trst_n`` does not touch the core, the AHB half, a
running memory test or its fail flags. It withdraws a start only when it is
asserted before ``C1`` of that start, since the first synchronizer stage
takes the request on ``C1``.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - top input register, placed near the die's north edge
     - 1
   * - partition input register, with the gain formed alongside
     - 1
   * - subpixel times gain
     - 2
   * - round and clamp
     - 1
   * - partition output register
     - 1

A beat sampled at the stripe input on edge ``n`` leaves on ``sout`` after edge
``n + 5``, within the 8 cycles that the formatter's line timing assumes. An
edge drop leaves a partition output register, passes two top pipeline
registers and is taken by the neighbour's input register, three edges after it
was sent, within the 4 cycles of the exchange budget.

Solve time
~~~~~~~~~~

A half sweep at 15 x 34 nodes is 34 x 4 = 136 word cycles plus the pipeline
and the 8-cycle barrier, about 150 cycles, so a sweep is about 300 cycles. A
current walk takes about 10 cycles a block and a gain walk about 14, so the
eight walks take about 49,000 cycles. A full solve of 4 x 128 sweeps is about
205,000 cycles, 11% of a frame.

Memories and the read path
--------------------------

The SRAM clock to output is 6.42 ns (1P) and 6.56 ns (2P) at the slow corner,
6.62 ns at a real clock slew. That leaves about 1.2 ns of an 8.695 ns cycle
after OCV, uncertainty and the setup of a scan flop, and about 0.1 ns of a
7.143 ns cycle, so every SRAM output is captured by a register beside its
pins with no logic in front, and at 140 MHz the SRAMs are clocked ahead of
those registers (Timing budget at 140 MHz). The wrappers
``irc_sram_sp`` and ``irc_sram_tp`` hold the macro, the capture registers, the
port multiplexers and the BIST collar, and tie A_DLY and B_DLY high. A read
requested in cycle ``t`` is in the capture register in cycle ``t + 2``.

Memory test
-----------

An IEEE 1149.1 TAP on ``tck`` holds IDCODE, BYPASS and two data registers
for BIST control and status. The controller runs March C- at 115 MHz with a
solid and a checkerboard background on one partition at a time, its five
SRAMs together: the three single-port macros and port A of the two-port
macros, then port B of the two-port macros with port A idle. The two-port
macro has no handling for two accesses to one word, so its ports are never
active together. The collars compare locally and return five sticky fail
flags a partition.

A partition takes 20,480 cycles, four passes of March C- at 5,120 operations
a pass, in the order port A solid, port A checkerboard, port B solid and
port B checkerboard. The partitions follow each other from 0 to 3. The
controller is busy for 81,925 cycles (0.712 ms), one cycle to clear the fail
flags, 81,920 operations and four cycles for the last read to reach its flag.

The test also starts with a write of 1 to the AHB-Lite
register ``BIST_START`` and reports in ``BIST_RESULT`` (interface, Memory test
over AHB-Lite). Its ``C1`` is the ``clk`` edge on which the core half takes the
write, ``E1 + 2`` after the write's ``H1``, and everything below counts from
it as for a start through the TAP.

Timeline
~~~~~~~~

Let ``Tu`` be the ``tck`` rising edge on which the TAP leaves Update-DR with
BIST_CTRL (1000) in the instruction register and 1 in the BIST_CTRL bit, and
``C1`` the first ``clk`` rising edge after ``Tu``. The request crosses to
``clk`` through a two-stage synchronizer whose first stage takes it on ``C1``.
In RTL simulation every figure below is exact when ``Tu`` lies at least 1 ns
away from every ``clk`` rising edge. In the netlist the crossing may take up to
one ``clk`` period (8.695 ns), so the request is taken on ``C1`` or ``C1 + 1``
and every later edge moves with it.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - Event
   * - ``C1``
     - The first synchronizer stage takes the request.
   * - ``C1 + 2``
     - busy rises and done falls.
   * - ``C1 + 3``
     - A running solve is aborted, every valid and accumulated flag is
       cleared and the drops are marked for clearing.
   * - ``C1 + 4``
     - Every partition's applier is at unity gain. A beat taken on ``C1 + 4``
       or later leaves at unity gain on all four stripes. The test takes the
       SRAMs of partition 0, and its first write lands on ``C1 + 5``.
   * - ``C1 + 4 + 20,480 p``
     - The test moves from partition ``p - 1`` to partition ``p``, for ``p``
       from 1 to 3.
   * - ``C1 + 81,924``
     - The test releases the SRAMs of partition 3.
   * - ``D = C1 + 81,927``
     - busy falls, done rises and the fail flags are latched.

done stays set until the next start takes effect on its own ``C1 + 2``. A
start whose ``C1`` comes on or before ``D - 2`` of a running test is
acknowledged and ignored. A start whose ``C1`` comes on ``D - 1`` or later
begins a new test, so busy may fall on ``D`` and rise again on ``D + 1``.

Status
~~~~~~

STATUS bits 14 to 16 are read in the core domain through the register
handshake, with no synchronizer of their own. Let ``H1`` be the first
data-phase edge of the read, the ``hclk`` rising edge after the one that
sampled its address, ``E1`` the first ``clk`` rising edge after ``H1`` and
``E2 = E1 + 1``. The read returns the register values as they stand after
``E2``. As for ``Tu``, each rule in this section is exact in RTL simulation
when the ``hclk`` or ``tck`` edge lies at least 1 ns away from the ``clk``
edges it is compared with.

- ``STATUS[14]`` reads 1 when ``C1 + 2 <= E2 <= D - 1``.
- ``STATUS[15]`` reads 1 from ``E2 = D`` until the next start's ``C1 + 2``.
- ``STATUS[16]`` reads the OR of the fail flags latched on ``D``, from
  ``E2 = D`` on. It keeps the result of the last completed test while a new
  test runs, until that test's ``D``, and reads 0 after ``rst_n``.
- ``STATUS[5:0]`` reads zero from ``E2 = C1 + 3``.

``FLAGS[1]`` keeps a failure that ``STATUS[16]`` loses to a later passing
test. Its rules are in the interface, Memory-test failure flag and ID.

In BIST_STATUS, busy and done pass two-stage synchronizers on ``tck``. A
Capture-DR on ``tck`` rising edge ``K`` shows them as they stood at ``tck``
rising edge ``K - 2``, the edge on which the TAP enters Select-DR-Scan before
that capture. busy reads 1 when that edge comes after ``C1 + 2`` and not after
``D``, and done when it comes after ``D``. Selecting BIST_STATUS after a start
takes an instruction scan, so its first capture comes at least eleven ``tck``
edges after ``Tu`` and shows busy. The fail flags cross without a
synchronizer. The core changes them only on ``D``, and BIST_STATUS shows them
only while its synchronized done is set, so a capture that shows done shows
the final flags.

Failing cells
~~~~~~~~~~~~~

A collar sets the fail flag of its SRAM when a read of the test returns a bit
other than the one written. The single-port SRAMs are read through port A,
and a two-port SRAM's flag is set by a failing read through either port. A
stuck cell fails in both backgrounds, since March C- reads every cell as 0
and as 1 in each.

- A failing test is as long as a passing one. busy falls and done rises on
  ``D = C1 + 81,927``, and the timeline above holds unchanged.
- While the test runs, BIST_STATUS shows no fail bit and ``STATUS[16]`` the
  result of the test before, also once a flag of the running test is set.
- Once done is captured, BIST_STATUS holds bit 2 and the flag of every
  failing SRAM. One failing cell in ``u_blk1`` of ``u_part1`` reads 0x000206, in
  ``u_black`` of ``u_part3`` 0x400006 and in ``u_red`` of ``u_part0``
  0x000046. A test with no fail reads 0x000002 and clears ``STATUS[16]`` on
  its ``D``.
- A fail does not change the function. The stripes follow the tables below
  as for a passing test, and the frames after the test are solved as usual.

frame_sync during the test
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``S`` be the first ``clk`` rising edge that samples ``frame_sync`` high,
exact in RTL simulation when ``frame_sync`` rises at least 1 ns away from every
``clk`` rising edge. Its frame command, the rotation of the roles, takes effect
on ``S + 2``. Frame ``n`` is the stretch of pixels that follows the ``n``-th
``frame_sync``, and ``S(n)`` its edge ``S``.

.. list-table::
   :header-rows: 1

   * - Edge ``S`` of a ``frame_sync``
     - Effect
   * - The last ``S <= C1``
     - The start lands in the frame that follows or in the blanking after it.
       That frame is not solved. A solve that runs at the start is aborted on
       ``C1 + 3``, and every valid flag clears, so no gains solved before the
       test are shown after ``C1 + 4``.
   * - ``C1 + 1 <= S <= D - 2``
     - Inside the test. The roles rotate, nothing is solved, and the frame
       that follows is not solved either. With ``S = C1 + 1`` the frame
       command falls in the cycle in which the start pulse is seen, and the
       start keeps it from starting a solve. The bench's ``bist`` run places
       this case.
   * - ``S >= D - 1``
     - Outside the test. The frame that follows is accumulated and solved as
       any other.

The window of ``frame_sync`` edges that count as inside the test thus runs
from ``S = C1 + 1`` to ``S = D - 2``, that is frame commands from ``C1 + 3``
to ``D``. Let frame ``m`` be the first frame with ``S(m) >= D - 1``. In the
table, unity gain means that each output beat equals its input beat, and
unchanged means what the same beats would show without the test. The stripe
whose partition is under test and the three others show the same.

.. list-table::
   :header-rows: 1

   * - Beats
     - Every stripe
   * - Lines of the frame in which the start lands that end before
       ``C1 + 4``, and the beats of the line that holds ``C1 + 4`` taken
       before it
     - unchanged, with the gains of the apply SRAM
   * - The beats of that line taken on ``C1 + 4`` or later, and every later
       line of that frame
     - unity gain
   * - Every line of the frames that follow, up to the end of frame ``m + 1``
     - unity gain
   * - Frame ``m + 2``
     - the gains solved from frame ``m``, as without the test, when frame
       ``m`` is complete, solving is enabled and the solve ends before the
       frame command of frame ``m + 2``

So a frame ``n`` with ``S(n) = D - 2`` is not solved and frame ``n + 2`` runs
at unity gain. With ``S(n) = D - 1``, frame ``n`` is solved during frame
``n + 1`` and frame ``n + 2`` shows its gains.

A line whose beats are compared as a whole with the model may stay unchecked
in one case, the line that holds the beat taken on ``C1 + 4``. Its beats before
that edge carry the gains and the rest are at unity, and the split moves with
the phase between ``Tu`` and ``clk``. A bench that places ``Tu`` at least 1 ns
before a ``clk`` edge knows ``C1`` and can check that line beat by beat. When
``C1 + 4`` falls between lines, no line is split.

Floorplan
---------

The die is an L. The north arm holds, from west to east, the top's control
column (about 300 um wide), ``u_part0``, ``u_part1`` and ``u_part2``. The leg
holds ``u_part3`` under ``u_part2``. The notch for the formatter and its
source-driver PHYs is the south-west rectangle under the control column,
``u_part0`` and ``u_part1``. All four partitions are placed R0.

- The north edge is the long outer edge. The stripe inputs enter above each
  partition, and ``sin3_`` enters at the north-east corner and runs down a
  40 um strip east of ``u_part2``. ``clk`` and ``rst_n`` enter at the middle
  of the north edge.
- The west edge is the short outer edge. It carries AHB-Lite, JTAG,
  ``frame_sync`` and the scan ports.
- A 60 um strip runs along both inner edges of the notch. It carries the
  control buses from the control column to each partition's west pins, the
  partitions' scan chains and the outputs to their pins on the inner edges.
  The first top placement's global route put 218 nets across the southern
  strip and 219 along the western one, against 196 and 177 tracks at 40 um, so
  both were widened (``doc/design_review.rst``, R12).
- A 40 um strip under ``u_part3`` lets its outputs turn west to the notch.
- Channels between partitions are at most 40 um.
- Six VDD and six VSS taps on TopMetal2 lie along the north and east edges.

Inside a partition the two drop SRAMs sit on the north edge with pins facing
south, leaving the north-west corner for the stripe inputs. Two block SRAMs sit
on the south edge mirrored, pins facing north, leaving the south-west corner for
the outputs. The third block SRAM stands on the east edge, rotated so that its
pins face west; its grid drops from the TopMetal1 straps through stacked vias
onto its Metal4 supply stripes.

Power
-----

The IR-drop limit is a static drop of 2% per rail at 1.25 times peak power,
summed over both levels from the TopMetal2 taps to the cells. It is 1.6% at
peak, shared as 0.6% inside a partition and 1.0% in the top. Each share is
applied once: at the workload's power as it stands, or at 1.25 times peak as
0.75% inside a partition and 1.25% in the top. The drop from the taps to the
cells of the whole die in one analysis, at 1.25 times the peak of each load
case, is held to 2.0%. Current density is held to 60% of
the technology LEF's DC limit at 1.25 times peak in every wire and via. Clock
trunks above the leaf level are routed at double width and spacing.

Power budget
~~~~~~~~~~~~

Sign-off's power over the bench's ``workload`` run is held to 24.6 mW for a
partition and 103.5 mW for the top with its four partitions, 30% below
release 1.4's 35.14 and 147.83 mW. In release 1.4 a partition spent 24.98 mW
in its 5,815 flops, about 4.3 uW each whether or not their data changed, and
9.44 mW in its clock tree, against 0.46 mW of logic and 0.25 mW of SRAMs.
The clock gates of Clocking are the plan against that split. A gate is
expected to save its flops' clock power in the cycles that it is shut,
``flops x 4.3 uW x (1 - open share)``, less about 2 uW for its own clock
pin, and the tree's buffers behind it besides. By the release 1.4 table that
is about 15.0 mW of flop clock power in a partition: 4.1 mW at the tables,
4.6 mW at the ghost rows, 1.9 mW at the slopes, 1.6 mW at the SRAM capture
registers and ports, and the rest at the smaller banks. At the top the gates
are expected to save about 0.84 mW of its own 7.26 mW. The gates' copies cost
about 2 uW each while their clock runs.

The peak loads of the supply grid are the full-white frame with the solver
busy and random-fill scan shift. Scan shift opens every gate, and the solver
runs behind its gate, so neither may rise by more than the gates' own cells,
2% over release 1.4's.

Power over a frame
~~~~~~~~~~~~~~~~~~

We set the die's supply and thermal budgets from its average power over one
frame of the product, 3840 x 2160 at 60 Hz. At 8.695 ns a frame is 1,916,810
cycles. The CTA-861 timing of this mode has 2,250 lines a frame, 2,160 of them
active, so a line period is 851.92 cycles. Each stripe takes an active line as
480 beats of two pixels, and the other 371.92 cycles of its period are
horizontal blanking. The 90 lines of vertical blanking carry no beats.

The solve of a frame runs while the next frame streams. At its longest it is
4 x 128 sweeps of about 300 cycles (153,600 cycles) and eight walks of about
49,000 cycles, 202,600 cycles in all or 10.6% of a frame. We take
``frame_sync`` late in the vertical blanking, so the whole solve lies in the
next frame's active lines and meets beats and horizontal blanking in the
proportion of a line, 480 to 371.92. A ``frame_sync`` early in the blanking
would move up to 76,672 of the solve's cycles into the vertical blanking. The
solve adds the same power to a beat and to a blanking cycle, so that would
change the rows below but not the average.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles a frame
     - Share
   * - beats, solve running
     - 114,152
     - 5.96%
   * - beats
     - 922,648
     - 48.13%
   * - horizontal blanking, solve running
     - 88,448
     - 4.61%
   * - horizontal blanking
     - 714,890
     - 37.30%
   * - vertical blanking
     - 76,672
     - 4.00%
   * - frame
     - 1,916,810
     - 100%

The beats take 54.09% of a frame, the horizontal blanking 41.91% and the
vertical blanking 4.00%. ``make frame-power`` weighs the power of each phase
by these shares. It measures three windows of the bench's ``workload`` run on
the routed netlists, idle before the first beat, streaming after the solve and
streaming with the solve, and composes each phase from them.

Test
----

Scan chains are stitched per clock domain after placement, at most 500 flops a
chain, with the TAP left out: 16 chains in each partition, four core chains and
one AHB chain in the top. The clock gates open on ``scan_en``. ``test_mode``
passes the raw ``rst_n`` around the reset synchronizer.

RTL freeze
----------

The RTL in ``rtl/`` holds the whole function of both levels, the memory test
over AHB-Lite, ``FLAGS[1]``, the register-map revision in ``ID`` and the core
half's read data register outside the core reset among it. ``make signoff``
makes one layout of it. The patches in ``eco/`` stay in the tree for commit
168266b and are not applied. The RTL is frozen. A change to it needs a
reason from a report, a review or a failing test, named in its commit, and
the outline of each level is held by the limits.
