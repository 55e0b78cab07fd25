Integration notes
=================

These notes are for the chip team that places ``irc_top`` on the die. They
give what the block needs from the chip and what it gives, each figure with
the run that measured it. The function, ports and registers are specified in
``doc/specification.rst`` and ``doc/interface.rst``, and the back end in
``doc/flow.rst``.

The figures come from closing-1 unless another run is named. closing-1 is
``make signoff SIGNOFF_ARGS=--record`` and then ``make views`` on a clean
checkout of commit 57bf02d. It builds both levels from the RTL to the merged
GDS, runs the whole sign-off of each level and the project's own checks, and
writes the hand-off views. ``make signoff`` ended with exit 0 after 3,338 s
and ``make views`` with exit 0. An earlier trial of the same flow,
make-signoff-trial on commit bee80a5 with sign-off reduced to its extraction
(``runs/runs.rst``), built the same routed DEF at both levels, byte for byte.
Its own checks gave the same results as closing-1's but for the functional
workload's power, 179.20 mW against 181.03 mW, and the IR figures that follow
from it. No figure below is taken from it.

Releases 1.1 and 1.2 (``README.rst``, Releases) change these notes in two
places. Release 1.1 (closing-2, commit 24158d4) has closing-1's layout at both
levels, byte for byte, and every figure below holds for it; both levels sign
off, the top with 31 checks, ``mutants`` among them. Release 1.2 (closing-3,
commit d7250d4) is ECO 1 on that routed top, the memory test started and read
over AHB-Lite. The section Release 1.2 below gives what it changes for the
chip; the partitions, the outline, the pins, the supplies and the taps are
release 1.1's.

In closing-1 the partition signed off, SIGNOFF PASS with 28 checks passed and
lock, frozen, rebuilt, levels, faults and record not applicable. The top is
not signed off. Its whole run reads SIGNOFF OPEN, with 29 checks passed,
``mutants`` open, and lock, frozen, rebuilt and record not applicable
(``build/signoff/irc_top/report.json``). With ``--record`` the record check
writes each level's figures and compares none. The project's own checks of
closing-1, the four-state reset, scan shift, March test, floorplan, flat
timing, clock report and IR checks, all pass, and so do the checks of all 25
hand-off views.

Outline
-------

The die is an L-shaped polygon of six corners, with the notch for the
formatter and its source-driver PHYs in the south-west. The outline is frozen
with the RTL. The sign-off limits hold its bounding box to 17,277,000 um2
(``signoff/irc_top.limits.toml``). The figures are those of the floorplan
stage of closing-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die corners (um), from the south-east corner of the notch
     - (3810.24, 0), (3810.24, 1474.20), (0, 1474.20), (0, 3046.68),
       (5670.72, 3046.68), (5670.72, 0)
   * - bounding box
     - 5670.72 x 3046.68 um
   * - notch, west of the leg and under the arm
     - 3810.24 x 1474.20 um
   * - die area
     - 11.66 mm2
   * - partition, each
     - 1745.28 x 1455.30 um, R0

All four partitions stand R0, with their lower left corners at these places.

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
centres along the edge, from the floorplan stage of closing-1.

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
     - y 1740.48 to 3045.00
   * - ``hclk``, ``hresetn``
     - west
     - Metal3
     - 2
     - y 1772.40, 1771.56
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - west
     - Metal3
     - 5
     - y 1508.64, 1505.28, 1506.12, 1506.96, 1509.48
   * - ``frame_sync``
     - west
     - Metal3
     - 1
     - y 1701.84
   * - ``scan_en``, ``test_mode``
     - west
     - Metal3
     - 2
     - y 2069.76, 2143.68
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
  outline and carry their supply on TopMetal1 straps of 2.2 um, 23 of each
  net at a 75.6 um pitch.
- The top routes its signals on Metal2 to TopMetal1, and in closing-1 has
  17.0 mm of signal wire on TopMetal1. These wires may cross a partition
  between its straps.
- The top's supply has TopMetal1 straps of 4 um, each net every 16 um, in the
  control column, the channels and the strips, and none over a partition.
- The top's TopMetal2 straps are 5.5 um wide, each net every 16 um and the
  two nets 8 um apart from centre to centre, and run east to west over the
  whole die. The 195 straps of the arm reach from the west edge to the east
  edge, and the 184 of the leg from 2 um east of the notch's west-facing edge
  to the east edge. They cover 11 um of every 16 um (DEF of closing-1).

TopMetal2 is the kit's top metal, so no layer is left above the block. The
notch lies outside the die and is free for the chip.

Supply
------

The block has one supply, VDD and VSS at 1.20 V typical (1.08 V at the slow
corner, 1.32 V at the fast one). Its supply pins are the TopMetal2 straps. The
analyses feed it at six VDD and six VSS taps on TopMetal2, placed by the grid
stage and listed in ``signoff/irc_top.sources.toml``. The grid stage of
closing-1 wrote the same list byte for byte, as the flow checks before
sign-off. The north taps stand at the north ends of the TopMetal1 columns of
the control column and of the two channels of the arm, on the northmost strap
of each net. The east taps stand at the east ends of the straps nearest the
middles of ``u_part2``, of the channel above ``u_part3`` and of ``u_part3``.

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
IR check does not report the split of the current among the taps, so the
last two columns give only the mean over the six taps of a net, which a
single tap can exceed.

