Back-end flow
=============

The partition ``irc_part`` is taken from RTL to a routed database, its GDS
and a sign-off run by the team's own Tcl, one script a stage, run by ``make``
from the repository root.
The top ``irc_top`` is synthesized with the partition as a black box, hardened
once and placed four times. Tools, versions and command lines are in
``tools/README.rst`` and ``tools/tools.mk``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint in ``build/irc_part/``
   * - synthesis, both levels, slow corner
     - ``tools/synth.tcl``
     - ``synth.v``, ``synth/stages``, ``synth_cells.txt``
   * - floorplan: outline, macros, halos, pins
     - ``flow/floorplan.tcl``
     - ``floorplan/floorplan.odb``
   * - scan flop swap
     - ``flow/scan.tcl``
     - ``scan/scan.odb``
   * - power grid
     - ``flow/grid.tcl``
     - ``grid/grid.odb``
   * - timing-driven global placement, design rule repair, legalization
     - ``flow/place.tcl``
     - ``place/place.odb``, ``placed.def``, ``place_timing.txt``
   * - picture
     - ``flow/image.tcl``
     - ``place.png``
   * - scan chains stitched by place, legalization
     - ``flow/stitch.tcl``
     - ``stitch/stitch.odb``, ``stitch/chains.txt``
   * - clock tree, port buffers, setup and hold repair
     - ``flow/clock.tcl``
     - ``clock/clock.odb``, ``clock_timing.txt``
   * - global route, repair, antennas, detailed route, fill, final checks
     - ``flow/route.tcl``
     - ``final.odb``, ``final.def``, ``route_timing.txt``
   * - scan chains traced in the routed netlist
     - ``flow/chains.tcl``
     - ``chains.txt``
   * - GDS
     - ``flow/gds.py``
     - ``final.gds``
   * - pictures of the routed partition
     - ``flow/image.tcl``, ``flow/shrink.py``
     - ``final.png``, ``runs/irc_part_route.png``
   * - equivalence of the stitched netlist against the RTL
     - ``tools/tools.mk``
     - ``equivalence/passed``
   * - sign-off, whole
     - ``signoff/irc_part.toml``
     - ``build/signoff/irc_part/``

Each stage reads the checkpoint of the one before and writes its own. A stage
is redone when the md5 stamp of its inputs and command changes, so a file
whose date moves with the same content redoes nothing. Synthesis keeps the
RTL's registers under their own names, constant and equal ones too, and drops
only those that nothing reads. It keeps the RTL's clock gates and infers none,
keeps no register as its complement and uses no SRAM or pad cell as logic.

The floorplan and placement stages stop on a constraint that matches nothing
and on a misplaced or overlapping macro, every stage from the floorplan on
stops on a supply pin without a net, and placement also on an unconstrained
endpoint. The grid and placement stages stop when either supply net has a part
cut off from its straps.

After the floorplan every flip-flop becomes its scan twin with the same name
and nets: scan enable on ``scan_en``, scan data tied low by one tie cell for
eight flops. The chains are stitched by place after the placement, and the
equivalence check reads the stitched netlist, holds ``scan_en`` low and takes
``scan_out`` off both sides.

The stages from the clock tree on time the slow and the fast corner in one
session, repair setup at the first and hold at the second, and run on 8
threads. They leave ``scan_en`` and ``test_mode`` free, with the budget of the
other ports, so that the shift paths get hold repair too. Sign-off holds them
by case analysis in each mode. ``make route-part`` builds the routed database,
its DEF and pictures, ``make gds-part`` the GDS, and ``make signoff-part``
runs the whole sign-off under the machine's lock, into
``build/signoff/irc_part``, where the top's configuration reads it.

Scan chains
-----------

The scan flops are cut into 16 bands of equal count from south to north. A
chain runs east along the lower half of its band and back west along the
upper half, in columns of about four flops, so that both of its ends lie near
the scan ports on the west edge, and the bands go to the chains in the order
of their ports. No chain may end on the first stage of a synchronizer. The
tie cells that held scan data low, and the constant that drove ``scan_out``,
are taken out, and the buffer at each ``scan_out`` port takes the chain's last
flop. The stage stops on a chain over 500 flops, a flop in no chain or in two,
a scan data pin that is open or not on the flop before it, and a chain that
ends on a synchronizer. ``stitch/chains.txt`` lists every chain in order.
After routing, each chain is traced from ``scan_in`` to ``scan_out`` through
the buffers, inverters and delay cells that repair added, and must pass the
listed flops in their order. ``chains.txt`` gives each chain's length and the
links that shift their bit inverted.

Clock tree
----------

Each clock gate of the RTL is first copied for every cluster of at most 24
of its flops, cut by halving the bank along its longer side, and each copy
stands at its cluster's centre on the gate's clock, enable and test enable
(specification, Clocking). The partition's 27 gates became 287 in release 1.5,
and the gate of the accumulator's update slots adds 15 copies for its 200
flops (dev-16-part in ``runs/runs.rst``). The copies
bring the partition's clock latency at the slow corner back to 1.04 to 1.31
ns, from 1.65 to 2.00 ns with one gate a bank and 1.41 to 1.70 ns with 48
flops a copy, for 14.54 mW of workload power against 13.07 and 13.77 mW
(dev-part-24, dev-part-1, dev-part-48 in ``runs/runs.rst``).

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

