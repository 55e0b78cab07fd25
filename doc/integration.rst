Integration notes
=================

``irc_top`` goes to the chip team as release 1.8, commit 67709cf. It is one
layout of the whole RTL: release 1.7's RTL and partition under a top laid
anew with TopMetal2 straps that meet the kit's rule TM2.bR. The partition ``irc_part`` is hardened once and
placed four times under the top, and both levels are built and closed at
115 MHz against ``func.sdc``, ``bist.sdc`` and ``shift.sdc``. Release-18
builds it from a clean clone with an empty ``build/`` by one ``make -k
signoff SIGNOFF_ARGS=--record``, in which both levels read SIGNOFF PASS, with
29 and 31 checks, and every own check passes, and 30 and 32 checks under the release bars (release-18-part, release-18-top). It writes
the views by ``make views`` (views-18), as ``runs/runs.rst`` lists. Every
figure below names the run that made it. The function, ports and registers
are specified in ``doc/specification.rst`` and ``doc/interface.rst``, the
back end in ``doc/flow.rst``, and earlier releases are in
``doc/releases.rst``.

Every target of ``README.rst`` (Targets) is met but two: the die's ``clk``
skew and the scan-shift peak's rise over release 1.4 (Open items).

Release 1.8 is signed off at 115 MHz alone, and every figure below is at
115 MHz. The 140 MHz grade of the specification (Speed grades) is not signed
off on this layout. Its constraints (``func_140.sdc``, ``bist_140.sdc``) and
sign-off configurations (``signoff/*_140.toml``) stay in the tree, outside
``make signoff``. Release 1.6's partition, timed at 140 MHz, missed setup by
0.946 ns on 89 of 12,715 endpoints and recovery by 0.179 ns on 646 flops
(part-140-16); release 1.7's, which release 1.8 keeps, has not been timed
there.

Hand-off
--------

``make signoff`` builds the partition and the top to GDS from the committed
files and signs off both. ``make views`` then writes the views of both
levels and checks each. The chip takes the top's routed database and its
merged GDS over the partition's layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Files
     - Written by
   * - partition, routed database, DEF and GDS
     - ``build/irc_part/final.odb``, ``final.def``, ``final.gds``
     - ``make signoff``
   * - top, routed database and DEF
     - ``build/irc_top/final.odb``, ``final.def``
     - ``make signoff``
   * - routed netlists of both levels
     - ``build/irc_part/route/final.v``, ``build/irc_top/route/final.v``
     - ``make signoff``
   * - top with the four partitions merged
     - ``build/irc_top/final.gds``
     - ``make signoff``
   * - views of the partition
     - ``build/views/irc_part/``
     - ``make views``
   * - views of the top
     - ``build/views/irc_top/``
     - ``make views``
   * - file list with size, md5, check and verdict
     - ``build/views/manifest.txt``
     - ``make views``

Each view is checked against the layout or the timing it stands for
(``runs/views.rst``), and ``make views`` fails when any check fails. In
views-17 all 25 views pass.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Check
   * - GDS
     - ``irc_part.gds``, ``irc_top.gds`` with the four partitions merged
     - instances by master against each DEF, every master a cell with
       front-end layers
   * - LEF
     - ``irc_part.lef``, ``irc_top.lef``
     - signal pins against the DEF by name, direction, layer and box, the
       partition's VDD and VSS shapes against its DEF, the top's six VDD and
       six VSS squares on its taps, obstructions over the outline, the L of
       six corners at the top
   * - Liberty
     - ``irc_part_{slow,typ,fast}.lib``, ``irc_top_{slow,typ,fast}.lib``
     - each model alone against its level's timing with the sign-off's
       parasitics, the top's against flat timing of the die, every port arc
       within 20 ps or pessimistic by 174 ps at most
   * - Verilog
     - ``irc_part.v``, ``irc_top.v``, ``irc_top_flat.v``
     - every instance, master and net's pins against the DEF, the flat
       netlist's cells each under its own or its partition instance's name
   * - SPEF
     - ``irc_part_{slow,typ,fast}.spef``, ``irc_top_{slow,typ,fast}.spef``
     - an entry for each net that joins two pins or more, at each corner
   * - SDC
     - ``irc_part_{func,shift,bist}.sdc``, ``irc_top_{func,shift,bist}.sdc``
     - each mode's file needs no other file, and the timer's copy of the
       constraints from it equals that from the committed files

The netlists ``irc_part.v`` and ``irc_top.v`` are those that sign-off writes
from each level's DEF.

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
sign-off's parasitics of that corner, and without ``set_driving_cell``,
which would count the port's driver into every arc. The models are of the
functional mode. No model of scan shift or of the memory test is written.

The checks leave out the values of the parasitics, of which only each net's
entry is checked, the flat netlist's connections, which are checked by cells
and names, the abstracts' antenna figures and the models' slew and load
limits.

Instantiating the top
---------------------

``irc_top`` is placed as one hard block from its LEF and GDS. Its ports are
specified in ``doc/interface.rst`` (Top ports).

.. list-table::
   :header-rows: 1

   * - Ports
     - Connect to
     - Note
   * - ``clk``
     - the core clock
     - Clocks
   * - ``rst_n``
     - the core reset, asynchronous
     - at least 30 ns low (Resets)
   * - ``hclk``, ``hresetn``, ``ahb_*``
     - the AHB-Lite system, as a slave
     - word accesses only
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - the JTAG chain
     - with no probe attached ``trst_n`` is held low by a pull-down
   * - ``frame_sync``
     - the timing controller's vertical blanking marker
     - gaps of frame_sync below
   * - ``sinN_*``, ``soutN_*``, N = 0 to 3
     - the formatter, stripe N
     - ``soutN`` takes no back-pressure
   * - ``scan_en``, ``test_mode``
     - the tester
     - both 0 in functional use
   * - ``scan_in[68:0]``, ``scan_out[68:0]``
     - the tester
     - Scan
   * - VDD, VSS
     - the TopMetal2 straps at the taps
     - Supply

The top reads ``ID`` 0x49524302. Firmware checks ``ID[31:8]`` for 0x495243
and takes ``ID[7:0]`` as the register map's revision, 2 or more meaning that
``FLAGS[1]`` exists (interface, Memory-test failure flag and ID). The TAP's
IDCODE is 0x1001C001.

Outline
-------

The die is an L-shaped polygon of six corners, with the notch for the
formatter and its source-driver PHYs in the south-west. The outline is
frozen with the RTL, and the sign-off limits hold its bounding box to
17,277,000 um2 (``signoff/irc_top.limits.toml``). The floorplan script
derives every corner from the partition's size and the widths of
``doc/flow.rst`` (Top level), and the figures are those of the floorplan of
closing-1.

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

The areas, cells and use of the core:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Run
   * - die area
     - 2,539,906 um2
     - 17,277,000 um2, bounding box
     - closing-1, the floorplan
   * - cells at synthesis
     - 37,986, with 28 clock gates
     - 2,765 of its own, with 9 clock gates
     - release-18
   * - cells and macros over the core, routed, with and without spares
     - 61.4% and 60.8%
     - 89.6% and 89.4%
     - release-18, ``make clock-report``, ``make spares-check``

The figures without spares take the spares' area with their tie cells
(14,497 um2 in the partition, 26,436 um2 in the top) off the cells of
the clock report.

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

The picture is release-18's routed top as the top's flow draws it
(``runs/irc_top_route.png``).

.. image:: ../runs/irc_top_route.png
   :width: 600

Pins
----

Pins on the north edge and on the notch's south-facing edge are on Metal2.
Pins on the west edge and on the notch's west-facing edge are on Metal3. Each
is the least rectangle of its layer, on a track. A north or west pin ends on
the die edge. A pin on a notch edge stands the layer's spacing inside it, as
the top's router takes the notch for an obstruction. Positions are pin
centres along the edge, from the floorplan of release-18, whose pins stand
where release-16's stood.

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
     - y 1569.96 to 3045.00
   * - ``hclk``, ``hresetn``
     - west
     - Metal3
     - 2
     - y 1623.72, 1624.56
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - west
     - Metal3
     - 5
     - y 1506.96, 1510.32, 1506.12, 1508.64, 1505.28
   * - ``frame_sync``
     - west
     - Metal3
     - 1
     - y 1531.32
   * - ``scan_en``, ``test_mode``
     - west
     - Metal3
     - 2
     - y 1713.60, 2136.96
   * - ``scan_in``, ``scan_out``
     - west
     - Metal3
     - 69, 69
     - y 1476.72 to 3038.28, 1475.88 to 2482.20

The stripe pins follow the partition's own pin places, which the flow holds
in ``flow/irc_part_pins.txt``, and ``clk`` and ``rst_n`` stand at the middle
of the north edge. The west pins are placed for wire length by the floorplan
stage, so a new floorplan run may move them along the west edge.
Against closing-1, the floorplan of releases 1.6 and 1.7 moved ``scan_en`` 356 um south and
the AHB-Lite, JTAG, ``frame_sync`` and ``test_mode`` pins by 171 um or less.
The ranges of the scan data pins and every north and notch pin are
unchanged.

Layers over the block
---------------------

Nothing of the chip may be routed over the die, on any layer. The chip's
wires meet the pins on the pin's layer. A pin on a notch edge stands the
layer's spacing inside the die, and the chip's wire reaches in that far to
meet it.

- The partitions keep Metal1 to Metal5 for themselves over their whole
  outline and carry their supply on TopMetal1 straps of 2.2 um, 23 of each
  net at a 75.6 um pitch.
- The top routes its signals on Metal2 to TopMetal1. Its TopMetal1 wires may
  cross a partition between the partition's straps.
- The top's supply has TopMetal1 straps of 4 um, each net every 16 um, in the
  control column, the channels and the strips, and none over a partition.
- The top's TopMetal2 straps are 5.0 um wide, each net every 16 um and the
  two nets 8 um apart from centre to centre (3.0 um between them), and run
  east to west over the whole die. The 195 straps of the arm reach from the
  west edge to the east edge, and the 184 of the leg from 2 um east of the
  notch's west-facing edge to the east edge. They cover 10 um of every 16 um.
  A chip-level TopMetal2 line wider than 5.0 um beside them needs 5.0 um
  from them over a parallel run of more than 50 um (the kit's rule TM2.bR).

The straps, supplies and taps are those of the grid of closing-1. TopMetal2
is the kit's top metal, so no layer is left above the block. The notch lies
outside the die and is free for the chip.

Supply
------

The block has one supply, VDD and VSS at 1.20 V typical (1.08 V at the slow
corner, 1.32 V at the fast one). Its supply pins are the TopMetal2 straps.
The analyses feed it at six VDD and six VSS taps on TopMetal2, listed in
``signoff/irc_top.sources.toml``, and the flow checks before sign-off that
the grid stage wrote the same list. The north taps stand at the north ends
of the TopMetal1 columns of the control column and of the two channels of
the arm, on the northmost strap of each net. The east taps stand at the east
ends of the straps nearest the middles of ``u_part2``, of the channel above
``u_part3`` and of ``u_part3``.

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

Power
-----

We give the block's power for the chip's supply and thermal budgets by load
case and as the average over a frame of the product. The figures are at the
typical corner, 1.20 V and 25 C, from release-18's build, and the supply
current of a case is its power over 1.20 V.

.. list-table::
   :header-rows: 1

   * - Load case
     - Partition
     - Die
     - Run
   * - bench workload, average of the whole run
     - 15.62 mW
     - 68.77 mW
     - release-18, sign-off's power check
   * - average over a frame, 3840 x 2160 at 60 Hz
     - 15.40 mW
     - 70.15 mW
     - release-18, ``make frame-power``
   * - full white with the solver busy, the workload's sweeps
     - 26.77 mW
     - 113.51 mW
     - release-18, ``make ir-check``
   * - scan shift, random fill, at 25 MHz
     - 33.71 mW
     - 139.50 mW
     - release-18, ``make ir-check``
   * - memory test on ``u_part0``, others idle
     - 47.99 mW under test, 9.66 mW idle
     - 82.91 mW
     - release-18, ``make ir-check``

Scan shift opens every clock gate, and the memory test runs the SRAMs of one
partition at a time. The IR check takes the largest load case of each level
as its peak, the memory test for the partition and scan shift for the top.
Leakage is 11.6 uW a partition and 49.4 uW for the die in the workload
(release-18, ``make power-table``).

The supply and thermal budgets are set from the average over a frame
(specification, Power over a frame). ``make frame-power`` weighs three
windows of the workload on the routed netlists by the phases of a frame.
In release-18 they give:

.. list-table::
   :header-rows: 1

   * - Phase
     - Share of a frame
     - Partition
     - Top's own cells
     - Die
   * - beats, solve running
     - 5.96%
     - 19.37 mW
     - 6.40 mW
     - 84.11 mW
   * - beats
     - 48.13%
     - 14.09 mW
     - 6.40 mW
     - 62.75 mW
   * - horizontal blanking, solve running
     - 4.61%
     - 21.01 mW
     - 10.90 mW
     - 95.31 mW
   * - horizontal blanking
     - 37.30%
     - 15.73 mW
     - 10.90 mW
     - 73.95 mW
   * - vertical blanking
     - 4.00%
     - 15.73 mW
     - 10.90 mW
     - 73.95 mW
   * - frame average
     - 100%
     - 15.40 mW
     - 8.46 mW
     - 70.15 mW

The bench drives random data without ``tvalid`` while no line streams, so
the blanking phases hold the input registers and the load estimator taking
that noise. With the blanking at the stream window's power instead, as for a
source that holds its data still, the die averaged 64.99 mW in release-17;
that figure was not made again for release-18. The idle
window, 80 cycles, also holds part of the zero fill that follows a frame
command (``fill_active`` high in 23% of it), 0.56 mW of SRAM power a
partition where release 1.6's window held none, and the method spreads that
over every blanking cycle; in a frame of the product the fill writes 510
records a partition in 1,916,810 cycles.

The average leaves out glitch power and real video, and its idle window lies
before the first beat (Open items). ``make power-table`` gives the power of
each sign-off run and load case by unit and kind of cell.

IR drop
-------

The specification holds the static drop from the TopMetal2 taps to the cells
to 2.0% per rail at 1.25 times the peak, summed over both levels. Each
level's share is applied once, at 1.25 times its peak as 0.75% inside a
partition and 1.25% in the top, or at the workload's power as it stands as
0.6% and 1.0% (``doc/specification.rst``, Power). The project's IR check
judges each level at 1.25 times its own peak, then the two figures added,
then the whole die in one analysis with each load case at 1.25 times its own
power. Current density is held to 60% of the LEF's DC limit.

.. list-table::
   :header-rows: 1

   * - Figure, at 1.25 times the peak
     - VDD
     - VSS
     - Limit
   * - static drop, partition, memory test
     - 0.058%
     - 0.082%
     - 0.75%
   * - static drop, top, scan shift
     - 0.820%
     - 0.762%
     - 1.25%
   * - both levels added
     - 0.879%
     - 0.844%
     - 2.0%
   * - whole die from the taps, worst load case
     - 0.834%, scan shift
     - 0.778%, scan shift
     - 2.0%

The figures are those of ``make ir-check`` in release-18. The worst current
density at 1.25 times the peak is 0.642 of its limit, on the top's VSS
TopMetal2 at (5660.00, 2265.56) um, beside the east tap at the middle of
``u_part2``.

No dynamic drop has been analysed. The block holds no decap cells, as the
kit's decap cells break a Metal1 rule.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Modes
     - Period
     - Setup uncertainty
     - Constraints
   * - core
     - ``clk``
     - func, bist
     - 8.695 ns (115 MHz)
     - 0.261 ns
     - ``func.sdc``, ``bist.sdc``
   * - core and AHB-Lite
     - ``clk``, ``hclk``
     - shift
     - 40 ns
     - 1.2 ns
     - ``shift.sdc``
   * - AHB-Lite
     - ``hclk``
     - func, bist
     - 10 ns
     - 0.3 ns
     - ``func.sdc``, ``bist.sdc``
   * - JTAG
     - ``tck``
     - all
     - 50 ns
     - 1.5 ns
     - every mode's file

The constraints are in ``constraints/irc_top/``, and each mode's file reads
``common.sdc``. Hold uncertainty is 0.05 ns for every clock. ``hclk`` and
``tck`` are asynchronous to ``clk``. In scan shift ``clk`` and ``hclk`` run
together at 25 MHz.

Each clock port drives a tree of its own. Above the leaves every net of a
tree is routed at twice the width and spacing. A partition has 28 clock gates
and the top 9 (specification, Clocking). At both levels the flow copies each
gate for every 24 of its flops, so that the gated registers arrive with the
ungated ones. Each SRAM clock pin is fed from an upper level of the tree,
ahead of its read registers (``doc/flow.rst``, SRAM clock branches). The
partition's timing models hold the gated clock paths and are written from
its sign-off extraction, and the top's tree balances the partition pins
against the top's own registers by them (``doc/flow.rst``, Clock trees).
In release-18 the flow made 271 copies of 24 of the partition's 28 gates and
6 copies of 5 of the top's 9 gates. The others drive 24 flops or fewer.

Arrivals below are the middle of the early and the late arrival at each
sink, from ``make clock-report`` on the sign-off's netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow
     - Fast
     - Run
   * - ``clk``, every register of the die, flat
     - 3.038 to 3.380 ns, skew 0.342 ns
     - 1.361 to 1.604 ns, skew 0.242 ns
     - release-18
   * - ``clk``, a partition's registers, gated and ungated, behind its clock
       pin
     - 1.678 to 1.844 ns, mean 1.768 ns
     - 0.726 to 0.819 ns, mean 0.780 ns
     - release-18, the partition's sign-off extraction
   * - ``clk``, a partition's SRAM clock pins
     - 0.682 to 1.206 ns
     - 0.282 to 0.543 ns
     - release-18, the partition's sign-off extraction
   * - ``clk``, the top's own registers
     - 3.063 to 3.380 ns, mean 3.196 ns
     - 1.361 to 1.604 ns, mean 1.468 ns
     - release-18, the top's sign-off extraction
   * - ``hclk``, every register
     - 0.399 to 0.416 ns, skew 0.017 ns
     - 0.158 to 0.173 ns, skew 0.015 ns
     - release-18
   * - ``tck``, every register
     - 0.466 to 0.492 ns, skew 0.027 ns
     - 0.183 to 0.200 ns, skew 0.016 ns
     - release-18

The SRAM clock pins are left out of every register range, as their clock
leads on purpose. In the flat view the top's own registers arrive 0.034 ns
after the partitions' on average, and the partitions' registers span
3.038 ns (``u_part2``) to 3.268 ns (``u_part3``) at the slow corner. The
die's SRAM clock pins see ``clk`` from 2.042 to 2.630 ns there.

Port budgets
------------

The constraints give each port a budget outside the block. Input and output
delays count from the mean arrival of the port's clock at the block's
registers, not from the clock port, so the chip sees the block's clock
insertion in front of every budget. Sign-off holds the top's port registers
within 0.5 ns of their clock's mean arrival. The minimum delays are 0, so an
input may change from that mean edge on, and an output does not change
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

Timing
------

Sign-off times the top with the partitions as their timing models. Flat
timing times the top with the four partition netlists and their parasitics,
each mode and corner in a session of its own. The worst slack over every
mode and corner, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup
     - Hold
     - Run
   * - partition
     - +0.481 ns
     - +0.001 ns
     - release-18, release-18-part
   * - top
     - +1.367 ns
     - +0.100 ns
     - release-18, release-18-top
   * - flat timing of the die
     - +0.480 ns
     - +0.085 ns
     - release-18, ``make flat-timing``

The partition's worst hold is the removal check of ``rst_n`` from its port
budget, which counts from the partition's mean clock arrival, at the fast
corner. In the die that pin is driven by the top's reset tree, and flat
timing, which times it there, finds no hold path below +0.085 ns.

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
(``doc/specification.rst``, Resets). A board with no JTAG probe attached
holds ``trst_n`` low, with a pull-down, so that the TAP stays in
Test-Logic-Reset and its memory test start request stays cleared whatever
``tck`` and ``tms`` do. ``test_mode`` must be 0 in functional use, since it
passes the raw ``rst_n`` around the synchronizer.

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
before the core leaves reset. The AHB-Lite half ends it on the third
``hclk`` edge after the assertion at the latest, and a pulse shorter than
12.61 ns can let the waiting write reach the core after the release. The
rest of the 30 ns covers the two crossings on that path in the netlist. How
such an access ends, with ERROR or with its word, is given in the interface
(Requests that meet).

An access to a core-domain register ends with ERROR while ``rst_n`` is low,
and while its first data-phase edge ``H1`` comes no later than ``Q2``, the
second ``hclk`` rising edge after ``R2``. ``Q2`` lies at most 37.4 ns after
the release. ID answers throughout. A core-domain access sampled on the first
``hclk`` edge after the release of ``hresetn`` alone takes one wait state
more than usual. ``hresetn`` leaves the address, write flag and data of a
waiting access as they stand, so an access that the core half takes after
the assertion is taken whole.

The four-state reset check holds the three resets low with all three clocks
running, releases them apart, and then watches every output of the RTL and
of the routed top with its four partitions (``make sim-checks``). In
release-18 it passes on both, with no output unknown in the 512 ``clk``
cycles after the resets. Every scan chain of the top ends on a register
with a reset, so ``scan_out`` is known after reset too.

frame_sync
----------

``frame_sync`` is the vertical blanking marker of the timing controller,
asynchronous to ``clk``. A two-stage synchronizer on ``clk`` takes it, and
the roles of the block SRAMs rotate at the frame command that follows its
synchronized rising edge. The timing controller keeps the gaps below, or the
gains of the frames around a short gap are undefined. The bench's ``gaps``
run holds exactly these figures.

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

A solve of 4 x 128 sweeps takes about 205,000 cycles (specification, Solve
time). A ``frame_sync`` that arrives while a solve runs aborts it, sets
``FLAGS[0]`` and keeps the gains already shown.

Register programming
--------------------

Registers are reached over AHB-Lite with word accesses only. ``ID`` answers
with no wait state, and every other register lives in the core domain behind
a request and acknowledge handshake (interface, AHB-Lite registers). The
reset values give a 3840 x 2160 frame, the identity and square tables,
``omega`` 1.875, 128 sweeps, 4 passes and solving enabled, so a chip that
keeps them needs no write.

At start-up:

#. Hold the three resets low with the clocks running, ``rst_n`` for at least
   30 ns, then release them.
#. Wait at least four ``hclk`` cycles after ``rst_n`` is released, so that
   the first data-phase edge of the first core-domain access comes after
   ``Q2``. ``ID`` can be read at once.
#. Write the tables, ``CFG[0x00]`` to ``CFG[0x5F]``, and ``omega``,
   ``rscale`` and ``thresh`` (``CFG[0x60]`` to ``CFG[0x62]``). Each write
   reaches all four partitions. A word reads back from the partition that
   ``CTRL[5:4]`` selects.
#. Write ``LIMITS`` and ``FRAME_SIZE`` if they differ from their reset
   values. Leave ``CTRL[0]`` at 1 to solve.
#. Start the frames. The first ``frame_sync`` commits the size, which
   ``ACTIVE_SIZE`` then shows. Frame N is accumulated, solved while frame
   N + 1 streams, and its gains apply to frame N + 2. The output equals the
   input until then.

A change of frame size is one ``FRAME_SIZE`` write of width and height, at
any time in the frame before the change, with the table words for the new
mode written in blanking (interface, AHB-Lite registers). The next
``frame_sync`` commits the size and clears every valid and accumulated flag,
so the third frame of the new size is the first with gains. ``ACTIVE_SIZE``
shows the committed size.

``STATUS`` shows the flags and roles, ``FLAGS[0]`` an overrun (write 1 to
clear it), ``FLAGS[1]`` a failed memory test since it was last cleared, and
``LAST_SWEEPS`` the sweeps of the last completed solve. Firmware clears a
flag by writing 1 to that bit alone, because a write of all ones clears both
flags, and the interface (Firmware) gives the sequence that loses no memory
test failure.

Scan
----

The block has 69 scan chains, stitched by place after placement and at most
500 flops long. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The
TAP's flops and the spare flops are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Domain
   * - ``16p`` to ``16p + 15``
     - ``clk``
     - partition ``p``
   * - 64 to 67
     - ``clk``
     - the top's core domain
   * - 68
     - ``hclk``
     - the top's AHB-Lite domain

To shift, hold ``test_mode`` and ``scan_en`` at 1, hold the TAP in reset with
``trst_n`` low, and clock ``clk`` and ``hclk`` together at 25 MHz or slower.
The clock gates open on ``scan_en``, and ``test_mode`` passes ``rst_n``
around the reset synchronizer, so the chip holds ``rst_n`` high while it
shifts. The scan check shifts a pattern through every chain of the routed
netlists, 16 in the partition and 69 in the top, against the lengths of the
stitching reports (``make sim-checks``). In release-18 every chain shifts,
16 of 16 in the partition with its 5,997 flops and 69 of 69 in the top with
24,818. No test patterns come with the block. Only the shift has been
simulated, and no capture.

Memory test
-----------

The memory test runs March C- over the 20 SRAMs, one partition at a time,
and is started and read either through the TAP or over AHB-Lite. Its timeline
is in the specification (Memory test) and the AHB-Lite registers in the
interface (Memory test over AHB-Lite). The TAP is for the memory test alone
and has no boundary register. Its instruction register is 4 bits long and
captures 0101. Test-Logic-Reset selects IDCODE. ``tdo`` changes on the
falling edge of ``tck`` and is low outside Shift-IR and Shift-DR.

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
``BIST_RESULT`` over AHB-Lite has the same layout with core-domain values.
The test takes 81,927 ``clk`` cycles from the start's ``C1`` to done
(0.713 ms at 115 MHz), plus the handshake.

With ``scan_en`` and ``test_mode`` at 0 and the resets released, either:

- through the TAP, bring it to Test-Logic-Reset, load BIST_CTRL and shift 1
  into its data register, then load BIST_STATUS and capture it until done is
  set, or
- over AHB-Lite, with no probe, write 1 to ``BIST_START`` after the core has
  left reset and poll ``BIST_RESULT`` until done. Busy and done both 0 after
  an OKAY start mean that ``rst_n`` stopped the test.

A good block reads 0x000002, done without any fail flag, and ``STATUS[16]``
reads 0. A start whose ``C1`` comes on or before ``D - 2`` of a running test
is acknowledged and ignored. ``trst_n`` withdraws a start only before its
``C1``, and ``rst_n`` stops a running test and loses its result.

The test overwrites every SRAM, aborts any solve and clears every flag, so
the engine restarts from unity gain. Every beat taken from ``C1 + 4`` on
leaves at unity gain on all four stripes, and the stripes stay at unity gain
to the end of the frame after the test. The specification gives the frames
around the test edge by edge (frame_sync during the test).

The March check runs on the routed top's netlist with its four partitions
at the real clock periods, started and read through the TAP, once
fault-free and once each with one stuck cell in a single-port SRAM and
behind port A and port B of a two-port SRAM. A stuck-cell run passes only
when exactly that SRAM is flagged. ``make sim-checks`` runs the four
through the TAP and again started and read over AHB-Lite (``make
march-check-ahb``). In release-18 all eight runs pass, and each stuck cell
flags exactly its SRAM (``u_blk2`` of ``u_part0``, ``u_red`` of ``u_part2``,
``u_black`` of ``u_part3``).

Spare cells
-----------

Both levels carry spare cells, so that a later change can be made in the
metal and via masks alone. A change inside a partition uses the partition's
spares and needs a new partition GDS, and the top's spares lie only in the
top's own area.

Every 200 um square of a level that holds a register has a group of 14
gates: two each of ``nand2``, ``nor2``, ``inv_2`` and ``a22oi``, one each of
``a21oi``, ``mux2``, ``xor2``, ``buf_4``, ``dlygate4sd3`` and a scan flop
with asynchronous reset, ``sdfrbp_1``. The top also has groups beside the
units that a change is likely to touch (``u_mbist``, ``u_tap``,
``u_sequencer`` and ``u_ahb_regs``), and repeater sites of eight
``sg13g2_buf_4`` along every corridor between the partitions
(``doc/flow.rst``, Spare cells). In release-18 the top holds 114 groups, 49
of 14 gates and 65 repeater sites, with 1,206 spare gates, and the longest
corridor stretch without a spare buffer is 336.5 um, in the north strip from
x 3031.20 to 3367.68 um, against the 400 um pitch (``make spares-check``,
which lists every spare with its place). The partition holds 658 spare gates
in 47 groups.

Each spare input is tied low by a tie cell of its own, and outputs are open.
A change takes a spare by name, moves its inputs off the tie net onto the
nets it needs, and routes its output. A change builds each new cone where its
inputs arise and carries a net that crosses the die from spare buffer to
spare buffer, each hop at most 700 um measured round the partitions. It
takes the buffers of the sites nearest the route first and leaves the group
buffers to the cones. The spare flops hang on ungated ``clk`` leaves, held
in reset and on no scan chain. One that becomes a register takes its reset
from the nearest core-reset leaf with fewer than eight loads, the kit's
fan-out limit, and is not scan-tested. A reset pin that a change holds high
takes a spare inverter, whose input is already low.

Open items
----------

- The die's ``clk`` skew is 0.342 ns at the slow corner (3.038 to 3.380 ns
  over every register, ungated 3.038 to 3.380 ns, gated 3.041 to 3.268 ns)
  against about 0.25 ns (``README.rst``, Targets), so the item stays open
  (release-18, ``make clock-report``); release 1.7 stood at 0.302 ns. The
  top's own registers span 0.317 ns alone. Against release 1.7 the
  partitions' registers come 0.25 ns earlier and the top's 0.20 to 0.21 ns
  earlier; no run has sought why the tree comes earlier on the top with
  5.0 um TopMetal2 straps. The SRAM clock pins lead on purpose and are not
  counted.
- Scan shift, the peak load of the partition's and the top's grid, is
  33.71 mW a partition and 139.50 mW at the top, 3.5% and 3.4% over release
  1.4's 32.56 and 134.91 mW, against the specification's 2% (Power budget;
  release-18, ``make ir-check``). Release 1.6 stood at 2.0% and 1.9%. The
  partition has 14 more registers than release 1.6's, 20 fill registers on
  the free-running ``clk`` among them (design review A6), and a clock tree
  0.09 ns deeper on average. Of its 0.50 mW more in scan shift, the clock
  tree takes 0.29 mW, the registers 0.07, the SRAMs 0.06, logic 0.05 and the
  gates 0.02 (``make power-table``, release-16 and release-17). The IR drop
  and current density at that peak pass.
- D4 of ``doc/design_review.rst`` (Defects of release 1.5) has no run. The memory test's fail flags have no
  reset and load only as done rises, so that ``rst_n`` cannot clear them
  while the TAP may still capture them. No run places a capture in the two
  ``tck`` edges after an ``rst_n`` assertion.
- The 140 MHz grade (specification, Speed grades) is not signed off on this
  layout. The design review's rows that only a sign-off at 140 MHz covers
  stay open.
- The defect bench ``irc_defects_tb`` runs on the RTL alone (``make
  defects``, ``make defects-bad``). No gate-level run of it on the routed
  netlists has been made.
- The clock-gating review leaves G7 open at the top, whose shift mode holds
  ``scan_en`` at 1, so the top's share of the ``scan_en`` tree, from its port
  to the partitions' pins and its own flops, is untimed in shift. G18 (the
  frame average's idle window lies before the first beat) is open, and G11
  has no proof. ``make gating-lockstep`` runs the gated partition beside
  release 1.4's RTL under random traffic, whose accumulator the accumulator
  of releases 1.6 and 1.7 departs from on purpose (it signals ``frame_done``
  later, adds the short-line segments that release 1.4 lost and clears the
  frame's records), so the target is outside ``make signoff`` and stays for
  commit 168266b, and the gated partition has no lockstep reference. In
  release-16 it failed, with 451,947 mismatches in 4,800,012 cycles. The equivalence check against release 1.4's RTL found no proof
  (eqgate-1).
- How the chip reaches the three north VDD taps is not settled, since the
  VSS strap lies between them and the die edge.
- ``trst_n`` has no least width in the specification. ``hresetn`` has 30 ns,
  derived for the netlist's wider window but placed in the bench at the
  RTL's timing only.
- The IR check does not report how the supply current divides among the six
  taps of a net. The drop is static only, no dynamic drop has been analysed,
  and the package and bond wires beyond the taps are not modelled. Only a
  memory test on ``u_part0`` is analysed, and every partition carries
  ``u_part0``'s activity of the functional workload.
- The powers rest on activity from simulation without cell delays, so glitch
  power is left out, and on the typical corner alone.
- Sign-off's DRC runs the kit's KLayout deck at each level, with ``irc_part``
  a black box at the top, taken as checked by its own run. Density is not
  checked at either level, and the SRAMs are black boxes to DRC and LVS. The
  kit's antenna deck with the diode credit taken out runs on the top's
  merged GDS apart from ``make signoff`` (``make antenna-top``) and finds
  nothing there, 0 items (antenna-top-18). It has not been
  run on the partition's GDS alone. In release-18 DRC leaves 0 markers and
  LVS is clean at both levels. Under the release bars the sign-off command
  leaves out the kit's extra DRC rules at both levels, as each is a release
  of over 10,000 cells (release-18-part, release-18-top).
- Sign-off's DRC leaves out the kit's recommended rules. Of them only TM2.bR
  (5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of
  more than 50 um) bears on this block, whose only wide lines are the top's
  TopMetal2 straps; the others concern pads and bipolar devices, of which it
  has none. ``make topmetal2-top`` runs TM2.bR on the top's merged GDS in
  ``make signoff`` and finds no pair (release-18); no line is wider than
  5.0 um. The check states the rule in a deck of its own, transparent to the
  line itself: the kit's deck, run on the bad input of ``make
  topmetal2-bad`` with KLayout 0.30.8, finds a wide line beside a narrow one
  but no pair of two wide lines, so it is not the check here. The partition
  has no TopMetal2.
- The zero fill's bound on free port cycles (design review A5) rests on an
  argument, with the defect bench's one-beat lines as its test, not on a
  proof.

- The March check plants one stuck cell in one SRAM of each kind. A stuck
  cell of a two-port SRAM is seen through one port only, and coupling and
  address decoder faults are not modelled.
- No scan test patterns come with the block, and no capture has been
  simulated.