.. list-table::
   :header-rows: 1

   * - Load case
     - Die power
     - Current
     - At 1.25 x
     - Per tap, mean
     - Per tap at 1.25 x
   * - functional workload (peak)
     - 181.03 mW
     - 150.9 mA
     - 188.6 mA
     - 25.1 mA
     - 31.4 mA
   * - memory test, ``u_part0`` under test
     - 157.44 mW
     - 131.2 mA
     - 164.0 mA
     - 21.9 mA
     - 27.3 mA
   * - scan shift at 25 MHz
     - 134.16 mW
     - 111.8 mA
     - 139.8 mA
     - 18.6 mA
     - 23.3 mA

The powers are those of the IR check of closing-1
(``build/checks/ir_check.txt``). Sign-off's own power check of closing-1 reads
144.74 mW for the die, averaged over the whole workload run, streaming before
and after the sweeps included, with each partition at its own run's 34.48 mW.

The specification holds the static drop from the TopMetal2 taps to the cells
to 2.0% per rail at 1.25 times the peak, summed over both levels. Each level's
share is applied once, at 1.25 times its peak as 0.75% inside a partition and
1.25% in the top, or at the workload's power as it stands as 0.6% and 1.0%
(``doc/specification.rst``, Power). The project's IR check judges each level
at 1.25 times its own peak, the memory test for the partition and the
functional workload for the die, then the two figures added, then the whole
die in one analysis with each load case at 1.25 times its own power.

.. list-table::
   :header-rows: 1

   * - Figure, at 1.25 times the peak
     - VDD
     - VSS
     - Limit
   * - static drop, partition, memory test (81.0 mW)
     - 0.059%
     - 0.053%
     - 0.75%
   * - static drop, top, functional workload (226 mW)
     - 1.167%
     - 1.092%
     - 1.25%
   * - both levels added
     - 1.226%
     - 1.145%
     - 2.0%
   * - flat die, worst of the three cases
     - 1.175%, functional workload
     - 1.108%, memory test on ``u_part0``
     - 2.0%
   * - worst current density, top, TopMetal2 beside the east tap of
       ``u_part2``
     - 0.754
     - 0.765
     - 1.0 of 60% of the LEF's DC limit
   * - worst current density, partition, Metal1 rails
     - 0.200
     - 0.158
     - 1.0 of 60% of the LEF's DC limit

Every row passes in closing-1. In the flat die the worst cells are the top's
own, 14.06 mV down on VDD in the functional workload, and the partitions'
worst cells lie 2.05 to 2.72 mV better in that case.

Sign-off's own IR check of closing-1 applies the shares at its own power as it
stands, with ideal supplies at the six taps of each net or at the partition's
TopMetal1 pins. It reads 0.78% (9.35 mV) on VDD and 0.73% (8.74 mV) on VSS at
the top, against 1.0%, and 0.053% (0.64 mV) on VDD and 0.047% on VSS at the
partition, against 0.6%.

No dynamic drop has been analysed. The block holds no decap cells, as the
kit's decap cells break a Metal1 rule.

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
is routed at twice the width and spacing. How the trees were built is in
``runs/irc_top_clock.rst``.

The insertion delay below is the middle of the early and the late arrival at
each sink, from the clock report of closing-1 on the sign-off's netlists and
parasitics (``build/checks/clock_report.txt``). The top's own view ends at
the partitions' clock pins, and the flat view links the partition's netlist
and parasitics under each instance. The report covers the slow and the fast
corner.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Slow: mean (least to most)
     - Slow skew
     - Fast: mean (least to most)
     - Fast skew
   * - ``clk``, the top's 776 registers
     - 2.754 ns (2.680 to 2.814)
     - 0.134 ns
     - 1.264 ns (1.181 to 1.305)
     - 0.124 ns
   * - ``clk``, the four partitions' clock pins
     - 1.306 ns (1.260 to 1.379)
     - 0.119 ns
     - 0.667 ns (0.638 to 0.715)
     - 0.077 ns
   * - ``clk``, all 23,856 registers of the die, flat
     - 2.699 ns (2.593 to 2.814)
     - 0.221 ns
     - 1.265 ns (1.181 to 1.332)
     - 0.151 ns
   * - ``clk``, a partition's 5,770 registers from its pin
     - 1.476 ns (1.408 to 1.519)
     - 0.111 ns
     - 0.622 ns (0.594 to 0.643)
     - 0.049 ns
   * - ``hclk``, 49 registers
     - 0.242 ns (0.240 to 0.244)
     - 0.004 ns
     - 0.101 ns (0.099 to 0.103)
     - 0.003 ns
   * - ``tck``, 52 registers
     - 0.794 ns (0.789 to 0.801)
     - 0.012 ns
     - 0.360 ns (0.356 to 0.366)
     - 0.009 ns