The SRAMs' clock pins leave the clock while the tree is built, since the tree
builder would balance them with the registers, and at 140 MHz the read path
needs them ahead (specification, Timing budget at 140 MHz). After the tree is
built, each SRAM clock pin gets a branch of its own: a tap cell beside the
driver of one net of the tree's levels 2 to 4, and a buffer beside the pin.
The net is the one where the clock, by the placement's estimate, arrives
soonest once 0.3 ns a millimetre of branch is counted, with at most two
branches a net. The tap is a buffer on a net of true polarity and an inverter
on an inverted one, both of size 16, so that the trunk carries one input and
no long wire. Three forms were tried on the partition at 140 MHz:

.. list-table::
   :header-rows: 1

   * - SRAM clock from
     - Worst read path, placement estimate
     - Register insertion, slow, most
   * - a leaf of the ungated tree (release 1.5)
     - -0.578 ns
     - 1.32 ns
   * - the tree's upper nets, buffer beside the SRAM, long wire on the trunk
     - -0.041 ns
     - 1.84 ns, the loaded trunks slowed half the tree
   * - the port, one root buffer for all seven branches
     - -0.645 ns
     - the root buffer's 13 mm of wire was slower than the tree
   * - the tree's upper nets, tap beside the net's driver (kept)
     - +0.103 ns after routing
     - 1.64 ns

The stage fails if an SRAM pin is not on its own branch buffer. The fan-out
limit of 8 binds the tree too, and leaves take seven registers. The tree builder
places its own buffers, as a set distance between them only added levels of
repeaters (``runs/irc_part_clock.rst``), and skew is bounded at 150 ps. Clock
nets above the leaves are routed at twice the width and spacing. The
constraints are then read again with ``clock_tree_built`` set, every port that
switches gets a buffer of its own, and setup and hold are repaired, hold with
0.03 ns in hand and 0.1 ns more at the SRAMs. At 140 MHz setup repair took
the reset port's buffer out and hung its loads on the port, and hold repair
hung delay cells beside some input buffers, so every port gets its buffer
back after each repair.

Routing
-------

Signals route on Metal1 to Metal5. Global routing keeps 65% of Metal1 and
Metal2 in hand, 50% of Metal3 and 15% above, set just before the route, not
before placement. Failing setup or hold is repaired on the global routes,
and antenna diodes go in there too. The detailed route, with its own antenna
cure, repeats with new diodes while antenna faults remain. Plain fill cells
follow, without decap cells, which break a Metal1 rule of the kit. The stage
writes the database and DEF before it extracts the wires for its timing
report, and stops on a routing rule marker, an antenna fault, an open or other
wiring fault, a port without a buffer, an illegal placement and a supply net
cut off from its straps.

The GDS is the DEF streamed by KLayout with each cell's layout from the kit,
the SRAMs' too, and every LEF named by its full path. The stage fails on a
cell without a layout, a pin shape that no metal covers and a port without
its label, and writes no time stamps, so the same layout gives the same file.

Outline
-------

The core holds the synthesized standard cells and the five macros at 53%
utilization, with the aspect of the planned 1660 x 1380 um partition::

  core area = (cells + 3 x 150,102 um2 + 2 x 150,650 um2) / 0.53
  width     = sqrt(core area x 1660 / 1380),   height = core area / width

Where that core is too small for the macro plan, both sides grow by one factor
until these hold:

- width at least 70.48 + 2 x 784.48 + 20 = 1659.44 um: the south-west corner
  for the 63 ``sout_`` pins at two Metal2 tracks (0.96 um) each plus a halo,
  the two mirrored block SRAMs and the channel between them;
- height at least 219.77 + 784.48 + 191.34 + 2 x 68.64 = 1332.87 um: a drop
  SRAM, the turned block SRAM, a block SRAM and the gaps beside the turned one.
  The gap below it holds the 46 ``xe_`` pins at two Metal3 tracks (0.84 um)
  each between a pin halo and a halo, 20 + 38.64 + 10 um, and the gap above is
  as wide.

At the planned aspect the width binds, so the least outline is the planned
1660 x 1380 um partition itself. The corner and the gap follow from the pin
counts of the netlist.

The width is rounded up to whole sites (0.48 um) and the height to whole rows
(3.78 um). The die adds 16 sites at the sides and two rows at the top and
bottom, so that the pins stand off the cells. For the netlist of place-part-2
the core is 1729.92 x 1440.18 um and the die 1745.28 x 1455.30 um at 52.9%
(``runs/place_part.rst``), and the macros do not make it grow. Scan flops,
placement and repair bring the rows to 58%. The stage writes the figures of
each run to ``floorplan/floorplan.txt``.

Macros and halos
----------------

The macros are found by master and instance name and placed from the core's
corners: the drop SRAMs ``u_red`` and ``u_black`` at the east end of the north
edge, upright, pins south; ``u_blk0`` and ``u_blk1`` at the east end of the
south edge, mirrored, pins north; ``u_blk2`` on the east edge turned by 270
degrees, pins west, centred between the others. The stage checks that each
macro's pins face the side planned for it.

- A halo of 10 um on the sides without pins keeps cells off the macro edges,
  where the supply stripes end and the straps and vias land.
- The pin side gets 20 um free of cells: the single-port SRAM has 348 pins on
  784 um and the two-port 376 on 685 um, about 2 um apart, and 20 um gives
  47 Metal3 tracks to fan them out to the capture registers behind.
- Two macros on one edge stand 20 um apart, one halo each.
- The turned SRAM keeps at least 68.64 um to the drop SRAM above and the block
  SRAM below, and is centred between them. About 100 pins of each of those lie
  across its 191 um width and escape west through these gaps.

Pins
----

