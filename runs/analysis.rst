Analysis checks
===============

Three checks of our own, ``make flat-timing``, ``make clock-report`` and
``make ir-check`` (``checks/analysis.mk``, scripts in ``checks/``), read what
sign-off writes for each level and judge what it leaves open: the final
netlists, DEFs and extracted parasitics of the sign-off runs in
``build/signoff/irc_part`` and ``build/signoff/irc_top``, the partition's
abstract and the top's tap list. Reports go to ``build/checks/``. Each check
fails on a missed limit and on a missing or unreadable input. The sections
after the first record how each check was built, on the layouts of their day.

Closing run
-----------

In the closing run closing-1 (a clean checkout of commit 57bf02d, ``make
signoff``) all three passed on the final layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - flat timing, func and bist, slow
     - setup +0.523 ns, hold +0.291 ns
     - 0
   * - flat timing, every mode, fast
     - setup +3.298 ns, hold +0.087 ns
     - 0
   * - flat timing, shift, slow
     - setup +2.031 ns
     - 0
   * - ``clk`` at every register of the die
     - 0.221 ns slow (2.593 to 2.814), 0.151 ns fast
     - about 0.25 ns (``runs/irc_top_clock.rst``)
   * - port registers about their clock's mean, top, slow
     - 0.060 ns (``clk``)
     - 0.5 ns
   * - IR drop, partition, 1.25 times the memory test's 64.8 mW
     - 0.059% VDD, 0.053% VSS
     - 0.75%
   * - IR drop, top, 1.25 times the workload's 181.0 mW
     - 1.167% VDD, 1.092% VSS
     - 1.25%
   * - both levels added
     - 1.226% VDD, 1.145% VSS
     - 2.0%
   * - flat die, worst of three cases at 1.25 times each
     - 1.175% VDD (workload), 1.108% VSS (memory test)
     - 2.0%
   * - current density, worst wire or via
     - 0.765 of the limit (top, TopMetal2, VSS beside an east tap)
     - 60% of the LEF's DC limit

The maps of the final layout are ``runs/analysis_ir_part.png``,
``analysis_ir_top.png``, ``analysis_ir_flat.png``,
``analysis_current_part.png`` and ``analysis_current_top.png``.

Flat timing
-----------

The router's timer links the top's netlist with the partition's netlist under
``u_part0`` to ``u_part3``, reads the partition's parasitics once under each
instance and the top's for the rest, then the committed constraints of each
mode with the built tree's clock arrivals, one session for each mode and
corner. It times the 180,000 cells of the linked design in about 10 s a
session, where sta took 110 to 132 s. The constraints set the 5% derates. Their
port budgets count from the mean arrival over all registers of the die, which
lies within 20 ps of the top's own mean at the slow corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Verdict
   * - func, bist
     - slow
     - +0.523
     - 0
     - +0.163
     - PASS
   * - func, bist
     - fast
     - +3.271
     - 0
     - +0.044
     - PASS
   * - shift
     - slow
     - +2.271
     - 0
     - +0.163
     - PASS
   * - shift
     - fast
     - +3.312
     - 0
     - +0.044
     - PASS

Setup binds inside the partitions, at the gain updater's products, as in the
partition's own sign-off (+0.524 ns). Hold binds where a path crosses the
boundary, which no level's timing sees whole::

   func   fast   hold       0.044 clk    u_edge_xchg.west_data[1][1][2]$_DFFE_PP0P_/Q -> u_part1/rx_e_data[2]$_DFF_PN0_/D

In scan shift ``rst_n`` passes the reset synchronizer and reaches every
register of every partition within its bound of one core period, with 2.27 ns
to spare at ``u_part0``'s block SRAM capture registers.

Every loaded driver has parasitics, and the router's timer joins the
partitions' port nets across the boundary. A cross-check in sta 3.1.0 on the
same files (``func`` and ``shift`` at the slow corner) left 1,364 drivers at
the partition boundary partly unannotated. It read the same setup slack
(+0.524 and +2.284 ns) and a hold slack of +0.094 ns, 69 ps below ours, on
the same path from ``sin3_tdata[49]`` into the top's input register.

