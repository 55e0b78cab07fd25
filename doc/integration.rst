Integration notes
=================

These notes are for the chip team that places ``irc_top`` on the die. They
give what the block needs from the chip and what it gives, each figure with
the run that measured it, as named in ``runs/runs.rst``. The function, ports
and registers are specified in ``doc/specification.rst`` and
``doc/interface.rst``, and the back end in ``doc/flow.rst``.

The partition passed its whole sign-off run (part-signoff-3). The top has not
been signed off. Its latest whole run, top-signoff-6, passed 31 checks and
left ``mutants`` open, and the project's own IR check still reads the top
above its old share (see Open items). The top's clock tree and its IR
analysis are being run again. Where a figure below comes from them, it is the
figure of the run named, and the next run replaces it.

Outline
-------

The die is an L-shaped polygon of six corners, with the notch for the
formatter and its source-driver PHYs in the south-west. The outline is frozen
with the RTL. The sign-off limits hold its bounding box to 17,277,000 um2
(``signoff/irc_top.limits.toml``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - die corners (um), from the south-east corner of the notch
     - (3810.24, 0), (3810.24, 1474.20), (0, 1474.20), (0, 3046.68),
       (5670.72, 3046.68), (5670.72, 0)
     - top-route-2 (``DIEAREA`` of the DEF that top-signoff-6 read)
   * - bounding box
     - 5670.72 x 3046.68 um
     - place-top-2, top-route-2
   * - notch, west of the leg and under the arm
     - 3810.24 x 1474.20 um
     - place-top-2, top-route-2
   * - die area
     - 11.66 mm2
     - top-route-2
   * - partition, each
     - 1745.28 x 1455.30 um, R0
     - part-signoff-3

All four partitions stand R0, with their lower left corners as the same DEF
places them.

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Place
   * - ``u_part0``
     - 307.68
     - 1542.24
     - arm, east of the 300 um control column
   * - ``u_part1``
     - 2092.80
     - 1542.24
     - arm
   * - ``u_part2``
     - 3877.92
     - 1542.24
     - arm, north-east
   * - ``u_part3``
     - 3877.92
     - 49.14
     - leg, under ``u_part2``

The sketch is not to scale. Signal pins lie on the west edge, the north edge
and the two edges of the notch. The east edge and the south edge of the leg
carry no signal pin::

                  sin0_            sin1_        sin2_     sin3_
                                      clk, rst_n
              +-----+------------+------------+------------+---+ y 3046.68
   AHB-Lite   |ctrl | u_part0    | u_part1    | u_part2    |   |
   hclk       |col. |            |            |            |   |
   JTAG       |     |            |            |            |   |
   frame_sync |     |            |            |            |   |
   scan       |     |            |            |            |   |
              +-----+------------+----------+-+------------+   | y 1474.20
                sout0_     sout1_    sout2_ | | u_part3    |   |
                                            | |            |   |
                 notch, outside the die     | +------------+   |
                                     sout3_ |                  |
                                            +------------------+ y 0
              x 0                       x 3810.24          x 5670.72

.. image:: ../runs/irc_top_route.png
   :width: 600

Pins
----

Pins on the north edge and on the notch's south-facing edge are on Metal2.
Pins on the west edge and on the notch's west-facing edge are on Metal3. Each
is the least rectangle of its layer, on a track. A north or west pin ends on
the die edge. A pin on a notch edge stands the layer's spacing inside it, as
the top's router takes the notch for an obstruction. Positions are pin
centres along the edge, from the floorplan of place-top-2, which top-route-2
kept.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - From, to (um)
   * - ``sin0_``
     - north, over ``u_part0``
     - Metal2
     - 64
     - x 338.40 to 643.68
   * - ``sin1_``
     - north, over ``u_part1``
     - Metal2
     - 64
     - x 2123.52 to 2428.80
   * - ``sin2_``
     - north, over ``u_part2``
     - Metal2
     - 64
     - x 3908.64 to 4213.92
   * - ``sin3_``
     - north, at the north-east corner
     - Metal2
     - 64
     - x 5348.40 to 5650.80
   * - ``clk``, ``rst_n``
     - north, middle
     - Metal2
     - 2
     - x 2835.36, 2837.28
   * - ``sout0_``
     - notch, south-facing
     - Metal2
     - 63
     - x 386.40 to 445.92
   * - ``sout1_``
     - notch, south-facing
     - Metal2
     - 63
     - x 2171.52 to 2231.04
   * - ``sout2_``
     - notch, south-facing, 30 um short of the inner corner
     - Metal2
     - 63
     - x 3720.72 to 3780.24
   * - ``sout3_``
     - notch, west-facing
     - Metal3
     - 63
     - y 28.56 to 80.64
   * - ``ahb_*``
     - west
     - Metal3
     - 93
     - y 1857.24 to 3045.00
   * - ``hclk``, ``hresetn``
     - west
     - Metal3
     - 2
     - y 1865.64, 1891.68
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - west
     - Metal3
     - 5
     - y 1506.12 to 1510.32
   * - ``frame_sync``
     - west
     - Metal3
     - 1
     - y 1816.08
   * - ``scan_en``, ``test_mode``
     - west
     - Metal3
     - 2
     - y 2069.76, 2144.52
   * - ``scan_in``, ``scan_out``
     - west
     - Metal3
     - 69, 69
     - y 1476.72 to 3038.28, 1475.88 to 2482.20

The stripe pins follow the partition's own pin positions, so they move with
the partition's pin plan. The west pins are placed for wire length by the
floorplan stage and may move when it runs again.

Layers over the block
---------------------

Nothing of the chip may be routed over the die, on any layer. The chip's
wires meet the pins on the pin's layer. A pin on a notch edge stands the
layer's spacing inside the die, and the chip's wire reaches in that far to
meet it.

- The partitions keep Metal1 to Metal5 for themselves over their whole
  outline and carry their supply on TopMetal1 straps of 2.2 um, each net at a
  75.6 um pitch.
- The top routes its signals on Metal2 to TopMetal1. In top-signoff-6 it has
  10.2 mm of signal wire on TopMetal1, about three quarters of it over the
  partitions between their straps.
- The top's supply has TopMetal1 straps of 4 um every 16 um in the control
  column, the channels and the strips, and none over a partition.
- The top's TopMetal2 straps are 5.5 um wide, each net every 16 um and the
  two nets 8 um apart, and run east to west over the whole die. The 195
  straps of the arm reach from the west edge to the east edge, and the 184 of
  the leg from 2 um east of the notch's west-facing edge to the east edge.
  They cover 11 um of every 16 um (top-route-2, DEF of top-signoff-6).

TopMetal2 is the kit's top metal, so no layer is left above the block. The
notch lies outside the die and is free for the chip.

Supply
------

The block has one supply, VDD and VSS at 1.20 V typical (1.08 V at the slow
corner, 1.32 V at the fast one). Its supply pins are the TopMetal2 straps.
The analyses feed it at six VDD and six VSS taps on TopMetal2, placed by the
grid stage of top-route-2 and listed in ``signoff/irc_top.sources.toml``. The
north taps stand at the north ends of the TopMetal1 columns of the control
column and of the two channels of the arm, on the northmost strap of each
net. The east taps stand at the east ends of the straps nearest the middles
of ``u_part2``, of the channel above ``u_part3`` and of ``u_part3``.

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD (um)
     - VSS (um)
   * - north, control column
     - (157.68, 3025.56)
     - (157.68, 3033.56)
   * - north, channel ``u_part0``, ``u_part1``
     - (2072.88, 3025.56)
     - (2072.88, 3033.56)
   * - north, channel ``u_part1``, ``u_part2``
     - (3858.00, 3025.56)
     - (3858.00, 3033.56)
   * - east, middle of ``u_part2``
     - (5667.97, 2273.56)
     - (5667.97, 2265.56)
   * - east, channel above ``u_part3``
     - (5667.97, 1521.56)
     - (5667.97, 1529.56)
   * - east, middle of ``u_part3``
     - (5667.97, 769.56)
     - (5667.97, 777.56)

The east taps lie at the ends of their straps on the die edge. On the north
edge the VSS strap runs between the VDD strap and the die edge, so a
TopMetal2 feed from the north to a north VDD tap would cross it. How the chip
reaches the north VDD taps is not settled (Open items).

The load cases of the project's IR check are computed at the typical corner
on the extracted layout (``runs/analysis.rst``). The functional workload,
full white on four stripes with the solver sweeping, is the die's peak and
sets the IR and current limits. The currents are the power over 1.20 V. The
split among the taps is not recorded, so the last two columns give the mean
over the six taps of a net.

.. list-table::
   :header-rows: 1

   * - Load case
     - Die power
     - Current
     - At 1.25 x
     - Per tap, mean
     - Per tap at 1.25 x
   * - functional workload (peak)
     - 178.85 mW
     - 149.0 mA
     - 186.3 mA
     - 24.8 mA
     - 31.0 mA
   * - memory test, ``u_part0`` under test
     - 157.07 mW
     - 130.9 mA
     - 163.6 mA
     - 21.8 mA
     - 27.3 mA
   * - scan shift at 25 MHz
     - 134.09 mW
     - 111.7 mA
     - 139.7 mA
     - 18.6 mA
     - 23.3 mA

The functional peak of 179 mW is the load of ir-check-2 (``signoff/pending``).
The three powers are those of the power table in ``runs/analysis.rst``, from
the first ``make ir-check``, which has no name in the table of runs.
Sign-off's own power check of top-signoff-6 reads 144.03 mW, averaged over the
whole workload run with each partition at its own run's 34.37 mW.

.. list-table::
   :header-rows: 1

   * - Figure, at 1.25 times the functional peak
     - Value
     - Limit
     - Run
   * - static drop, top, VDD and VSS
     - 1.075%, 1.008%
     - 1.0% in the check, 1.25% in the specification
     - ir-check-2
   * - static drop, partition, VDD
     - 0.059%
     - 0.6% in the check, 0.75% in the specification
     - ir-check-2
   * - worst current density, top
     - 0.76 of 60% of the LEF's DC limit, TopMetal2 beside an east tap
     - 1.0
     - ir-check-2
   * - worst current density, partition
     - 0.20 of 60% of the LEF's DC limit, Metal1 rails
     - 1.0
     - ``make ir-check`` before ir-check-2

Sign-off's own IR check of top-signoff-6, at its own power and fed at the
same taps, reads 0.707% (8.48 mV) on VDD and 0.663% (7.96 mV) on VSS against
1.0%.
The block holds no decap cells, as the kit's decap cells break a Metal1 rule.
No dynamic drop has been analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
     - Setup uncertainty
   * - core
     - ``clk``
     - 8.695 ns, 40 ns in scan shift
     - all
     - 0.261 ns, 1.2 ns in scan shift
   * - AHB-Lite
     - ``hclk``
     - 10 ns, 40 ns in scan shift
     - all
     - 0.3 ns, 1.2 ns in scan shift
   * - JTAG
     - ``tck``
     - 50 ns
     - all
     - 1.5 ns

Hold uncertainty is 0.05 ns for every clock. ``hclk`` and ``tck`` are
asynchronous to ``clk``. In scan shift ``clk`` and ``hclk`` run together
at 25 MHz.

Each clock port drives a tree of its own. Above the leaves every net of a tree
is routed at twice the width and spacing. The insertion delay below is the
mean arrival at the top's own registers, midway between the early and the
late arrival, on the extracted layout of top-route-2 as sign-off read it in
top-signoff-6.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 3.069 ns
     - 1.923 ns
     - 1.271 ns
   * - ``hclk``
     - 0.306 ns
     - 0.190 ns
     - 0.122 ns
   * - ``tck``
     - 0.821 ns
     - 0.515 ns
     - 0.344 ns

For ``clk`` the skew among the top's registers is 0.545 ns at the slow
corner in top-signoff-6. The route stage of top-route-2 gives ``clk`` 2.669 to
3.211 ns (mean 2.960 ns, skew 0.542 ns) at the slow corner and 1.118 to
1.337 ns (mean 1.250 ns, skew 0.218 ns) at the fast one. The clock report on
the same layout (``runs/analysis.rst``) gives the top's registers 2.740 to
3.284 ns and the four partition clock pins 1.498 to 1.708 ns at the slow
corner. Inside a partition the tree adds 1.477 ns (slow), 0.933 ns (typical)
and 0.622 ns (fast) from its ``clk`` pin to the mean of its registers, with a
skew of 0.111 ns (part-signoff-3). The routed skew of 0.54 ns is open
(``runs/irc_top_clock.rst``) and the tree is being built again, so all of
these figures will change.

Port budgets
------------

The constraints in ``constraints/irc_top/`` give each port a budget outside
the block. Input and output delays count from the mean arrival of the port's
clock at the block's registers, not from the clock port, so the chip sees the
block's clock insertion in front of every budget. The minimum delays are 0,
so an input may change from that mean edge on, and an output does not change
before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Outside the block, most
   * - ``sinN_tdata``, ``sinN_tvalid``, ``sinN_tuser``, ``sinN_tlast``
     - ``clk``
     - all
     - 4.3 ns input delay
   * - ``sinN_tready``
     - ``clk``
     - all
     - 4.3 ns output delay
   * - ``soutN_*``
     - ``clk``
     - all
     - 3.5 ns output delay
   * - ``ahb_*`` inputs, ``hresetn``
     - ``hclk``
     - all
     - 4.5 ns input delay (``hresetn`` as recovery and removal)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     - all
     - 4.5 ns output delay
   * - ``tms``, ``tdi``
     - ``tck``
     - all
     - 20 ns input delay
   * - ``tdo``
     - ``tck``, falling edge inside
     - all
     - 20 ns output delay
   * - ``scan_in[67:0]``, ``scan_out[67:0]``
     - ``clk``
     - shift
     - 16 ns each way (40% of 40 ns), untimed in func and bist
   * - ``scan_in[68]``, ``scan_out[68]``
     - ``hclk``
     - shift
     - 16 ns each way, untimed in func and bist
   * - ``rst_n``, ``frame_sync``
     - none
     - all
     - 8.695 ns from the port to its registers, no hold check
   * - ``trst_n``
     - none
     - all
     - 10 ns from the port, no hold check
   * - ``scan_en``, ``test_mode``
     - none
     - all
     - held by case analysis, 0 in func and bist, 1 in shift

Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded
with 20 fF. The limits are a transition of 1.0 ns and a fan-out of 8, with 5%
early and late derates on cells and nets. In top-signoff-6 the worst setup
slack is +1.417 ns (func and bist, slow) and the worst hold slack +0.045 ns
(fast). Flat timing of the top with the four partition netlists on the same
layout passes in every mode and corner, with +0.523 ns of setup (slow) and
+0.046 ns of hold (fast) in func and bist (``runs/analysis.rst``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Assertion, release
     - Least width
   * - ``rst_n``
     - ``clk``
     - asynchronous, released through the two-stage reset synchronizer
     - 10 ns, one ``hclk`` period, so that the AHB-Lite half sees it
   * - ``hresetn``
     - ``hclk``
     - released on an ``hclk`` edge by the AHB system, used directly
     - not specified
   * - ``trst_n``
     - ``tck``
     - asynchronous, resets the TAP as IEEE 1149.1 expects
     - not specified

The specification asks no order of the three. Each is defined alone
(``doc/specification.rst``, Resets). While ``rst_n`` is low ``sinN_tready`` is
low and beats are dropped. An access to a core-domain register while ``rst_n``
is low, or within four ``hclk`` cycles of its release, ends with ERROR and
reaches no register. ``test_mode`` must be 0 in functional use, since it
passes the raw ``rst_n`` around the synchronizer. With pulses of 2 to 8 ns a
waiting register write reached the core after the release
(``tb/README.rst``), so the chip keeps ``rst_n`` low for at least 10 ns. The
bench's short pulses are 12 ns, and pulses of 10 to 12 ns have not been
simulated. The four-state reset check holds all three resets low for 16
``clk`` cycles with all three clocks running, and after the release no output
of the routed netlist stays unknown (``runs/checks.rst``). That run was on the
top layout of top-route-1.

frame_sync
----------

``frame_sync`` is the vertical blanking marker of the timing controller,
asynchronous to ``clk``. A two-stage synchronizer on ``clk`` takes it, and the
roles of the block SRAMs rotate at the frame command that follows its
synchronized rising edge. The timing controller keeps the gaps below, or the
gains of the frames around a short gap are undefined.

.. list-table::
   :header-rows: 1

   * - Gap
     - Least, ``clk`` cycles
   * - ``frame_sync`` high
     - 3
   * - last beat of a frame on any stripe to the rising edge
     - 16 idle cycles
   * - rising edge to the first beat of the next frame
     - 64

The bench's ``gaps`` run holds exactly these figures and passes in
top-signoff-6. A solve of 4 x 128 sweeps takes about 205,000 cycles, 11% of a
3840 x 2160 frame. A ``frame_sync`` that arrives while a solve runs aborts it,
sets ``FLAGS[0]`` and keeps the gains already shown.

Register programming
--------------------

Registers are reached over AHB-Lite with word accesses only
(``doc/interface.rst``, AHB-Lite registers). A core-domain access takes about
8 to 12 ``hclk`` cycles. The reset values give a 3840 x 2160 frame, the
identity and square tables, ``omega`` 1.875, 128 sweeps, 4 passes and solving
enabled, so a chip that keeps them needs no write.

At start-up:

#. Hold the three resets low with the clocks running, then release them.
#. Wait at least four ``hclk`` cycles after ``rst_n`` is released. ``ID`` can
   be read at once and reads 0x49524301.
#. Write the tables, ``CFG[0x00]`` to ``CFG[0x5F]``, and ``omega``, ``rscale``
   and ``thresh`` (``CFG[0x60]`` to ``CFG[0x62]``). Each write reaches all
   four partitions. A word reads back from the partition that ``CTRL[5:4]``
   selects.
#. Write ``LIMITS`` and ``FRAME_SIZE`` if they differ from their reset values.
   Leave ``CTRL[0]`` at 1 to solve.
#. Start the frames. The first ``frame_sync`` commits the size, which
   ``ACTIVE_SIZE`` then shows. Frame N is accumulated, solved while frame
   N + 1 streams, and its gains apply to frame N + 2. The output equals the
   input until then.

On a change of frame size:

#. Write width and height together in one ``FRAME_SIZE`` write, at any time
   in the frame before the change. The last write before the next
   ``frame_sync`` wins. A width that is not a multiple of 256 from 256 to
   3840, or a height outside 64 to 2176, ends with ERROR and changes nothing.
#. Write table words for the new mode in blanking, between the last beat of a
   frame and the first beat of the next. A table word written during a frame
   mixes both tables into that frame's moments.
#. At the next ``frame_sync`` the size is committed and every valid and
   accumulated flag clears. The first frame of the new size is accumulated,
   the second streams at unity gain while the first is solved, and the third
   is the first with gains.
#. Read ``ACTIVE_SIZE`` to confirm the size. ``omega``, ``rscale``,
   ``thresh`` and ``LIMITS`` written during a solve take effect at the next
   solve.

``STATUS`` shows the flags and roles, ``FLAGS[0]`` an overrun (write 1 to
clear it) and ``LAST_SWEEPS`` the sweeps of the last completed solve.

Scan
----

The block has 69 scan chains, stitched by place after placement and at most
500 flops long. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The
TAP's 52 flops are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - ``16p + i`` in partition ``p``, i = 0 and 10 to 14
     - ``clk``
     - 360
   * - ``16p + i`` in partition ``p``, i = 1 to 9 and 15
     - ``clk``
     - 361
   * - 64 to 67, the top's core domain
     - ``clk``
     - 194
   * - 68, the top's AHB-Lite domain
     - ``hclk``
     - 49

To shift, hold ``test_mode`` and ``scan_en`` at 1, hold the TAP in reset with
``trst_n`` low, and clock ``clk`` and ``hclk`` together at 25 MHz or slower.
The clock gates open on ``scan_en``, and ``test_mode`` passes ``rst_n`` around
the reset synchronizer, so the chip holds ``rst_n`` high while it shifts.
``make scan-check`` shifted 1,200 cycles at 40 ns through every chain of the
routed netlist. Each chain returned its pattern at the length above, and the
chains hold all 23,905 scan flops (``runs/checks.rst``). That run was on the
top layout before the grid was widened (top-route-1) and has not been made on
top-route-2. No test patterns come with the block. Only the shift has been
simulated, and no capture.

Test access port and memory test
--------------------------------

The TAP is for the memory test alone and has no boundary register. The
instruction register is 4 bits long and captures 0101. Test-Logic-Reset
selects IDCODE. ``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0010
     - 32 bits, 0x1001C001
   * - BIST_CTRL
     - 1000
     - 1 bit, Update-DR with 1 starts the memory test
   * - BIST_STATUS
     - 1001
     - 23 bits, [0] busy, [1] done, [2] any fail, [22:3] fail flags
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The fail flag of SRAM ``k`` of partition ``p`` is bit 3 + 5p + k, with
``u_blk0``, ``u_blk1``, ``u_blk2``, ``u_red`` and ``u_black`` as k = 0 to 4.
To run the test with ``clk`` at 115 MHz, ``scan_en`` and ``test_mode`` at 0
and the resets released:

#. Bring the TAP to Test-Logic-Reset and read IDCODE.
#. Load BIST_CTRL and shift 1 into its data register. Update-DR starts the
   test.
#. Load BIST_STATUS and read it until done is set. ``STATUS[14]`` (busy),
   ``STATUS[15]`` (done) and ``STATUS[16]`` (failed) show the same over
   AHB-Lite.
#. A good block reads 0x000002, done without any fail flag.

The test runs March C- on one partition at a time and takes about 82,000
``clk`` cycles (0.7 ms). ``make march-check`` ran it on the routed netlist of
the top in 82,325 cycles from the start to done, read 0x000002, and read the
flag of the faulty SRAM alone when a read data bit of port A was forced
(``runs/checks.rst``). That run was on the top layout before the grid was
widened (top-route-1). A start while the test is busy is ignored. A
``trst_n`` within three ``clk`` cycles of the Update-DR can withdraw the
start.

The test overwrites every SRAM, aborts any solve and clears every flag, so the
engine restarts from unity gain. The stripes keep flowing at unity gain while
it runs, but not in the frame in which it starts. There the bench found that
stripes 1 to 3 keep their gains to the end of the frame, and stripe 0 takes
the test data as gains and carries black lines (``tb/README.rst``). Start the
test in a frame whose output the panel does not show.

Views
-----

``make views`` writes the hand-off views of each level into
``build/views/irc_part`` and ``build/views/irc_top``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the partition's layout, and the top's with the four partitions merged
   * - LEF
     - the abstract of each level, with its pins and supply pins
   * - Liberty
     - a timing model of each level at the slow, typical and fast corner
   * - Verilog
     - the partition's netlist, the top's with the partitions as instances,
       and one flat netlist of the whole die
   * - SPEF
     - the extracted parasitics of each level at each corner
   * - SDC
     - the constraints of each level in the modes func, shift and bist, one
       file a mode
   * - manifest
     - ``build/views/manifest.txt``, with each file's size, md5, how it was
       checked and its verdict

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - ``slow_1p08V_125C``
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - ``typ_1p20V_25C``
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C, the kit's fastest
     - ``fast_1p32V_m40C``

The kit's extraction rules are nominal only, and sign-off takes the maximum
and minimum RC as 1.12 and 0.88 times the capacitance (top-signoff-6). The
timing models are written without ``set_driving_cell``, which would count the
port's driver into every arc. No run of ``make views`` is in the table of runs
yet. Its manifest states which views were checked and how.

Open items
----------

- The top is not signed off. In top-signoff-6 ``mutants`` is open with 25 of
  30 mutants caught against 26 needed (``signoff/pending``).
- The project's IR check, ir-check-2, reads 1.075% on VDD and 1.008% on VSS at
  the top at 1.25 times the peak, against the 1.0% it applies. The
  specification now gives the top 1.25% and the sum of both levels 2.0% at
  1.25 times the peak, and the check has not been run against those limits.
  The partition's own TopMetal1 straps are ideal sources in its own analysis
  and one node in the top's, so their drop is counted nowhere yet. The drop
  is static only.
- The top's ``clk`` tree is being built again. Its routed skew of 0.54 ns is
  open, and every clock figure above will change.
- The four-state reset, scan shift and March test simulations ran on the top
  layout of top-route-1 and have not been run on top-route-2. No planted fault
  on port B of the two-port SRAMs has been run on the netlist.
- The top's DRC ran with the main rules, the partitions taken as checked by
  their own run with the extra rules. Density was not checked at either
  level, and the SRAMs are black boxes to the DRC. The kit's antenna deck was
  not run on the top's final GDS.
- How the chip reaches the three north VDD taps is not settled, since the VSS
  strap lies between them and the die edge.
- The frame in which a memory test starts shows corrupted data on stripe 0.
- ``hresetn`` and ``trst_n`` have no least width in the specification.
- The powers rest on activity from a simulation without cell delays, so glitch
  power is left out, and on the typical corner alone.