Pins sit on the die edge by interface, north and south on Metal2, west and east
on Metal3, two tracks apart at least.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
   * - ``sin_``
     - north
     - from the west corner to a halo short of ``u_red``
   * - ``sout_``
     - south
     - from the west corner to a halo short of ``u_blk0``
   * - ``xw_``
     - west
     - 0 to 12% of the core height
   * - ``cfg_``, ``seq_``, ``bist_``, ``part_id``, ``clk``, ``rst_n``
     - west
     - 12 to 62%
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - 62 to 85%
   * - ``xe_``
     - east
     - the gap between ``u_blk1`` and ``u_blk2``

Layers and power grid
---------------------

Signals route on Metal1 to Metal5, Metal1, Metal3 and Metal5 across, Metal2
and Metal4 up, with tracks on the cells' grid of 0.48 um across and 0.42 um
up. TopMetal1 carries the partition's supply and TopMetal2 is the top's.

- Metal1 rails of 0.44 um along every row.
- TopMetal1 straps of 2.2 um, VSS and VDD in turn at a 75.6 um pitch, joined to
  the rails by stacked vias. They are the partition's supply pins, which the
  top meets from TopMetal2.
- The upright SRAMs carry their VDD!, VDDARRAY! and VSS! pins on Metal4 stripes
  that run north to south. Metal5 straps of 2 um at a 12 um pitch cross them
  over each macro and reach the TopMetal1 straps above. The pitch puts at
  least two straps of each net over the band next to the pins, 38.8 um deep
  in the single-port and 47 um in the two-port SRAM, where only short VDD!
  stripes feed the periphery.
- The turned SRAM's Metal4 stripes run east to west, along Metal5, so the
  TopMetal1 straps that cross it drop onto them through stacked vias, Via4 and
  TopVia1. The strap offset is derived from the macro's place so that a VDD
  strap runs down the middle of its periphery band; the others cross the array
  and VSS stripes.

The grid stage checks both nets for parts cut off from the straps before
placement, and the placement stage again with the cells in place.

Timing budgets
--------------

Both levels are timed at the slow corner with 5% early and late derates on
cells and nets, a setup uncertainty of 3% of each period and 0.05 ns for hold,
a fan-out limit of 8 and a transition limit of 1.0 ns, with the lower limits
of the kit's Liberty, such as 0.6 ns at the SRAM inputs, where they apply.
Ports are driven by ``sg13g2_buf_4`` and loaded with 20 fF. At the top the
stripe inputs and ``sinN_tready`` get 4.3 ns outside the block, the stripe
outputs 3.5 ns and the AHB-Lite ports 4.5 ns, each counted from the mean
arrival of its clock at the registers, ``hresetn`` is timed like
the AHB-Lite inputs as recovery and removal, the JTAG ports get 40% of the
``tck`` period, and the scan ports 40% of their chain's clock in scan shift;
with ``scan_en`` low they reach only deselected scan data pins and are not
timed. The asynchronous inputs and the clock crossings are bounded by a delay
limit of one core period (10 ns for ``trst_n``) and have no hold check.

Every input of the partition goes to a register at its edge and every output
comes from one, so the inside path is a clock-to-output or a setup time and a
few buffers, about 1 to 1.5 ns at the slow corner. The top's side of each
crossing holds a register, up to several millimetres of buffered wire through
the control column, the notch strips and the channels, and the skew between
the levels. The top therefore gets 60% of the period on each side:
0.6 x 8.695 = 5.217 ns of input and output delay against ``clk`` in the
functional and memory test modes, and 24 ns of 40 ns in scan shift, which
leaves the partition 3.48 ns less 0.26 ns of uncertainty.

Top level
---------

The top is floorplanned, gridded, placed, clocked and routed around four
copies of the routed partition, and its layout is merged with the
partition's GDS, by ``make views-part place-top clock-top route-top gds-top``
(``flow/top.mk``, scripts in ``flow/top/``). ``make signoff-top`` then runs
its whole sign-off under the machine's lock. The top's place and route stages
run on four threads, whatever ``THREADS`` says.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint in ``build/irc_top/``
   * - partition views, one session each for the abstract and the slow,
       typical and fast timing models, from the routed partition and its
       sign-off parasitics
     - ``flow/top/views.tcl``
     - ``../irc_part/views/irc_part.lef``, ``irc_part_slow.lib``,
       ``irc_part_typ.lib``, ``irc_part_fast.lib``
   * - floorplan: L-shaped outline, partitions, rows, tracks, pins
     - ``flow/top/floorplan.tcl``
     - ``floorplan/floorplan.odb``, ``floorplan/floorplan.txt``
   * - power grid and supply taps
     - ``flow/top/grid.tcl``
     - ``grid/grid.odb``, ``grid/grid.txt``, ``power_sources.toml``
   * - scan flop swap, port buffers, fences, timing-driven global placement,
       trees for the core reset, ``scan_en`` and ``test_mode``, scan chains
       stitched by place, design rule and setup repair, legalization, global
       route for congestion
     - ``flow/top/place.tcl``, ``flow/top/scan_swap.tcl``,
       ``flow/top/scan_stitch.tcl``
     - ``place/place.odb``, ``placed.def``, ``place_timing.txt``
   * - picture
     - ``flow/top/image.tcl``
     - ``place.png``
   * - clock trees, trunk rule, setup and hold repair
     - ``flow/top/clock.tcl``, ``flow/top/closing.tcl``
     - ``clock/clock.odb``, ``clock_timing.txt``
   * - diodes, global route, trees evened out, partition clock pins trimmed,
       repair, antennas, detailed route, fill, final checks
     - ``flow/top/route.tcl``, ``flow/top/closing.tcl``
     - ``final.odb``, ``final.def``, ``route_timing.txt``
   * - pictures of the routed top
     - ``flow/top/image.tcl``, ``flow/shrink.py``
     - ``final.png``, ``runs/irc_top_route.png``
   * - GDS, merged with the partition's
     - ``flow/top/gds.py``
     - ``final.gds``
   * - sign-off, whole
     - ``signoff/irc_top.toml``
     - ``../signoff/irc_top/``

