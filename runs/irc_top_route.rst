Top route and sign-off
======================

The top was taken from its synthesized netlist (2,822 cells, the partition a
black box) to a routed, filled and merged GDS against the views of the routed
partition, by ``make route-top gds-top``, and then through a whole sign-off
run, ``make signoff-top``. Place and route ran on four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - floorplan, grid
     - 0.3 s, 0.9 s
     - L-shaped die, bounding box 5670.72 x 3046.68 um, notch 3810.24 x
       1474.20 um, 11.66 mm2
   * - placement, scan chains, trees for reset, ``scan_en``, ``test_mode``
     - 13 s
     - +1.938 ns setup, no gcell edge over capacity
   * - clock trees, repair
     - 3 s
     - +2.060 ns setup (slow), +0.034 ns hold (fast), 132 ps skew
   * - diodes, global route, repair, antennas, detailed route, fill
     - 49 s
     - no marker, no antenna, no open
   * - GDS merged with the partition's
     - 155 s
     - 76 masters and one block

Routing figures (``route_timing.txt``, extracted wires)::

  worst setup slack, slow                          1.743 ns
  worst hold slack, slow                           0.220 ns
  clk insertion delay, slow, mean                  2.531 ns
  clk skew at the registers, slow                  0.311 ns
  hclk skew at the registers, slow                 0.009 ns
  tck skew at the registers, slow                  0.034 ns
  worst setup slack, fast                          3.182 ns
  worst hold slack, fast                           0.062 ns
  clk insertion delay, fast, mean                  1.111 ns
  clk skew at the registers, fast                  0.129 ns
  clock nets at double width and spacing             173
  diodes at the partitions                          1376
  routing rule markers                                 0
  antenna violations                                   0
  wiring faults                                        0

The global route took 8,720 nets over 2.27 m of wire. Its first pass left 6
gcell edges one track over, at 148% of what detailed routing can fill, over
``u_part1``'s east edge and in the channel west of ``u_part2``, beside the
exchange pins; to fit there it gave up the doubled room of 10 clock trunks
(GRT-0273). The detailed route still wrote those trunks at double width
(``NONDEFAULTRULE clock_trunk`` in the DEF), and closed in 26 rounds with no
marker; 38.6% of its wire lies off the design's tracks, and 537 um of the
trunks' 40.1 mm is written at the default width where it reaches pins. Hold
repair on the global routes added 509 buffers. The top holds 8,392 cells of
its own (142,400 um2), 1,376 diodes beside the partitions' pins and 86,225
fill cells, no decap among them.

Faults of the first routes and of the first sign-off run were mended in the
floorplan and placement. The notch is an obstruction to the router, and the
252 output pins on its edges touched it and read as shorts; they now stand
one spacing inside the die. The trees of the held test ports had no
repeaters, and ten pins on nets of ``scan_en`` and ``test_mode`` broke the
slew limit (2.53 ns at the slow corner, limit 1 ns); the trees now have a
repeater every 400 um and are kept as built. In shift mode ``rst_n`` reached
the core reset synchroniser and the partitions' reset pins over 3 mm of
unbuffered wire and missed recovery and setup by up to 4.59 ns; it now runs
from its port along the north strip and the channel to the spine with a
repeater every 400 um, and meets both with 3.8 ns to spare. A shift-mode hold
miss of 16 ps from ``scan_in[64]`` to the first flop of its chain is covered
by a delay cell at each chain's head.

A copy of the kit's antenna deck that does not count a diode joined only on
a higher metal, run on the top's GDS, is recorded below with the sign-off
run. Not checked: a scan flush through the routed chains, and flat timing
through the partitions.

.. image:: irc_top_route.png