At the slow corner the partitions' registers average 2.661 ns (``u_part3``)
to 2.763 ns (``u_part0``) in the flat view, against 2.754 ns for the top's
own, so the die's ``clk`` registers span 0.221 ns. The port registers of the
top lie within 0.060 ns (slow) and 0.066 ns (fast) of their clock's mean,
against sign-off's bound of 0.5 ns. No sink hangs on a net of more than 8
loads, and every register and SRAM clock pin is reached.

Sign-off's clocks check of closing-1 gives the mean arrival at the top's
registers at all three corners, with the partitions as their timing models.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``, the top's registers
     - 2.753 ns
     - 1.808 ns
     - 1.264 ns
   * - ``clk``, a partition's registers from its pin
     - 1.477 ns
     - 0.933 ns
     - 0.622 ns
   * - ``hclk``
     - 0.242 ns
     - 0.154 ns
     - 0.101 ns
   * - ``tck``
     - 0.794 ns
     - 0.515 ns
     - 0.360 ns

The partition's figures are those of its own sign-off run in closing-1, whose
``clk`` skew is 0.111 ns. The top's ``clk`` skew in sign-off is 0.134 ns at
the slow corner.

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
early and late derates on cells and nets.

Sign-off times the top with the partitions as their timing models. In
closing-1 its worst setup slack is +2.561 ns (func and bist, slow), +3.168 ns
(typical) and +3.312 ns (fast), and +3.055 ns in scan shift at the slow
corner, with no negative slack anywhere. Its worst hold slack is +0.291 ns
(slow), +0.161 ns (typical) and +0.087 ns (fast) in every mode. Flat timing of
the top with the four partition netlists and their parasitics, each mode and
corner in a session of its own, passes in closing-1
(``build/checks/flat_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func, bist
     - slow
     - +0.523 ns
     - +0.291 ns
   * - func, bist
     - fast
     - +3.298 ns
     - +0.087 ns
   * - shift
     - slow
     - +2.031 ns
     - +0.291 ns
   * - shift
     - fast
     - +3.298 ns
     - +0.087 ns

Setup binds inside the partitions, at the gain updater's products. Hold binds
at the TAP's acknowledge synchronizer on ``tck``. In scan shift ``rst_n``
reaches the block SRAM capture registers of ``u_part0`` with 2.031 ns to spare
within its bound of one core period.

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
     - 30 ns, three ``hclk`` periods
   * - ``hresetn``
     - ``hclk``
     - released on an ``hclk`` edge by the AHB system, used directly
     - 30 ns, where it meets a waiting core-domain access (interface, Core
       and AHB resets together)
   * - ``trst_n``
     - ``tck``
     - asynchronous, resets the TAP as IEEE 1149.1 expects
     - not specified

The specification asks no order of the three. Each is defined alone
(``doc/specification.rst``, Resets). A board with no JTAG probe attached holds
``trst_n`` low, with a pull-down, so that the TAP stays in Test-Logic-Reset
and its memory test start request stays cleared whatever ``tck`` and ``tms``
do. ``test_mode`` must be 0 in functional
use, since it passes the raw ``rst_n`` around the synchronizer.

Let ``R1`` be the first ``clk`` rising edge after ``rst_n`` rises. The core
leaves reset on ``R2 = R1 + 1`` and its registers load first on ``R3``.
``sinN_tready`` is low from the assertion, at the same instant, and high from
``R3``, so the first beat is taken on ``R4``. A beat offered while
``tready`` is low is dropped. ``soutN_tdata``, ``soutN_tuser`` and
``soutN_tlast`` are zero through ``R7``, and from ``R8`` on carry the inputs
of five edges before at unity gain. ``soutN_tvalid`` stays low until the
first beat taken on ``R4`` or later leaves, after ``R9`` at the earliest.
``rst_n`` does not touch ID, the AHB-Lite half with its transfer state and
``ahb_hrdata``, the TAP or the SRAM contents.

The 30 ns pulse lets a core-domain access that waits in the AHB-Lite half end
with ERROR before the core leaves reset. The AHB-Lite half ends it on the
third ``hclk`` edge after the assertion at the latest, and a pulse shorter
than 12.61 ns can let the waiting write reach the core after the release. The
rest of the 30 ns covers the two crossings on that path in the netlist. The
bench's ``rst_core`` run holds four waiting writes across pulses of 30 ns,
placed where they are hardest, and each ends with ERROR and is not replayed
(``tb/README.rst``).

An access to a core-domain register ends with ERROR while ``rst_n`` is low,
and while its first data-phase edge ``H1`` comes no later than ``Q2``, the
second ``hclk`` rising edge after ``R2``. ``Q2`` lies at most 37.4 ns after
the release. ID answers throughout. A core-domain access sampled on the first
``hclk`` edge after the release of ``hresetn`` alone takes one wait state
more than usual.

The four-state reset check holds the three resets low for 16 ``clk``
cycles with all three clocks running, releases them apart, and then watches
every output for 512 ``clk`` cycles. No output of the RTL or of the routed
netlist of the top stays unknown (closing-1, ``build/checks/reset_check.txt``).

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

The bench's ``gaps`` run holds exactly these figures. It passes in closing-1
on the RTL and on the synthesized and final netlists. A solve of 4 x 128
sweeps takes about 205,000 cycles, 11% of a 3840 x 2160 frame
(``doc/specification.rst``, Solve time). A ``frame_sync`` that arrives while a
solve runs aborts it, sets ``FLAGS[0]`` and keeps the gains already shown.

Register programming
--------------------

Registers are reached over AHB-Lite with word accesses only
(``doc/interface.rst``, AHB-Lite registers). ``ID`` answers with no wait
state. Every other register lives in the core domain and is reached through
a request and acknowledge handshake, which at the nominal clocks takes 5 or 6
wait states for a register access and for a configuration write, and 10 for
a configuration read. A core-domain access that directly follows another can
take one wait state more. The reset values give a 3840 x 2160 frame, the
identity and square tables, ``omega`` 1.875, 128 sweeps, 4 passes and solving
enabled, so a chip that keeps them needs no write.

At start-up:

#. Hold the three resets low with the clocks running, ``rst_n`` for at least
   30 ns, then release them.
#. Wait at least four ``hclk`` cycles after ``rst_n`` is released, so that
   the first data-phase edge of the first core-domain access comes after
   ``Q2``. ``ID`` can be read at once. It reads 0x49524301 in releases 1.0
   to 1.3 and 0x49524302 once ECO 2 is made (section Release 1.3).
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
the reset synchronizer, so the chip holds ``rst_n`` high while it shifts. The
scan check shifted 1,200 cycles at 40 ns through every chain of the routed
netlists of the partition and of the top. Each chain returned its pattern at
the length above, and the chains hold all 23,905 scan flops of the top
(closing-1, ``build/checks/scan_check.txt``). No test patterns come with the
block. Only the shift has been simulated, and no capture.

Test access port and memory test
--------------------------------

The TAP is for the memory test alone and has no boundary register. The
instruction register is 4 bits long and captures 0101. Test-Logic-Reset
selects IDCODE. ``tdo`` changes on the falling edge of ``tck`` and is low
outside Shift-IR and Shift-DR.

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
The test runs March C- with a solid and a checkerboard background on one
partition at a time, from 0 to 3. A partition takes 20,480 cycles, port A
solid, port A checkerboard, port B solid and port B checkerboard. The
controller is busy for 81,925 ``clk`` cycles, 0.712 ms at 115 MHz. To run the
test with ``clk`` at 115 MHz, ``scan_en`` and ``test_mode`` at 0 and the
resets released:

#. Bring the TAP to Test-Logic-Reset and read IDCODE.
#. Load BIST_CTRL and shift 1 into its data register. The ``tck`` rising
   edge that leaves Update-DR, ``Tu``, starts the test.
#. Load BIST_STATUS and capture it until done is set, or read ``STATUS``
   over AHB-Lite until ``STATUS[15]`` is set.
#. A good block reads BIST_STATUS 0x000002, done without any fail flag, and
   ``STATUS[16]`` reads 0.

Let ``C1`` be the first ``clk`` rising edge after ``Tu``. A two-stage
synchronizer takes the request, its first stage on ``C1``. The edges below are
exact in RTL simulation when ``Tu`` lies at least 1 ns away from every ``clk``
rising edge. In the netlist the crossing may take up to one ``clk`` period, so
the request is taken on ``C1`` or ``C1 + 1`` and every later edge moves with
it.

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
     - A beat taken on this edge or later leaves at unity gain on all four
       stripes. The test takes the SRAMs of partition 0, and its first write
       lands on ``C1 + 5``.
   * - ``C1 + 4 + 20,480 p``
     - The test moves from partition ``p - 1`` to partition ``p``, for ``p``
       from 1 to 3.
   * - ``C1 + 81,924``
     - The test releases the SRAMs of partition 3.
   * - ``D = C1 + 81,927``
     - busy falls, done rises and the fail flags are latched.

The status reaches the two interfaces with these latencies
(``doc/specification.rst``, Memory test, Status):

- ``STATUS`` bits 14 to 16 are read in the core domain through the register
  handshake. With ``H1`` the first data-phase edge of the read, ``E1`` the
  first ``clk`` rising edge after ``H1`` and ``E2 = E1 + 1``, the read
  returns the values as they stand after ``E2``. ``STATUS[14]`` reads 1 when
  ``C1 + 2 <= E2 <= D - 1``, and ``STATUS[15]`` from ``E2 = D`` until the
  next start's ``C1 + 2``. ``STATUS[16]`` reads the OR of the fail flags
  latched on ``D``, keeps the result of the last completed test while a new
  test runs, and reads 0 after ``rst_n``.
- In BIST_STATUS, busy and done pass two-stage synchronizers on ``tck``. A
  Capture-DR on ``tck`` rising edge ``K`` shows them as they stood at edge
  ``K - 2``. busy reads 1 when that edge comes after ``C1 + 2`` and not after
  ``D``, and done when it comes after ``D``. The first capture after a start
  comes at least eleven ``tck`` edges after ``Tu`` and shows busy. The fail
  flags show only while the synchronized done is set, so a capture that shows
  done shows the final flags.

A start whose ``C1`` comes on or before ``D - 2`` of a running test is
acknowledged and ignored. A start whose ``C1`` comes on ``D - 1`` or later
begins a new test. ``trst_n`` withdraws a start only when it is asserted
before ``C1``, and otherwise leaves the test to run. ``rst_n`` stops a
running test and its result is lost. A start that the TAP still holds when
``rst_n`` is asserted is taken once the core is out of reset, with
``C1 = R3``.

The test overwrites every SRAM, aborts any solve and clears every flag, so the
engine restarts from unity gain. Beats taken before ``C1 + 4`` keep the gains
of the apply SRAM, and every beat from ``C1 + 4`` on leaves at unity gain on
all four stripes, so one line of the frame in which the test starts may be
split between the two. A frame whose ``frame_sync`` is first sampled from
``C1 + 1`` to ``D - 2`` is not solved, nor is the frame after it. Let frame
``m`` be the first whose ``frame_sync`` is sampled on ``D - 1`` or later.
Every stripe runs at unity gain to the end of frame ``m + 1``. Frame ``m + 2``
shows the gains solved from frame ``m`` when frame ``m`` is complete, solving
is enabled and the solve ends before the frame command of frame ``m + 2``.

The March check ran the test through the TAP on the routed netlist of the
top, at ``clk`` 8.695 ns, ``hclk`` 10 ns and ``tck`` 50 ns, once fault-free
and once with each of three stuck cells planted at a macro's pins
(closing-1, ``build/checks/march_check.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Stuck cell
     - BIST_STATUS
   * - ``netlist``
     - none
     - 0x000002
   * - ``stuck_1p``
     - ``u_blk2`` of ``u_part0``, port A, word 300, bit 45 at 1
     - 0x000026, flag 2 alone
   * - ``stuck_2p_a``
     - ``u_red`` of ``u_part2``, port A, word 77, bit 12 at 0
     - 0x010006, flag 13 alone
   * - ``stuck_2p_b``
     - ``u_black`` of ``u_part3``, port B, word 511, bit 31 at 1
     - 0x400006, flag 19 alone

Each run counts 82,325 ``clk`` cycles from the end of the BIST_CTRL scan to
the BIST_STATUS capture that showed done. That count includes the crossings
and the polling of BIST_STATUS, so it bounds the 81,927 cycles from ``C1`` to
``D`` and does not measure them. The bench's ``bist`` run checks the timeline
to the ``clk`` edge at the ports. It reads ``STATUS`` on ``C1 + 2``,
``C1 + 3``, ``D - 1`` and ``D``, captures BIST_STATUS 2 ns before ``D``,
starts again on ``D - 2``, which is ignored, and on ``D - 1``, which begins a
new test, and compares the frames around ``frame_sync`` edges on ``C1 + 1``,
``D - 2`` and ``D - 1`` with the model, line by line in the frame in which the
test starts. It passes in closing-1 on the RTL and on the synthesized and
final netlists.

Views
-----

``make views`` writes the hand-off views of each level into
``build/views/irc_part`` and ``build/views/irc_top``. It reads the flow's
layouts and the sign-off's netlists and parasitics as they stand, checks each
view against the layout or the timing it stands for, and lists every file
with its size, md5, check and verdict in ``build/views/manifest.txt``
(``runs/views.rst``).

In closing-1 ``make views`` passed, and all 25 views passed their checks.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Check
     - Verdict
   * - GDS
     - ``irc_part.gds``, ``irc_top.gds`` with the four partitions merged
     - instances by master against each DEF, 133,334 in the partition and
       95,819 in the top, every master a cell with front-end layers
     - PASS
   * - LEF
     - ``irc_part.lef``, ``irc_top.lef``
     - 354 and 751 signal pins against the DEF by name, direction, layer and
       box, the partition's 23 VDD and 23 VSS shapes against its DEF, the
       top's six VDD and six VSS squares on its taps, obstructions over the
       outline, the L of six corners at the top
     - PASS
   * - Liberty
     - ``irc_part_{slow,typ,fast}.lib``, ``irc_top_{slow,typ,fast}.lib``
     - each model alone against the level's timing with the sign-off's
       parasitics, the top's against flat timing of the die, every port arc
       within 20 ps or pessimistic by 174 ps at most. The partition's 702 arcs
       a corner differ by 2.3 ps at most, and the top's 1,197 by 20.1 ps at
       most, two of them pessimistic beyond 20 ps at the slow corner
     - PASS
   * - Verilog
     - ``irc_part.v``, ``irc_top.v``, ``irc_top_flat.v``
     - every instance, master and net's pins against the DEF, 43,088 and
       9,097 nets. The flat netlist holds 179,777 cells, 9,497 of the top and
       4 x 42,570, each under its own or its partition instance's name
     - PASS
   * - SPEF
     - ``irc_part_{slow,typ,fast}.spef``, ``irc_top_{slow,typ,fast}.spef``
     - an entry for each of the 43,087 and 9,043 nets that join two pins or
       more, at each corner
     - PASS
   * - SDC
     - ``irc_part_{func,shift,bist}.sdc``, ``irc_top_{func,shift,bist}.sdc``
     - each mode's file needs no other file, and the timer's copy of the
       constraints from it equals that from the committed files
     - PASS
   * - manifest
     - ``build/views/manifest.txt``
     - each file's size, md5, check and verdict
     -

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
and minimum RC as 1.12 and 0.88 times the capacitance. Each timing model is
written in a session that loads only its own corner's libraries, from the
sign-off's parasitics of that corner, and without ``set_driving_cell``, which
would count the port's driver into every arc. The models are of the
functional mode. No model of scan shift or of the memory test is written.

The checks leave out the values of the parasitics, of which only each net's
entry is checked, the flat netlist's connections, which are checked by cells
and names, the abstracts' antenna figures and the models' slew and load
limits.

Release 1.2
-----------

ECO 1 adds two AHB-Lite registers in the core domain (interface, Memory test
over AHB-Lite): ``BIST_START`` at 0x020, a write of 1 starts the memory test
that ``BIST_CTRL`` starts, and ``BIST_RESULT`` at 0x024, the 23 bits of
``BIST_STATUS`` with core-domain values. Firmware with no JTAG probe runs the
test at power-up or on demand: write 1 to ``BIST_START`` after the core has
left reset, poll ``BIST_RESULT`` until done (81,927 ``clk`` cycles from the
start, 0.713 ms at 115 MHz, plus the handshake), and read the flags while done
is set. Busy and done both 0 after an OKAY start mean that ``rst_n`` stopped
the test. The stripes are at unity gain from the start to the end of the
frame after the test. A board with no probe holds ``trst_n`` low.

What changes for the chip, from closing-3 and release-eco-1:

- Ports, pins, pin order, outline, the partitions and the place of every
  released cell are unchanged; sign-off's frozen check holds them against
  release 1.1's routed top. 479 cells were added, 321 removed and none moved;
  1,511 nets carry other wiring.
- Timing: worst setup +0.989 ns at the slow corner (release 1.1: +2.561 ns),
  on the new read multiplexer from a partition's ``cfg_rdata`` to the core
  half's read register; hold +0.085 ns at the fast corner. Flat timing of the
  die +0.523 ns and +0.086 ns. The port budgets above are unchanged.
- Clock: the two new flops hang on one new leaf buffer. ``clk`` at every
  register of the die spans 2.595 to 2.837 ns (0.242 ns) at the slow corner,
  the top's registers 0.141 ns.
- Power and IR: 144.78 mW in sign-off's workload (144.74 before); the own IR
  and current figures of the section Supply are unchanged to their digits.
- Views: the patched top's GDS, LEF, Liberty at three corners, netlists,
  SPEF and SDC per mode are in ``build/views/eco`` after ``make views``, each
  checked as release 1.1's; its models lie within 20.0, 12.7 and 8.3 ps of
  flat timing.

Release 1.3
-----------

Release 1.3 carries spare cells at both levels, with ECO 1 made again on the
new top. ECO 2 (``eco/change2.rst``), to be made in metal on those spares, is
specified and its RTL and bench patch stand, but its layout did not close
(``runs/irc_top_eco2.rst``). The hand-off database of release 1.3 is
therefore ECO 1's routed top over the partition with spares:
``build/eco/final.odb`` with its DEF, netlist and merged GDS, and
``build/irc_part/final.gds``; ``make views`` writes its views to
``build/views/eco``. The sections above give release 1.1's figures where
this section names none; the outline, pins, pin order, supplies and taps are
unchanged.

Spare cells. Every 200 um square of a level that holds a register has a group
of 14 gates: two each of ``nand2``, ``nor2``, ``inv_2`` and ``a22oi``, one
each of ``a21oi``, ``mux2``, ``xor2``, ``buf_4``, ``dlygate4sd3`` and a scan
flop with asynchronous reset, ``sdfrbp_1``. Each input is tied low by a tie
cell of its own, on the net ``spare_G_K_low``, and outputs are open. Each
partition holds 45 groups (630 gates), the top 44 (616), in its control
column, beside the exchange registers in the channels and among the stripe
inputs (``doc/flow.rst``, Spare cells; ``make spares-check`` lists each
spare's place). The spare flops hang on ungated leaves of ``clk``, held in
reset and on no scan chain. A change made by the chip team takes a spare by
name, moves its inputs off the tie net onto the nets it needs in metal, and
routes its output; a used flop keeps its clock and takes its reset from the
nearest leaf of the core reset tree that drives fewer than eight loads, the
kit's fan-out limit. A
spare flop that becomes a register is not scan-tested. The top's spares lie
only in the top's own area; a change inside a partition uses the partition's
spares and a new partition GDS.

What changes for the chip, from release-13 (``runs/runs.rst``):

- Timing of ECO 1's top: worst setup +0.934 ns at the slow corner, hold
  +0.082 ns at the fast one; flat timing of the base die +0.390 ns and
  +0.082 ns. The port budgets above are unchanged.
- Clock: ``clk`` at every register of the base die 2.893 to 3.134 ns
  (0.241 ns) at the slow corner; on ECO 1's top 2.896 to 3.212 ns
  (0.317 ns), over the 0.25 ns that the layout aims at, as the new flops'
  leaf arrives late.
- Power and IR: 147.48 mW in sign-off's workload (release 1.1: 144.74). The
  top's own share of the static VDD drop is 1.254%, over its 1.25%; both
  levels added read 1.311% and the flat die 1.210%, within 2.0%.
- Views of ECO 1's top: 25 of 25 pass in ``build/views/eco``.

``ID`` by release: 0x49524301 in releases 1.0, 1.1 and 1.2, and in release
1.3's hand-off, which holds ECO 1 alone; 0x49524302 once ECO 2 is made. Firmware checks ``ID[31:8]`` for 0x495243 and takes ``ID[7:0]``
as the register map's revision, 2 or more meaning ``FLAGS[1]`` exists
(interface, Memory-test failure flag and ID). The TAP's IDCODE is unchanged.

Release 1.4
-----------

Release 1.4 (release-14, ``runs/runs.rst``) keeps release 1.3's partition,
outline, pins, pin order, supplies and taps, and changes the top's base
layout in three ways: repeater sites along the corridors and groups beside
the units, two more supply stacks at each clock trunk buffer of drive 8 or 16,
and ECO 1's new registers placed among the sinks of their clock leaf. ECO 1
is made on that top, and ECO 2 in metal on ECO 1's.

The hand-off database is ECO 2's routed top over the partition with spares:
``build/eco2/final.odb`` with its DEF, netlist and merged GDS, and
``build/irc_part/final.gds``. ``make views`` writes its views to
``build/views/eco2`` beside the base's and ECO 1's. ECO 1's top stays the
start of ECO 2's frozen check and is no hand-off of its own.

Spare cells by corridor. Besides its register and unit groups, the top has
65 repeater sites of eight ``sg13g2_buf_4``, each with its own tie cell, at
most 360 um apart on the centre line of each corridor (``doc/flow.rst``,
Spare cells, gives the reach that sets the 400 um pitch and the longest
stretch of each corridor):

.. list-table::
   :header-rows: 1

   * - Corridor
     - Spare buffers
     - Longest stretch without one
   * - control column
     - 64
     - 310 um
   * - north strip
     - 145
     - 337 um
   * - east strip
     - 77
     - 325 um
   * - notch strip, south
     - 87
     - 333 um
   * - notch strip, west
     - 40
     - 302 um
   * - strip under ``u_part3``
     - 43
     - 330 um
   * - channel ``u_part0``, ``u_part1``
     - 48
     - 284 um
   * - channel ``u_part1``, ``u_part2``
     - 43
     - 284 um
   * - channel ``u_part2``, ``u_part3``
     - 40
     - 332 um

A change in metal builds each new cone where its inputs arise, from the
groups there, and carries a net that must cross the die from buffer to
buffer, each hop at most 700 um, measured round the partitions
(``flow/eco2/plan.py`` does so). Take the buffers of the sites nearest the
route first and leave the group buffers to the cones. The spare flops hang on
ungated ``clk`` leaves; one that becomes a register takes its reset from the
nearest core-reset leaf with fewer than eight loads and is not scan-tested.
A reset pin that a change holds high takes a spare inverter, whose input is
already low. ECO 2 used 96 spares of the top's 1,346, 12 of the corridor
repeaters among them (``runs/irc_top_eco2.rst``); ``make spares-check`` lists
every spare with its place.

What changes for the chip, from release-14:

- Timing of ECO 2's top: worst setup +0.248 ns (slow) at the slow corner, hold +0.063 ns (fast) at
  the fast one; flat timing +0.248 ns and +0.064 ns. The port budgets above are unchanged.
- Clock: ``clk`` at every register of the base die 2.419 to 2.675 ns (0.256
  ns) at the slow corner; ECO 1's top 2.420 to 2.675 ns, 0.256 ns and ECO 2's 2.419 to 2.677 ns, 0.258 ns.
- Power and IR: 147.82 mW in sign-off's workload. The top's own share of the
  static VDD drop is 1.070% (release 1.3: 1.254%), both levels added 1.128%,
  the flat die 1.075%; current density 0.772 of its limit.
- A core-domain read that ``rst_n`` meets after the core half has answered it
  returns its word on ECO 2's top; releases 1.1 to 1.3 return 0 (interface,
  Requests that meet).
- Views of ECO 2's top: 25 of 25 pass in ``build/views/eco2``.

``ID`` by release: 0x49524301 in releases 1.0 to 1.3, whose hand-offs hold no
ECO 2, and 0x49524302 in release 1.4. Firmware checks ``ID[31:8]`` for
0x495243 and takes ``ID[7:0]`` as the register map's revision, 2 or more
meaning ``FLAGS[1]`` exists (interface, Memory-test failure flag and ID). The
TAP's IDCODE is unchanged.

Release 1.5
-----------

Release 1.5 (release-15, ``runs/runs.rst``) keeps release 1.4's function,
outline, pins, pin order, supplies and taps, and puts clock gates on the
registers that idle (``doc/specification.rst``, Clocking). The hand-off is
again ECO 2's routed top over the partition, ``build/eco2/final.odb`` with
its DEF, netlist and merged GDS, and ``build/irc_part/final.gds``, with the
views in ``build/views/eco2``.

Power for the chip's thermal and supply budgets, at the typical corner and
1.20 V, each from release-15:

.. list-table::
   :header-rows: 1

   * - Load
     - Partition
     - Die
     - Release 1.4's die
     - From
   * - bench workload, average of the whole run
     - 14.04 mW
     - 62.13 mW
     - 147.83 mW
     - sign-off's power check
   * - average over a frame of the product, 3,840 x 2,160 at 60 Hz
     - 13.76 mW
     - 63.00 mW
     - 157.76 mW
     - ``make frame-power`` (specification, Power over a frame)
   * - full white with the solver busy, the workload's sweeps
     - 24.65 mW
     - 104.71 mW
     - 182.77 mW
     - ``make ir-check``
   * - scan shift, random fill, at 25 MHz
     - 32.09 mW
     - 132.94 mW
     - 134.91 mW
     - ``make ir-check``
   * - memory test on ``u_part0``, others idle
     - 46.79 mW under test, 8.69 mW idle
     - 78.50 mW
     - 160.44 mW
     - ``make ir-check``

Scan shift is the peak of the top, since it opens every gate, and the memory
test that of a partition. At 1.25 times these the static drop is 0.807%
(VDD, both levels added) and 0.783% over the flat die from the taps, and the
worst current density 0.562 of 60% of the LEF's limit (``make ir-check``).
Leakage is 11 uW a partition. The frame average leaves out glitch power and
real video; ``runs/power.rst`` lists its windows and what they stand for.

The partition's timing views hold the gated clock paths. Its registers,
gated and ungated, arrive 1.160 to 1.346 ns behind its clock pin at the slow
corner (mean 1.231 ns), and 0.511 to 0.604 ns at the fast one, in
sign-off's extraction. ``hresetn`` now has a least width of 30 ns where it
meets a waiting core-domain access (interface, Core and AHB resets
together).

Open items
----------

- Release 1.5: the die's ``clk`` skew is 0.367 ns at the slow corner
  (2.477 to 2.845 ns) against about 0.25 ns (release 1.4: 0.256 ns). In
  sign-off's extraction the top's own registers arrive 0.15 ns after the
  partitions' on average: the top's tree balanced the partition pins with an
  insertion of 1.274 ns, taken from the placement estimate, where the
  partition's sign-off reads 1.231 ns, and the top's nine gates, which the
  flow does not copy, spread the top's registers over 0.232 ns. The cure is
  the partition insertion from sign-off's extraction and copies of the
  top's gates; it changes the top's layout and both ECOs and is not made
  here.
- The clock-gating review leaves G7 (no capture mode times ``scan_en`` to
  the test enables) and G18 (the frame average's idle window lies before the
  first beat) open, and G11 has no proof: the gated partition matches
  release 1.4's RTL in ``make gating-lockstep`` under random traffic, but
  eqcheck against release 1.4's RTL found no proof (eqgate-1).

- Release 1.0's top was not signed off (``mutants`` 25 of 30). Releases 1.1
  and 1.2 sign off at every level; their open points are those below.
- How the chip reaches the three north VDD taps is not settled, since the VSS
  strap lies between them and the die edge.
- ``trst_n`` has no least width in the specification. ``hresetn`` has 30
  ns from release 1.5, derived for the netlist's wider window but placed in
  the bench at the RTL's timing only.
- The IR check does not report how the supply current divides among the six
  taps of a net. The drop is static only, no dynamic drop has been analysed,
  and the package and bond wires beyond the taps are not modelled. Only a
  memory test on ``u_part0`` is analysed, and every partition carries
  ``u_part0``'s activity of the functional workload.
- The powers rest on activity from simulation without cell delays, so glitch
  power is left out, and on the typical corner alone.
- Sign-off's DRC of closing-1 ran the kit's deck of 862 KLayout rules at each
  level, with ``irc_part`` a black box at the top, taken as checked by its
  own run. Density was not checked at either level, and the SRAMs are black
  boxes to DRC and LVS. The kit's antenna deck, with the diode credit taken
  out, found nothing on a GDS streamed from the same routed DEF as
  closing-1's (antenna-2, ``runs/antenna.rst``). It was not run on the
  partition's GDS alone.
- The March check plants one stuck cell in one SRAM of each kind. A stuck
  cell of a two-port SRAM is seen through one port only, and coupling and
  address decoder faults are not modelled.
- No scan test patterns come with the block, and no capture has been
  simulated.
