Top route and sign-off
======================

The top was taken from its synthesized netlist (2,820 cells, the partition a
black box) to a routed, filled and merged GDS against the views of the routed
partition, by ``make route-top gds-top``, and then through a whole sign-off
run, ``make signoff-top``. Place and route ran on four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - floorplan, grid
     - 0.3 s, 1.3 s
     - L-shaped die, bounding box 5670.72 x 3046.68 um, notch 3810.24 x
       1474.20 um, 11.66 mm2
   * - placement, scan chains, trees for reset, ``scan_en``, ``test_mode``
     - 16 s
     - +1.700 ns setup, 7 gcell edges over capacity
   * - clock trees, repair
     - 4 s
     - +1.997 ns setup (slow), +0.040 ns hold (fast), 102 ps skew
   * - diodes, global route, repair, trees evened out, antennas, detailed
       route, trees evened out again, fill
     - 60 s
     - no marker, no antenna, no open, 542 ps skew
   * - GDS merged with the partition's
     - 146 s
     - 86 masters and one block

Routing figures (``route_timing.txt``, extracted wires)::

  worst setup slack, slow                          2.118 ns
  worst hold slack, slow                           0.223 ns
  clk insertion delay, slow, mean                  2.960 ns
  clk skew at the registers, slow                  0.542 ns
  hclk skew at the registers, slow                 0.005 ns
  tck skew at the registers, slow                  0.028 ns
  worst setup slack, fast                          3.292 ns
  worst hold slack, fast                           0.060 ns
  clk insertion delay, fast, mean                  1.250 ns
  clk skew at the registers, fast                  0.218 ns
  clock nets at double width and spacing             123
  diodes at the partitions                          1384
  routing rule markers                                 0
  antenna violations                                   0
  wiring faults                                        0