Partition views
~~~~~~~~~~~~~~~

The views are written from the partition's routed database. The abstract has
the die's size, every port as a pin on its own layer, obstructions on Metal1 to
Metal5 over the whole outline and nothing else on TopMetal1 but the VDD and VSS
straps, which are the partition's supply pins. The top's TopMetal2 straps land
on them through vias, and its signals may cross the partition on TopMetal1
between them. Each timing model is written in a session that loads only its
own corner's libraries, so the fast model keeps the fast clock-to-output, and
from a copy of the partition's constraints without ``set_driving_cell``, which
would count the port's driver into every arc. The stage checks the abstract's
size, pins, pin layers and obstructions, and that each model holds every port
at its corner's supply voltage. Each model is timed on the parasitics that
the partition's whole sign-off run extracted for its corner, with the
partition's clock tree propagated, so its arcs carry the tree's insertion
delay. The partition's sign-off run therefore comes before the top's flow.
Timed on the flow's own extraction, with the platform's via values, the models
read up to 0.18 ns faster at the ports than the partition's sign-off timing
(``runs/views.rst``).

Outline
~~~~~~~

The die is the L of the specification's Floorplan section, held as a polygon
of six corners in the database and in the DEF's ``DIEAREA``, with rows only
inside the L. Every coordinate follows from the partition's size, read from
its abstract, and these widths:

- the control column, 300 um, rounded to whole sites;
- channels between partitions, at most 40 um, rounded down to whole sites
  (39.84 um) across and whole rows (37.80 um) up;
- strips of 40 um, rounded to the nearest site (39.84 um) or row (41.58 um),
  along the north edge for the top input registers, east of ``u_part2`` and
  under ``u_part3``;
- the two notch strips, along the inner edges of the notch, of 60 um, 60.00 um
  across and 16 rows (60.48 um) up;
- margins of 16 sites at the sides and two rows at the top and bottom, as in
  the partition.

The notch strips carry the control buses and the partitions' scan wires. The
first top placement, with 40 um notch strips, put more nets across them than
they had tracks, and review finding R12 widened them to 60 um. The strip west
of ``u_part3`` is wider than the channel above it, so the notch's inner corner
lies about 20 um under the east end of ``u_part1``. The strip under
``u_part3`` lets its outputs, which leave its south edge near the west end,
turn west to the notch edge. The 7.56 um margin alone would hold only 36
tracks on Metal3 and Metal5 for their 63 wires.

Rows stop a halo of four sites and one row short of each partition, and the
stage stops on a row in the notch. Metal1 to Metal5 take the partition's
tracks, 0.48 um across and 0.42 um up, so that its pins lie on the top's
tracks.

With the routed partition of 1745.28 x 1455.30 um the die's bounding box is
5670.72 x 3046.68 um (11.66 mm2 inside the L) and the notch below the arm and
west of the leg is 3810.24 x 1474.20 um (place-top-2,
``runs/irc_top_strips.rst``). The stage writes the coordinates of each run to
``floorplan/floorplan.txt``. The table gives those of place-top-2, which
top-route-2 kept.

.. list-table::
   :header-rows: 1

   * - Part
     - x from
     - x to
     - y from
     - y to
   * - ``u_part0``
     - 307.68
     - 2052.96
     - 1542.24
     - 2997.54
   * - ``u_part1``
     - 2092.80
     - 3838.08
     - 1542.24
     - 2997.54
   * - ``u_part2``
     - 3877.92
     - 5623.20
     - 1542.24
     - 2997.54
   * - ``u_part3``
     - 3877.92
     - 5623.20
     - 49.14
     - 1504.44
   * - control column
     - 7.68
     - 307.68
     - 1481.76
     - 3039.12
   * - north strip
     - 7.68
     - 5663.04
     - 2997.54
     - 3039.12
   * - east strip
     - 5623.20
     - 5663.04
     - 7.56
     - 2997.54
   * - notch strip, south
     - 307.68
     - 3817.92
     - 1481.76
     - 1542.24
   * - notch strip, west
     - 3817.92
     - 3877.92
     - 7.56
     - 1542.24
   * - strip under ``u_part3``
     - 3877.92
     - 5623.20
     - 7.56
     - 49.14
   * - channel ``u_part0``, ``u_part1``
     - 2052.96
     - 2092.80
     - 1542.24
     - 2997.54
   * - channel ``u_part1``, ``u_part2``
     - 3838.08
     - 3877.92
     - 1542.24
     - 2997.54
   * - channel ``u_part2``, ``u_part3``
     - 3877.92
     - 5623.20
     - 1504.44
     - 1542.24

Pins
~~~~