The top layout before the reroute, exported by the sign-off run of 15:59,
failed here in scan shift at the slow corner. Its ``rst_n`` reached
``u_part0``'s registers 5.68 ns beyond the bound (TNS -65,445 ns), where
sign-off's top timing saw -4.59 ns at the top's own registers only. The
rerouted top clears it.

Bad input: the placed netlists, with no clock tree and no parasitics, failed
every session, for example ``func slow  -45.055  -371128.067  -110.526
-248051.456  FAIL (setup, hold, no parasitics)``.

Clocks and utilization
----------------------

The partition and the top are each read from their DEF and parasitics, the
flat view from both netlists as in the flat timing. Latency is the middle of
the early and late arrival at each sink.

.. list-table::
   :header-rows: 1

   * - Level, clock, corner
     - Registers (ns)
     - Skew (ns)
     - SRAM or partition clock pins (ns)
     - Port registers from the mean (ns)
   * - partition, clk, slow
     - 1.408 to 1.519, mean 1.476
     - 0.111
     - 1.452 to 1.514
     - 0.048
   * - partition, clk, fast
     - 0.594 to 0.643
     - 0.049
     - 0.608 to 0.638
     - 0.017
   * - top, clk, slow
     - 3.207 to 3.439, mean 3.333
     - 0.232
     - 1.847 to 1.941
     - 0.106
   * - top, clk, fast
     - 1.256 to 1.480
     - 0.224
     - 0.738 to 0.845
     - 0.093
   * - flat, clk, slow
     - 3.207 to 3.439, mean 3.313
     - 0.232
     - 3.256 to 3.413
     - 0.126
   * - flat, clk, fast
     - 1.256 to 1.480
     - 0.224
     - 1.340 to 1.473
     - 0.104

``hclk`` reaches its 49 registers within 5 ps and ``tck`` its 52 within
18 ps. At the slow corner the partitions' registers average 3.28 ns
(``u_part0``) to 3.38 ns (``u_part1``) against 3.33 ns for the top's own, so
the tree at the top puts the partitions' registers among its own, and the
whole die spans 0.23 ns. All port registers lie well within the sign-off's
bound of 500 ps for levels with macros. No sink hangs on a net of more than
8 loads, and every register and SRAM clock pin is reached. Sign-off's own
partition figures agree, with a latency of 1.477 ns, a skew of 0.111 ns and a
port skew of 0.068 ns.

The partition's cells and macros fill 59.0% of its core (719,081 and
751,608 um2 of 2,491,396), against the 53% planned at the floorplan. The
floorplan met the plan at 52.9%, and scan flops, the tree and repair added
the rest.
The top's own cells fill 11.1% of its rows, and with the four partitions
89.4% of its L-shaped core.

Bad input: the placed DEFs, whose clock nets drive every register directly,
failed with ``crowded 5784`` sinks in the partition and 780 in the top.

Power, IR drop and current density
----------------------------------

Each load case's power per instance comes from openroad at the typical
corner, 1.20 V, with extracted parasitics.

- For the functional workload the bench's workload run on the RTL, full white
  on four stripes, writes its activity over the span of the solver's sweeps
  (33,000 cycles). Every register, input port and SRAM pin takes that
  activity on the final netlist, and the timer carries it through the logic.
- In scan shift at 25 MHz half of the scan flops and scan inputs toggle each
  cycle, and the TAP idles.
- In the memory test on ``u_part0`` at 115 MHz its five SRAMs access every
  cycle, half reads and half writes, with the address and data toggles of
  March C-. The rest idles with the clock running and the clock gates shut.

.. list-table::
   :header-rows: 1

   * - Case
     - Partition (mW)
     - Top's own cells (mW)
     - Die (mW)
   * - functional workload, sweeps
     - 43.11
     - 6.41
     - 178.85
   * - scan shift
     - 32.39
     - 4.55
     - 134.09
   * - memory test
     - 64.80 (28.84 idle)
     - 5.76
     - 157.07

