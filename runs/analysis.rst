Analysis checks
===============

Three checks of our own read what sign-off writes for each level and judge
what it leaves open: ``make flat-timing``, ``make clock-report`` and
``make ir-check`` (``checks/analysis.mk``, scripts in ``checks/``). They read
the final netlists, DEFs and extracted parasitics of the sign-off runs in
``build/signoff/irc_part`` (whole run, every check passed but the run record)
and ``build/signoff/irc_top`` (whole run started after the top's route), the
partition's abstract and the top's tap list. Reports go to ``build/checks/``.
Each check fails on a missed limit and on a missing or unreadable input.

Flat timing
-----------

The router's timer links the top's netlist with the partition's netlist under
``u_part0`` to ``u_part3``, reads the partition's parasitics once under each
instance and the top's for the rest, then the committed constraints of each
mode with the built tree's clock arrivals, one session for each mode and
corner. It times the 180,000 cells of the linked design in about 10 s a
session, where sta took 94 to 119 s. The constraints set the 5% derates. Their
port budgets count from the mean arrival over all registers of the die, which
lies within 10 ps of the top's own mean at the slow corner.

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
     - +0.070
     - 0
     - +0.155
     - PASS
   * - func, bist
     - fast
     - +3.229
     - 0
     - +0.044
     - PASS
   * - shift
     - slow
     - -5.676
     - -65,445
     - +0.135
     - FAIL
   * - shift
     - fast
     - +2.962
     - 0
     - +0.020
     - PASS

The shift mode fails on its reset: with ``test_mode`` high, ``rst_n`` passes
the reset synchronizer and reaches every register of every partition, and the
constraints bound that path to one core period in all modes::

   shift  slow   setup     -5.676 clk    rst_n -> u_part0/u_blk2.rdata[40]$_DFF_PN0_/RESET_B

Sign-off's top timing sees the same limit break at the top's own registers
(-4.59 ns) and not the partitions' reset trees behind it. In the functional
modes the tightest path is the released reset from the top's synchronizer into
``u_part0``'s block SRAM capture registers (+0.070 ns, recovery). Hold is
closest in scan shift at the fast corner, +0.020 ns from ``scan_in[64]`` into
the first scan flop of the top, where sign-off's top timing reads -0.016 ns
against the top's own mean arrival. The functional modes keep +0.044 ns, at
the top's stripe input registers.

Every loaded driver has parasitics, and the router's timer joins the
partitions' port nets across the boundary. A cross-check in sta 3.1.0 on the same files
(``func`` and ``shift`` at the slow corner) left 1,363 drivers at the
partition boundary partly unannotated and read setup +0.033 ns and -5.663 ns,
hold +0.106 ns and +0.087 ns.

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
     - 2.576 to 2.847, mean 2.766
     - 0.271
     - 1.278 to 1.435
     - 0.189
   * - top, clk, fast
     - 1.172 to 1.278
     - 0.106
     - 0.643 to 0.726
     - 0.068
   * - flat, clk, slow
     - 2.576 to 2.875, mean 2.756
     - 0.299
     - 2.649 to 2.870
     - 0.179
   * - flat, clk, fast
     - 1.172 to 1.349
     - 0.176
     - 1.232 to 1.344
     - 0.104

``hclk`` reaches its 49 registers within 2 ps and ``tck`` its 52 within
39 ps. At the slow corner the partitions' registers average 2.67 ns
(``u_part3``) to 2.83 ns (``u_part0``) against 2.77 ns for the top's own, and
the whole die spans 0.30 ns. All port registers lie well within the sign-off's
bound of 500 ps for levels with macros. No sink hangs on a net of more than
8 loads, and every register and SRAM clock pin is reached. Sign-off's own
partition figures agree: latency 1.477 ns, skew 0.111 ns, port skew 0.068 ns.

The partition's cells and macros fill 59.0% of its core (719,081 and
751,608 um2 of 2,491,396), against the 53% planned at the floorplan. The
floorplan met the plan at 52.9%, and scan flops, the tree and repair added
the rest.
The top's own cells fill 10.4% of its rows, and with the four partitions
89.3% of its L-shaped core.

Bad input: the placed DEFs, whose clock nets drive every register directly,
failed with ``crowded 5784`` sinks in the partition and 780 in the top.

Power, IR drop and current density
----------------------------------

Each load case's power per instance comes from openroad at the typical
corner, 1.20 V, with extracted parasitics:

- functional workload: the bench's workload run on the RTL, full white on
  four stripes, writes its activity over the span of the solver's sweeps
  (33,000 cycles). Every register, input port and SRAM pin takes that
  activity on the final netlist, and the timer carries it through the logic.
- scan shift at 25 MHz: half of the scan flops and scan inputs toggle each
  cycle, the TAP idles.
- memory test on ``u_part0`` at 115 MHz: its five SRAMs access every cycle,
  half reads and half writes, with the address and data toggles of March C-.
  The rest idles with the clock running and the clock gates shut.

.. list-table::
   :header-rows: 1

   * - Case
     - Partition (mW)
     - Top's own cells (mW)
     - Die (mW)
   * - functional workload, sweeps
     - 43.11
     - 6.67
     - 179.10
   * - scan shift
     - 32.39
     - 4.49
     - 134.03
   * - memory test
     - 64.80 (28.84 idle)
     - 6.03
     - 157.34

Sign-off's power check gives the partition 34.37 mW over the whole workload
run, streaming before and after the sweeps included. The memory test is the
partition's peak and the functional workload the die's. At 1.25 times the
peak, fed at the partition's TopMetal1 supply pins and at the top's six VDD
and six VSS taps (squares of the 4 um strap width):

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
     - 53.2 mV, 4.43%
     - 48.0 mV, 4.00%
     - 1.0%
     - FAIL

Current density is held to 60% of the technology LEF's DCCURRENTDENSITY,
read as mA per um of width on routing layers and mA per cut on cut layers.
The partition's worst is 0.20 of that limit, on Metal1 rails. The top fails
near the taps:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst, VDD
     - Limit (60%)
     - Ratio
   * - Metal1
     - 1.011 mA/um
     - 0.600
     - 1.69
   * - TopMetal1
     - 14.12 mA/um
     - 9.0
     - 1.57
   * - TopMetal2
     - 11.88 mA/um
     - 9.6
     - 1.24
   * - TopVia2
     - 10.02 mA/cut
     - 6.0
     - 1.67

On VDD the partitions' supply pins see 50 mV (4.2%) in the north row and
32 mV at ``u_part3``, before each partition's own drop of under 1 mV.

The top's drop sits in its grid: fed over all of TopMetal2, as if every
strap were a tap, the same load drops 0.81%, and the worst cell is then a
cluster of clock buffers in the channel between ``u_part0`` and ``u_part1``.
Six point taps on 4 um straps carry about 30 mA each, which spreads poorly
into the grid. Squares of 70 um at the same points still drop 3.2%. Sign-off's
IR check of the top passes at 0.38%, as it counts no power for the partitions
and only the top's 6.7 mW.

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