North and notch pins are on Metal2, west and notch-west pins on Metal3, each
the least rectangle of its layer on a track. A pin on the north or west edge
ends on the die edge. The router takes the notch for an obstruction and a pin
that touches it for a short, so a pin on a notch edge stands its layer's
spacing inside the die. The stripe pins take the partition's own pin
positions, read from its abstract, so that a stripe enters straight above its
partition's inputs and leaves straight below its outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``sin0_`` to ``sin2_``
     - north
     - above the ``sin_`` pins of their partition
   * - ``sin3_``
     - north
     - at the north-east corner, half a strip short of it, at the
       partition's pin pitch
   * - ``clk``, ``rst_n``
     - north
     - the middle of the edge
   * - ``sout0_``, ``sout1_``
     - notch, south-facing edge
     - below the ``sout_`` pins of their partition
   * - ``sout2_``
     - notch, south-facing edge
     - ending half a notch strip west of the inner corner
   * - ``sout3_``
     - notch, west-facing edge
     - rising from the middle of the strip under ``u_part3``
   * - AHB-Lite, ``hclk``, ``hresetn``, JTAG, ``frame_sync``, scan
     - west
     - placed for wire length along the arm's west edge

The stage checks that every port lies on the edge of its group, that each of
``sin0_`` to ``sin2_`` lies over its partition and that no two pins on one
layer touch. ``floorplan/floorplan.txt`` gives the span of each group.

Power grid
~~~~~~~~~~

- Metal1 rails of 0.44 um along every row.
- TopMetal1 straps of 4 um, each net every 16 um, running north to south in
  the control column, the channels and the strips, two or three of each net
  in a channel. Each rail meets a strap through a stack of vias one cut wide
  and on the tracks, which leaves Metal2 to Metal5 to the buses. At the
  strap's width the stack would close about five tracks of each layer at
  every strap.
- TopMetal2 straps of 5.0 um, each net every 16 um and the two nets 3.0 um
  apart, running east to west across the whole die and out to its edge. They
  are the top's supply pins, cross the TopMetal1 straps and the partitions'
  TopMetal1 supply pins, and drop onto both through vias. They are no wider
  than 5.0 um, since the kit's rule TM2.bR asks for 5.0 um beside a TopMetal2
  line wider than that over a parallel run of more than 50 um. The sign-off
  command's DRC does not run that rule; ``make topmetal2-top`` runs it on the
  top's merged GDS (``checks/topmetal2.drc``).
- While the grid is built a TopMetal1 blockage covers each partition, since
  the top's own TopMetal1 straps would otherwise run across it and onto its
  pins of the other net. Over a partition the top has TopMetal2 alone.
- After the clock trees are built, each rail stack within a strap pitch of a
  trunk buffer of drive 8 or 16 gets two more stacks, two tracks to either
  side under the same strap, joined to it on Metal5. A single-cut stack is 84
  ohm from Metal1 to Metal5, which serves the few cells of a strip, but a
  trunk buffer draws about ten times a register's current. In release 1.3 the
  ``sg13g2_buf_16`` of the ``clk`` trunk in the channel between ``u_part0``
  and ``u_part1`` lay 3 mV under the rails around it and took the top's own
  share of the drop to 1.254% against 1.25%. The new stacks close Metal2 to
  Metal4 only at those rails, 282 of them at 34 buffers in release 1.4.

The partitions draw 96% of the current, which reaches them over the
TopMetal2 straps from the TopMetal1 columns between them. With 2.2 um
TopMetal1 every 30 um, 4 um TopMetal2 and taps spread by load, the drop at
the top reached 4.32% at 1.25 times the peak. The grid above and the taps
below brought it to 1.075% (``runs/analysis.rst``, ir-check-2).

The stage checks both nets with ``check_power_grid``, that each partition is
reached by vias of both nets, that the top has no supply wire over a
partition but on TopMetal2, and that each of its vias there lands on a pin of
its own net alone.

Six VDD and six VSS taps lie on TopMetal2, three on the north edge and three
on the east edge, each where the grid carries its current on into the die. On
the north edge the TopMetal2 straps run along the edge, so a tap stands at the
north end of a column of TopMetal1, on the northmost strap of its net over the
middle of the control column and of each of the two channels of the arm. On
the east edge each tap stands at the east end of the strap nearest the middle
of ``u_part2``, of the channel above ``u_part3`` and of ``u_part3``. The
stage writes them to ``power_sources.toml`` in the form of the sign-off's
``power.sources``, and the committed copy beside the configuration is
``signoff/irc_top.sources.toml``.

Placement
~~~~~~~~~

Every flop becomes its scan twin as in the partition, but for the 52 flops of
the TAP, which stays out of the chains. Every port that switches gets a
buffer of its own, the clock ports aside. Fences hold three groups of
registers before global placement, each group with the gates that feed only
its registers.

- The top input registers of stripes 0 to 2 stand in the north strip under
  the stripe's ports, and those of stripe 3 at the north end of the east
  strip, so that its wires to ``u_part3`` take that strip and not the channel
  west of ``u_part2``.
- The two register stages of each direction of the exchange between
  ``u_part2`` and ``u_part3`` stand at the thirds of its path, which runs down
  the east strip, west along the strip under ``u_part3`` and up the strip
  west of it. The cells at each third fill their stretch of strip to a fifth.
- The registers of the links between ``u_part0``, ``u_part1`` and ``u_part2``
  stand in the channel between the sender's ``xe_`` and the receiver's
  ``xw_`` pins, with half of the rows left free and other cells let in, so
  that the buffers that serve them stand among them.

Placement is timing-driven at the slow corner with the partitions' slow
models, 5% derates and the constraints' uncertainty. The core reset,
``scan_en`` and ``test_mode`` then get trees of their own. Their loads are
sorted into the free areas around the partitions, and a spine along the
southern notch strip and the channel above ``u_part3``, with branches into
each area, reaches them with a repeater every 400 um, so that no wire runs
across a partition. The reset synchronizer stands on the spine in the middle
of the die's width, and ``rst_n`` runs from its pin along the north strip and
down the channel between ``u_part0`` and ``u_part1`` to it, with repeaters.
The scan flops are stitched by place into four chains on ``clk`` from
``scan_in[64]`` and one on ``hclk`` on ``scan_in[68]``, at most 500 flops a
chain. No chain ends on a synchronizer's first stage, nor on a register
without reset (its reset pin held high by a tie cell), whose unknown value
after reset would reach ``scan_out``: the chain's last flop with a reset
moves to its end. Each chain's head and each of the 64 partition scan inputs gets a
delay cell, for hold in scan shift. A partition output with more than eight
loads gets a buffer for each group of eight. Design rules and setup are then
repaired, the ports under case analysis included, and the cells legalized.