Sign-off's power check gives the partition 34.37 mW over the whole workload
run, streaming before and after the sweeps included. The memory test is the
partition's peak and the functional workload the die's. At 1.25 times the
peak, fed at the partition's TopMetal1 supply pins and at the top's six VDD
and six VSS taps (squares of the 4 um strap width), the drops are these.

.. list-table::
   :header-rows: 1

   * - Level
     - Load (mW)
     - VDD drop
     - VSS drop
     - Limit
     - Verdict
   * - partition
     - 81.0
     - 0.71 mV, 0.059%
     - 0.63 mV, 0.053%
     - 0.6%
     - PASS
   * - top
     - 224
     - 51.8 mV, 4.32%
     - 46.5 mV, 3.88%
     - 1.0%
     - FAIL

Current density is held to 60% of the technology LEF's DCCURRENTDENSITY,
read as mA per um of width on routing layers and mA per cut on cut layers.
The partition's worst is 0.20 of that limit, on Metal1 rails. The top fails
near the taps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst, VDD
     - Limit (60%)
     - Ratio
   * - Metal1
     - 1.043 mA/um
     - 0.600
     - 1.74
   * - TopMetal1
     - 14.11 mA/um
     - 9.0
     - 1.57
   * - TopMetal2
     - 11.87 mA/um
     - 9.6
     - 1.24
   * - TopVia2
     - 10.01 mA/cut
     - 6.0
     - 1.67

On VDD the partitions' supply pins see 50 mV (4.2%) in the north row and
32 mV at ``u_part3``, before each partition's own drop of under 1 mV.

The taps cause the top's drop. Fed over all of TopMetal2, as if every strap
were a tap, the same load drops 0.33%. Six point taps on 4 um straps carry
about 30 mA each, which one strap must carry sideways before the grid below
shares it, and squares of 70 um at the same points still drop 2.7%.
Sign-off's IR check of the top, at the same taps with each partition at its
own run's average, fails as well with 2.82% at 144 mW, which scales to 4.4%
at our load.

Not judged: the partition's TopMetal1 straps, which are ideal sources at the
partition and block pins at the top, and the current inside cell and macro
pins. The top treats each partition as one node behind its pins.

.. image:: analysis_ir_part.png
.. image:: analysis_current_part.png
.. image:: analysis_ir_top.png
.. image:: analysis_current_top.png

The maps show VDD left and VSS right, from blue through green and yellow to
red up to the limit, or to the worst value where that is higher, with the
limit marked black on the bar.

Bad input: the same run with the loads at 25 times the peak
(``IR_PEAK_SCALE=25``) failed the partition at 1.18% on VDD and 1.06% on
VSS, and its Metal1 rails at 4.0 times the current density limit.

After the top grid was widened
------------------------------

The top's grid went from 2.2 um TopMetal1 straps every 30 um and 4 um
TopMetal2 to 4 um TopMetal1 every 16 um and 5.5 um TopMetal2, with the north
taps moved to the ends of the TopMetal1 columns of the control column and the
channels, and the east taps to where the straps run west. ``make ir-check``
on the layout of the next whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Before
     - After
     - Limit
   * - top, VDD
     - 4.32%
     - 1.075%
     - 1.0%
   * - top, VSS
     - 3.88%
     - 1.008%
     - 1.0%
   * - partition, VDD
     - 0.059%
     - 0.059%
     - 0.6%
   * - worst current density, top, against 60% of the LEF limit
     - 1.74
     - 0.76 (TopMetal2 beside an east tap)
     - 1.0

Current density now passes on every layer, and sign-off's own IR check of the
top passes. The drop is still 0.075% over its share at the top, so the check
fails and stays open in ``signoff/pending``.