The global route took 8,832 nets over 2.27 m of wire. Its first pass left 47
gcell edges one track over, at up to 164% of what detailed routing can fill,
over ``u_part2``'s west edge and in the channel west of it, beside the
exchange pins; to fit there it gave up the doubled room of 11 clock trunks
(GRT-0273). The detailed route still wrote every trunk at double width
(``NONDEFAULTRULE clock_trunk`` in the DEF, 39.5 mm of wire, 367 um at the
default width where it reaches pins) and closed in 30 rounds with no marker;
38.5% of its wire lies off the design's tracks. Hold repair on the global
routes added 316 buffers. The trees were evened out on the global routes
(0.555 to 0.160 ns), but no round on the detailed routes was kept for
``clk`` (``irc_top_clock.rst``). The top holds 8,323 cells of its own
(139,700 um2), 1,385 diodes (1,384 beside the partitions' pins) and 86,527
fill cells, no decap among them.

Faults of the first routes and of the first sign-off runs were mended in the
floorplan and placement:

- The notch is an obstruction to the router, and the 252 output pins on its
  edges touched it and read as shorts; they now stand one spacing inside the
  die.
- The trees of the held test ports had no repeaters, and ten pins on nets of
  ``scan_en`` and ``test_mode`` broke the slew limit (2.53 ns at the slow
  corner, limit 1 ns); the trees now have a repeater every 400 um and are
  kept as built. A load alone in its area, the reset gate's select on the
  spine 2.8 mm from its buffer (1.92 ns), now gets repeaters of its own too.
- In shift mode ``rst_n`` reached the core reset synchronizer and the
  partitions' reset pins over 3 mm of unbuffered wire and missed recovery and
  setup by up to 4.59 ns; it now runs from its port along the north strip and
  the channel to the spine with a repeater every 400 um.
- The third whole sign-off run counted each partition with its own run's
  34.4 mW and found a static drop of 2.82% on VDD and 2.60% on VSS against
  1.0%. Three of the four north taps stood over partitions, where the top has
  no TopMetal1: the current went along the north strip to a channel and down
  one 2.2 um TopMetal1 strap, 20 mA in it, and the die sat 25 mV down on
  average. The taps now stand at the north ends of the control column and
  the two channels and on the east edge at the middles of ``u_part2``, of the
  channel above ``u_part3`` and of ``u_part3``; TopMetal1 is 4 um every 16 um
  (2.2 every 30), TopMetal2 5.5 um every 16 (4). The same solver on the
  grid alone went from 30.2 to 7.8 mV, and on the routed top, with the cells'
  powers of the sign-off run, to 10.4 mV (0.87%) on VDD and 9.9 mV on VSS.

.. list-table::
   :header-rows: 1

   * - Grid (partitions' 137 mW only)
     - VDD drop
     - VSS drop
   * - 2.2 um TopMetal1 every 30, 4 um TopMetal2, taps by load
     - 30.2 mV
     - 26.5 mV
   * - the same with 6 um TopMetal1 every 30
     - 18.3 mV
     - 16.0 mV
   * - north taps at the column, channels and east strip, 2.2 um
       TopMetal1, 4 um TopMetal2
     - 20.2 mV
     - 19.2 mV
   * - final taps, 4 um TopMetal1 every 16, 5.5 um TopMetal2
     - 7.8 mV
     - 6.8 mV

- In shift mode the scan inputs met hold with nothing to spare: 16 ps short
  from ``scan_in[64]`` to the first flop of its chain, 4 ps from
  ``scan_in[0]`` to ``u_part0``, whose clock pin is earlier than the top's
  registers. Each chain's head and each of the 64 partition scan inputs now
  has a delay cell. The stages time the functional mode alone, where the
  scan ports are untimed; shift and memory-test modes are judged by the
  sign-off run.

Sign-off
--------

``make signoff-top`` runs the whole sign-off on ``build/irc_top`` under the
lock. These runs decided the layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Failed
   * - 1
     - first route
     - electrical (slew 2.53 ns on the test ports' trees), slack (shift:
       recovery -4.59 ns and setup -4.38 ns from ``rst_n``, hold -0.016 ns at
       ``scan_in[64]``), rtl (``hresetn`` called synchronous in the design's
       description, since mended there), mutants; lvs could not judge the
       partition, whose own run was older than its GDS; the run ended without
       a verdict 55 min into the DRC, which read the partitions flat (one of
       its KLayout processes was killed for memory at 19.5 GB)
   * - 3
     - ``rst_n`` repeaters, trees with repeaters, delay cells at the scan
       inputs, trees evened out after routing
     - ir (2.82% on VDD, 2.60% on VSS), record; mutants open
   * - 4
     - the supply grid and taps of the list above
     - record (the figures not yet written), and the two rows for ir in
       ``signoff/pending``, which nothing failed under any more; mutants open
   * - 5 (``build/signoff_runs/top_whole3``)
     - the same
     - record, for the wire length, which no run with ``--record`` had
       written yet; mutants open
   * - 6
     - the same
     - nothing; mutants open. Verdict OPEN: 31 checks passed, 40 min 21 s

Run 2 was queued and withdrawn for a slew fault found by a partial run. In
run 4 every check of the layout passed: drc with no marker (the partitions
taken as checked by their own passing run), lvs, routing, antenna, ir at
0.71% (8.5 mV), slack at +1.417 ns setup (func, slow) and +0.045 ns hold
(fast), electrical, clocks, levels. The figures of run 4 were recorded into
``runs/signoff.csv`` by runs with ``--record`` of the same layout, and run 6
of ``make signoff-top`` passed every check but the open one::

  SIGNOFF OPEN irc_top (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt

Run 6's figures (``build/signoff/irc_top/report.json``)::

  setup_slack_ns      1.417     hold_slack_ns      0.045
  ir_drop_pct         0.707     power_mw         144.03 (137.46 in the partitions)
  clock_skew_ns       0.545     clock_latency_ns   3.069
  drc_violations      0         router_violations  0
  cell_area_um2   147,231       wire_length_um 2,053,435

The one open item is ``mutants:all``, 25 of 30 mutants caught (83%, 85%
needed), whose five survivors change only what a failing memory cell or a
reset value would show (``signoff/pending``, ``tb/README.rst``).

The kit's antenna deck, in a copy that does not count a diode joined only on
a higher metal, found no marker on an earlier GDS of this flow (27.7 min); it
was not run again on the final one. Not checked: a scan flush through the
routed chains, and flat timing through the partitions (``runs/analysis.rst``
has a check of its own). The routed skew of ``clk``, 0.54 ns, is left open
(``irc_top_clock.rst``).

.. image:: irc_top_route.png

Release 1.6: the folded RTL in the exchange channels
----------------------------------------------------

The first route of the top with ECO 1's and ECO 2's logic in its RTL, at
115 MHz, stopped in the first global route (fold-top-1)::

  [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
    up to 204% near (2016.0, 1540.8) um ... 252 gcell edges short of free tracks
  [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat in the two channels between ``u_part0``, ``u_part1`` and
``u_part2``, past the exchange pins, half of it in gcells over the
partitions' edges. These channels carry 177 to 181 nets on 176 vertical
tracks at their busiest cut in every placement since release 1.4, so a small
change of the placement tips them. The same flow on the RTL before the fold
placed with no crowded edge (fold-top-a). Of the 181 nets at the folded
placement's worst cut, 106 were repair buffers' nets and 42 the exchange's
own. Behind the clock trees the setup repair, with setup met, took out 1,602
buffers and laid 1,377 anew, and some of the new repeaters stood 900 um up a
channel from their loads, such as ``rebuffer6748`` at (3870, 2396) between
two loads at y = 1,466 and 1,527 um.

Two changes, each with its reason in the scripts:

- the setup repair behind the trees changes only the cells of failing paths,
- the first global route may end with its overflow, which detailed routing
  then clears.

.. list-table::
   :header-rows: 1

   * - Run
     - Short gcell edges, first global route
     - Detailed route markers
     - Setup, hold (flow, slow)
   * - fold-top-1
     - 252
     - not reached
     -
   * - fold-top-2 (failing paths only)
     - 163
     - not reached
     -
   * - fold-top-3 (100 rounds)
     - 163
     - not reached
     -
   * - fold-top-4 (overflow allowed)
     - 163
     - 2,167 after round 1, 0 at the end
     - +1.502 ns, +0.080 ns

More rounds of the global route gained nothing (fold-top-3): it stalls at
about 315 short edges until twelve clock nets give up their double width.
Not tried: moving the exchange registers or the control buses, which would
change the floorplan of release 1.4. The sign-off of the routed top reads the
detailed routes, so a global overflow that detailed routing clears costs
nothing at sign-off.