The stage stops on a constraint that matches nothing, a partition that is
unfixed, overlapping, turned or outside the die, an illegal placement, a
supply pin without a net, a supply net with a part cut off, a fenced register
outside its fence, a chain over 500 flops, a flop in no chain and a chain
ending on a register without reset, and an
unconstrained endpoint. An input or endpoint that only a delay limit bounds
counts as constrained. An output port that a partition pin without an arc in
its model drives is listed apart in ``place_timing.txt`` and not failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-1, 40 um notch strips
     - place-top-2, 60 um notch strips
   * - worst setup slack, slow corner, ideal clock
     - +0.943 ns
     - +1.700 ns
   * - total negative setup slack
     - 0
     - 0
   * - worst hold slack, slow corner, ideal clock
     - +0.196 ns
     - not recorded
   * - cells of the top, buffers
     - 6,305, 3,425
     - not recorded
   * - scan flops, TAP flops kept plain
     - 825, 52
     - not recorded

Channels and strips
~~~~~~~~~~~~~~~~~~~

Finding R10 of the design review asks for the top's global route. The
placement stage routes the placed top with overflow allowed and reports, for
each strip and channel, the most nets whose guides cross one gcell boundary
across it, against the tracks of its signal layers inside it (Metal3 and
Metal5 across, Metal2, Metal4 and TopMetal1 up). Both columns read the routed
partition's views (``runs/irc_top_strips.rst``). The second is the placement
of place-top-2 on the final grid.

.. list-table::
   :header-rows: 1

   * - Strip or channel
     - 40 um notch strips, nets / tracks
     - place-top-2, nets / tracks
   * - notch strip, south
     - 228 / 196
     - 216 / 286
   * - notch strip, west
     - 221 / 176
     - 144 / 266
   * - channel ``u_part0``, ``u_part1``
     - 167 / 176
     - 170 / 176
   * - channel ``u_part1``, ``u_part2``
     - 176 / 176
     - 175 / 176
   * - channel ``u_part2``, ``u_part3``
     - 179 / 178
     - 90 / 178
   * - north strip
     - 124 / 196
     - 115 / 196
   * - east strip
     - 86 / 177
     - 108 / 177
   * - strip under ``u_part3``
     - not counted
     - 108 / 196
   * - gcell edges over capacity, of them over the partitions
     - 1,973, 1,756
     - 7, 6
   * - wires over their tracks
     - 2,187
     - 8

Every strip and channel now has more tracks than nets. The two channels of
the arm keep 6 and 1 tracks to spare and stay the tightest places, where each
exchange bit runs beside the bus wires that climb to the receiver's west pins.
The global route of place-top-2 leaves 7 gcell edges over capacity, in and
beside the channel west of ``u_part2``, with at most 31 wires on 29 tracks,
and reads its tightest area there at 144% of what detailed routing can
fill. The detailed routes of top-route-1 and top-route-2 closed with no
marker (``runs/irc_top_route.rst``). The count of tracks ignores the off-track
routes that the global router allows on the upper layers, and counts no track
of a gcell that straddles a partition's edge.

Clock trees
~~~~~~~~~~~

The clock stage times the slow and the fast corner in one session, with the
partitions' models of each corner. The fences go first, as they would push
the buffers of the trees and repairs out of the fenced stretches, and the
port buffers are held as they are, so that hold repair adds its delay behind
them.

From this stage on the estimates of wire resistance and capacitance come from
the kit's extraction rules, and every via has the technology LEF's resistance
(20 ohms a cut from Via1 to Via4). The platform's own values, a tenth of that
for the vias, stay in the stages up to placement. With them the trees came
apart once extracted and the flow's slack and slews stood far from sign-off's
(``runs/irc_top_clock.rst``).

``clk`` enters at the middle of the north edge and reaches the four partition
clock pins and the top's registers. The partitions' models give the tree
inside each partition, and the builder balances the partition pins against
the registers by it. The tree is built for balance alone, without regard to
the data paths, with leaves of eight sinks at most and skew held to 150 ps.
``hclk`` and ``tck`` get trees of their own in the control column. Every clock
net above the leaves, from the port on, takes the rule ``clock_trunk`` of
double width and spacing. The constraints are then read again with the trees
built, since the port budgets count from the mean clock arrival, and setup is
repaired at the slow corner with 0.05 ns in hand and hold at the fast corner
with 0.03 ns. The stage stops on a clock port that drives clock pins without a
tree and on a port without its buffer, and writes the latency of each group of
sinks to ``clock_timing.txt``.

In top-clock-1 the skew of ``clk`` at the registers is 0.102 ns (slow) and
0.048 ns (fast), its insertion delay 2.556 ns (slow) and 1.216 ns (fast) on
estimated wires, and the slack after repair +1.997 ns of setup (slow) and
+0.040 ns of hold (fast) (``runs/irc_top_clock.rst``).

Routing and GDS
~~~~~~~~~~~~~~~