On the same layout ``make flat-timing`` passes in every mode and corner
(func and bist: setup +0.523 ns slow, hold +0.046 ns fast; shift: setup
+2.312 ns, hold +0.046 ns), and ``make clock-report`` gives the top's
``clk`` registers 2.740 to 3.284 ns of insertion delay at the slow corner
(0.544 ns skew) and the four partition clock pins 1.498 to 1.708 ns.

Shares applied once, and the flat die (ir-check-3)
--------------------------------------------------

The check above judged each level at 1.25 times its peak against 0.6% and
1.0%, the shares of the 1.6% budget at peak, and so applied the factor of
1.25 twice. It now judges the partition at 1.25 times its peak against 0.75%,
the top against 1.25%, and the two figures added against the whole 2.0%, each
rail apart. The limits are the variables ``IR_PART_LIMIT``, ``IR_TOP_LIMIT``,
``IR_SUM_LIMIT`` and ``IR_FLAT_LIMIT`` of ``checks/analysis.mk``.

Neither level's analysis saw the partition's own TopMetal1 straps carry
current. The partition is fed whole at its TopMetal1 pins, and the top draws
each partition's power at one node behind its pins. A third analysis now
takes the whole die at once. ``checks/flat_grid.py`` writes one DEF from the
top's and the partition's final DEFs. It holds the top's cells, the cells and
SRAMs of the partition under each of ``u_part0`` to ``u_part3`` at the
instance's offset and orientation (all four are R0), the supply wires of both
levels and the partition's 13 vias under new names. Signal nets are left out,
and the partition's abstract, with its blockage, is not read.
``checks/flat_ir.tcl`` reads the kit's LEFs and this DEF in openroad, checks
both grids for floating shapes and instances, and then solves VDD and VSS for
each load case, fed at the six taps of each net alone. The grids meet only at
the top's own vias from TopMetal2 onto the partitions' TopMetal1 straps.

Each load case draws 1.25 times its own power, instance by instance, as the
loads step gives it. In the memory test ``u_part0`` is under test and the
other three partitions idle with the clock running. The check fails if the
flat DEF does not hold every instance of the top and four times the
partition's, if an instance has no power, if a grid node floats, or if the
session fails.

Inputs were copies of the layouts of part-signoff-3 (``build/signoff/irc_part``,
the whole run that passed at 17:24) and top-signoff-6
(``build/signoff/irc_top``, the layout of top-signoff-4 and 5), with the
partition's abstract and the top's tap list, in a folder outside ``build/``
named on the command line. The check ran on the tree of cf3e1a1 with its new
files::

   make -j2 ir-check ANALYSIS_DIR=... SIGNED_PART=... SIGNED_TOP=... \
     ANALYSIS_ABSTRACT=... ANALYSIS_TAPS=... IR_RUN_PICTURES=...

.. list-table::
   :header-rows: 1

   * - Level, rail, at 1.25 times the peak
     - Drop
     - Limit
     - Verdict
   * - partition, VDD (memory test, 81.0 mW)
     - 0.71 mV, 0.059%
     - 0.75%
     - PASS
   * - partition, VSS
     - 0.63 mV, 0.053%
     - 0.75%
     - PASS
   * - top, VDD (functional workload, 224 mW)
     - 12.90 mV, 1.075%
     - 1.25%
     - PASS
   * - top, VSS
     - 12.10 mV, 1.008%
     - 1.25%
     - PASS
   * - both levels added, VDD
     - 1.134%
     - 2.0%
     - PASS
   * - both levels added, VSS
     - 1.061%
     - 2.0%
     - PASS