Signals route on Metal2 to TopMetal1. The partition's abstract states no gate
or diffusion area, so a diode stands beside each of its input pins, just
outside its edge, and beside each gate that one of its outputs drives. After
the global route the trees are evened out on the routed lengths, new nets
above the leaves take the trunk rule. The builder balances each partition's
clock pin by the partition's model, so each pin whose registers come early
against the top's, counting the partition's own insertion behind its pin in
the flat timing (``PART_CLOCK_INSERTION``, 1.212 ns at the slow corner for the
partition with spare cells, 1.372 ns before), gets a buffer in front of it,
sized on the global routes (``route/clock_trims.txt``). Design rules are
repaired with 20% of each slew limit in hand, setup, and hold with 0.16 ns at
the fast corner, as sign-off reads the stripe ports' registers, late in the
tree, up to 0.08 ns tighter than the flow does. Antenna diodes follow, then
the detailed route, repeated up to three times with new diodes while antenna
faults remain. Plain fill cells go in, without decap cells, and the stage
writes the database and DEF before it extracts the wires for its timing
report. It stops on a routing rule marker, an antenna fault, a wiring fault, a
port without its buffer, a clock port that drives clock pins without a tree, a
trunk net without its rule, an illegal placement and a supply net cut off from
its straps.

The GDS is the routed DEF streamed by KLayout with each cell's layout from the
kit and the partition's own GDS in place of its abstract, every file named by
its full path. The stage fails on a cell without a layout, a second copy of a
kit cell, a block without a layout and a port without its label. Pin shapes
that no metal covers are copied onto the metal.

In the closing run closing-1 the route closed with no marker, no antenna
fault and no open, with +2.623 ns of setup (slow) and +0.090 ns of hold
(fast) on the flow's extracted wires, where sign-off read +2.561 ns and
+0.087 ns. The partitions' pins took one trim buffer each. The top's ``clk``
registers arrive in 2.680 to 2.814 ns (slow, 0.134 ns of skew) and all
registers of the die, the partitions' too, in 2.593 to 2.814 ns (0.221 ns),
against 0.544 ns before the tree was rebuilt (``runs/irc_top_clock.rst``,
``make clock-report``). The merged GDS holds 85 masters and one block.

ECO flows
---------

The ECO flows of releases 1.2 to 1.5 stay in the tree: the change notes and
patches in ``eco/``, the scripts in ``flow/eco/``, ``flow/eco2/`` and
``flow/eco*.mk``, the tool steps in ``tools/eco*.mk`` and the sign-off
configurations ``signoff/irc_top_eco*.toml``. They run at commit 168266b
(release 1.5) and are outside ``make signoff``, which builds one layout of
the whole RTL. The spare cells stay in both layouts for later changes in
metal, and the figures below that name ECO 1 or ECO 2 come from those flows.

Spare cells
-----------

Both levels carry spare cells from release 1.3 on, so that a late fix can be
made in the metal and via masks alone. They are placed after global placement
(``flow/spares.tcl``, called from ``flow/place.tcl`` and
``flow/top/place.tcl``), and the rest of the flow places, routes and signs
them off with the logic.

Mix
~~~

Each group holds the 14 gates below, each with a tie cell of its own
(``sg13g2_tielo``), 15 cells in 294.9 um2 with the tie cells. The mix follows
the 342 cells that ECO 1 added in its cones (``build/eco/patch/patch.txt``):
AND-OR-invert gates for the read multiplexers (77 of them ``a22oi``), NAND,
NOR and inverters for the decoders, buffers, a scan flop with reset for a new
register, and the kit's delay cell for hold repair, which a metal-only change
can only take from the spares. A multiplexer and an XOR gate cover a selected
or compared bit. Three- and four-input NAND gates, which ECO 1 also used, are
built from two-input ones.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - ``sg13g2_nand2_1``
     - 2
     - decode, AND with an inverter
   * - ``sg13g2_nor2_1``
     - 2
     - decode, OR with an inverter
   * - ``sg13g2_inv_2``
     - 2
     - polarity, small repeater
   * - ``sg13g2_a21oi_1``
     - 1
     - set-or-hold term of a register
   * - ``sg13g2_a22oi_1``
     - 2
     - read multiplexer leg
   * - ``sg13g2_mux2_1``
     - 1
     - selection
   * - ``sg13g2_xor2_1``
     - 1
     - comparison, inversion under control
   * - ``sg13g2_buf_4``
     - 1
     - repeater for setup
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - delay for hold
   * - ``sg13g2_sdfrbp_1``
     - 1
     - new register, with asynchronous reset

Every input of a spare is tied low by its own tie cell, on the net
``spare_G_K_low``, and every output is left open. The gates and tie cells are
``dont_touch``, so no repair sizes, moves or takes them. The spare flops are
not ``dont_touch``, as the tree builder stops on such a flop: their clock pins
join ``clk`` before the tree is built, so each hangs on an ungated leaf of the
tree. Their data, scan data, scan enable and reset pins are on the tie net, so
they are held in reset, switch nothing and sit on no scan chain. A used spare
flop keeps its clock and takes its data and its reset from the nearest leaf of
the core reset tree by metal. It stays off the chains, so the register it
becomes is not scan-tested; a change that needs that rewires its scan data
and scan enable into a chain, also in metal.

Pitch
~~~~~

A group stands in every 200 um square of the core that holds at least one
register, at the registers' mean place in the square. At the slow corner the
weakest spare, ``sg13g2_a21oi_1``, drives 250 um of signal wire (43 fF at the
flow's 0.173 fF/um, with a pin) in about 0.45 ns, and ``sg13g2_nand2_1`` in
0.25 ns. A cone of four spares with hops of that length spends under 2 ns of
the 8.7 ns period, which the changed paths of ECO 1 had in hand. A shorter
pitch would cost area in the partition for little gain, and a longer one would
leave the registers at the far corners of a square more than a nanosecond from
a spare.

Unit groups
~~~~~~~~~~~

A change to one of the top's units is best built beside it, where its inputs
arise, so that few of its nets cross the die. The register rule puts a group
at the mean place of all registers of a square, which may lie away from a
unit that shares the square. Each unit that a change is likely to touch,
``u_mbist``, ``u_tap``, ``u_sequencer`` and ``u_ahb_regs``, therefore has
four groups within 150 um of the mean place of its registers in each 200 um
square that holds eight or more of them, the register groups counted.
``u_edge_xchg`` needs one, which the register rule already gives. A group
holds four two-input gates, and the OR of ECO 2's twenty fail flags takes
about twenty. The new groups stand on the rows, in rings of 50 um round the
mean place, clear of the partitions. The top gains 15 such groups.

Corridor repeaters
~~~~~~~~~~~~~~~~~~

The top's units lie millimetres apart, so a change that carries a signal from
one to another crosses the die. Such a net needs a repeater every so often,
and a change in metal can only take one that is already there. Every
corridor between the partitions therefore carries repeater sites on its
centre line: the control column, the north strip, the east strip, both notch
strips, the strip under ``u_part3`` and the three channels, as the floorplan
gives them (``floorplan/floorplan.txt``). A site holds eight ``sg13g2_buf_4``,
each with its own tie cell like every spare, so that up to eight nets of one
change cross at any point. The OR of ECO 2's fail flags brings seven.

``make spares-reach`` (``flow/spare_reach.py``) gives the longest wire that
each spare drives within a far-end transition of 0.6 ns at the slow corner,
which leaves 40% of the 1 ns limit, with an input transition of 0.6 ns and a
``buf_4`` input at the far end. The wire takes the flow's resistance and
capacitance of its layer, the capacitance times 1.12, the ratio that
sign-off's extraction showed over the flow's on ECO 1's long nets.

.. list-table::
   :header-rows: 1

   * - Cell
     - Metal3
     - Metal4
     - Metal5
   * - ``sg13g2_a22oi_1``, the weakest
     - 160 um
     - 180 um
     - 340 um
   * - ``sg13g2_nand2_1``
     - 240 um
     - 270 um
     - 510 um
   * - ``sg13g2_inv_2``
     - 570 um
     - 730 um
     - 1,240 um
   * - ``sg13g2_buf_4``
     - 890 um
     - 1,250 um
     - 1,930 um
   * - ``sg13g2_buf_8``
     - 1,060 um
     - 1,610 um
     - 2,320 um

Metal3 has the largest product of resistance and capacitance, so we size on
it. A repeater has to reach the one after next, so that a net can pass a site
whose buffers are taken or out of its way, which gives a pitch of 890 / 2 um,
rounded down to 400 um. A gate drives a long net through its own group's
``buf_4`` first, and that buffer still reaches the nearest site from 660 um
off the corridor. ``buf_8`` would stretch the pitch to 500 um for 2.3 times the
input load and area, which is not worth it at 400 um. The sites stand at
most 360 um apart, a tenth short of the pitch, for the legalizer's shifts.
ECO 2's plan hops from buffer to buffer at most 700 um, the reach less a fifth
for detours, measured round the partitions.

Count and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare gates
     - Area with tie cells
     - Largest register distance to a spare of each kind
   * - ``irc_part`` (each of four)
     - 45
     - 630
     - 13,880 um2, 1.9% of its standard cells
     - 216 um (``a22oi``) to 237 um (``sdfrbp``)
   * - ``irc_top``
     - 44 register groups, 15 unit groups, 65 repeater sites
     - 1,346, 520 of them corridor repeaters
     - 29,520 um2, 17.6% of its standard cells
     - 117 um (``nor2``) to 148 um (``dlygate4sd3``)

.. list-table::
   :header-rows: 1

   * - Corridor
     - Length
     - Spare buffers
     - Longest stretch without one
   * - control column
     - 1,557 um
     - 64
     - 310 um
   * - north strip
     - 5,655 um
     - 145
     - 337 um
   * - east strip
     - 2,990 um
     - 77
     - 325 um
   * - notch strip, south
     - 3,510 um
     - 87
     - 333 um
   * - notch strip, west
     - 1,535 um
     - 40
     - 302 um
   * - strip under ``u_part3``
     - 1,745 um
     - 43
     - 330 um
   * - channel ``u_part0``, ``u_part1``
     - 1,455 um
     - 48
     - 284 um
   * - channel ``u_part1``, ``u_part2``
     - 1,455 um
     - 43
     - 284 um
   * - channel ``u_part2``, ``u_part3``
     - 1,745 um
     - 40
     - 332 um

The partition keeps its groups of release 1.3. Its logic lies between its
SRAMs, where the register groups stand at most 237 um from any register, and
it has no corridor of its own. ``make spares-check`` reads both routed levels
and lists every spare with its place and tie state, the largest distance from
any register to the nearest spare of each kind and, for the top, the longest
stretch of each corridor without a spare buffer (``build/spares/``). It fails
on a spare input off its own tie net, a spare output that drives anything, an
unplaced spare, a level without spares and a corridor stretch longer than the
pitch. ``make spares-check-bad`` shows it failing on copies of the partition
with one input untied and on a copy of the top with the one repeater site
removed whose loss alone opens a stretch over 400 um. The figures above are
from spares-2 and reach-1 (``runs/runs.rst``).