The flat DEF holds 629,571 instances, 96,235 of the top's own and
4 x 133,334. The top's vias join each partition's straps 2,070 times on
each rail (2,093 on ``u_part3``'s VSS). Worst drop from the taps to the
cells, in mV:

.. list-table::
   :header-rows: 1

   * - Case, rail
     - Load (mW)
     - Die
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - Top's cells
   * - functional workload, VDD
     - 224
     - 13.01 (1.084%)
     - 11.81
     - 11.87
     - 11.21
     - 11.65
     - 13.01
   * - functional workload, VSS
     - 224
     - 12.03 (1.003%)
     - 10.97
     - 11.07
     - 10.29
     - 10.41
     - 12.03
   * - scan shift, VDD
     - 168
     - 9.56 (0.797%)
     - 9.36
     - 9.56
     - 8.82
     - 9.19
     - 9.03
   * - scan shift, VSS
     - 168
     - 8.93 (0.744%)
     - 8.71
     - 8.93
     - 8.12
     - 8.22
     - 8.44
   * - memory test, VDD
     - 197
     - 12.90 (1.075%)
     - 12.17
     - 11.61
     - 10.14
     - 9.20
     - 12.86
   * - memory test, VSS
     - 197
     - 12.20 (1.017%)
     - 11.38
     - 11.15
     - 9.41
     - 8.29
     - 12.16

The worst case is the functional workload on VDD at 1.084% and the memory
test on VSS at 1.017%, both against 2.0%, so ``make ir-check`` passes. The
flat die reads 0.04 to 0.05% less than the two level figures added. Those add
the worst of two cases at two places, while the flat die takes each case as a
whole. The partitions' straps add little because the top's TopMetal2 straps
cross them every 16 um with a via at each crossing.

In the functional workload and the memory test the worst cells of the die
are the top's own, in the channel between ``u_part0`` and ``u_part1`` at
x = 2057 to 2090 um. There the rails reach the TopMetal1 straps through
stacks one cut wide, and the top's own check finds its worst Metal1 current
at the same place. The worst cells inside a partition lie 0.7 to 1.2 mV
better. In scan shift the top's cells draw less, and ``u_part1`` holds the
worst cell at 9.56 mV. In the memory test the partition under test is the
worst of the four, 12.17 mV on VDD at ``u_part0``.

.. image:: analysis_ir_flat.png

The map shows the worst case of each rail, VDD (functional workload) left and
VSS (memory test) right, on the scale of 2.0%. The maps of the partition and
of the top above now show their new limits of 0.75% and 1.25%.

The report takes the higher of openroad's worst drop, which it rounds to
three digits, and the worst of the node voltages. The flat workload on VDD
reads 13.01 mV against the report's 13.0.

Times on two threads: the flat DEF 8 to 10 s, the flat session 687 s (7 s to
read the DEF, 219 s to build and check both grids, then about 33 s to load
each case and 55 to 70 s to solve each rail), the level grids 53 s (top) and
88 s (partition), the six power cases 7 to 38 s each, the loads 4 s. A trial
with one case peaked at 4.5 GB. The whole check took 14.5 minutes with
``make -j2``. The workload's simulation was not run again, as its stamp held
(3.7 s when it last ran), and its activity run took 5 s.

Bad inputs, each run once:

- The same results judged against limits below the figures
  (``IR_PART_LIMIT=0.05 IR_TOP_LIMIT=1.0 IR_SUM_LIMIT=1.1 IR_FLAT_LIMIT=1.0``)
  failed each level on both rails, the sum on VDD (1.134% against 1.1%) and
  the flat die on both rails (``worst of the cases, VDD: 1.084% ... against
  1.00%  FAIL``), and left no ``passed`` file.
- The flat session on a flat DEF with ``u_part2``'s supply wires left out
  stopped with ``[ERROR PSM-0069] Check connectivity failed on VDD`` and the
  same on VSS, after 1,000 warnings of unconnected ``u_part2`` instances and
  shapes, and exited with ``the grid of VDD VSS has floating nodes``.
- The flat session with one line (``u_part1/u_red.u_macro``) left out of the
  functional workload's table exited with ``1 of 629571 instances have no
  power in workload``.
- The report on the same results, with the partition's placed DEF named in
  place of its final one, expected 262,163 instances and failed each case
  with ``629571 instances read, not 262163``.

Not judged here: current density in the flat die, which the level analyses
judge, the package and the bond wires beyond the taps, dynamic drop, and a
memory test on a partition other than ``u_part0``. Every partition carries
``u_part0``'s activity of the functional workload.
