Releases
========

Each release is named by its commit on ``main``, since a clone carries no
tags, and by the run that built it (``runs/runs.rst``). The newest comes
first.

Release 1.8
-----------

Release 1.8 is commit 67709cf, built as release-18 from a clean clone with an
empty ``build/`` by one ``make -k signoff SIGNOFF_ARGS=--record THREADS=8``,
started at 01:59 on 26 December 2026, which ended with exit 0 after 8,935 s
(``runs/runs.rst``). In it the partition and the top read SIGNOFF PASS with
29 and 31 checks (``runs/release_18.rst``), and every target of ``make
signoff`` passed. The release bars (``--release``) gave SIGNOFF PASS with 30
and 32 checks
(release-18-part, release-18-top), ``make views`` passed 25 of 25 views
(views-18) and the strict antenna deck found nothing on the top's merged
GDS (antenna-top-18). It is release 1.7's RTL and partition, whose DEF is
equal to release-17's, under a new layout of the top:

- The top's TopMetal2 straps are 5.0 um wide, 3.0 um apart, where release
  1.7's were 5.5 um wide and 2.5 um apart. The kit's rule TM2.bR asks for
  5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of
  more than 50 um, and release 1.7's top broke it along every pair of
  straps (378 markers from a run of the rule outside this project). The
  sign-off command's DRC does not run the rule. ``make topmetal2-top``, part
  of ``make signoff``, now runs it on the top's merged GDS and finds no pair
  (``checks/topmetal2.drc``); ``make topmetal2-bad`` shows it failing 5.5 um
  straps 2.5 um apart. The straps' centre lines are unchanged, and the three
  east taps of each net move 0.25 um east with the straps' ends.
- The top's hold repair at the route keeps 0.16 ns in hand, where it kept
  0.08 ns: on the top with the new straps, sign-off read hold at the fast
  corner 0.08 ns tighter than the route did on the stripe ports' registers.

How release-18 came about. A first clean build of 405c6b6 (release-18a)
signed off the partition, and the top's sign-off failed slack alone: hold at
the fast corner, -0.001 ns from ``sin2_tuser`` to ``top_user[2]`` and
-0.0001 ns to ``top_data[2][44]``, which the route's own timing held at
0.082 ns. The hold margin of the top's route went to 0.16 ns (67709cf).
Release-18a's clone, fast-forwarded to 67709cf, rebuilt the top from its
route and passed every target (release-18a-top); release-18 is the clean
build of 67709cf, with the same partition and top DEFs. Later commits change
documents and records only.

Figures against release 1.7 stand in ``README.rst``, Targets. Two targets
are missed, as in release 1.7: the die's ``clk`` skew, now 0.342 ns against
about 0.25 ns (release 1.7: 0.302 ns), and the scan-shift peak, 3.5% a
partition and 3.4% at the top over release 1.4's against 2%.

Release 1.7
-----------

Release 1.7 is commit 6af1a73, built as release-17 from a clean clone with an
empty ``build/`` by one ``make -k signoff SIGNOFF_ARGS=--record THREADS=8``,
started at 00:05 on 25 December 2026, which ended with exit 0 after
8,019 s. In it the partition and the top read SIGNOFF PASS with 29 and
31 checks (``runs/release_17.rst``), and every target of ``make signoff``
passed. The release bars (``--release``) gave SIGNOFF PASS with 30 and 32
checks (release-17-part, release-17-top), ``make views`` passed 25 of 25
views (views-17) and the strict antenna deck found nothing on the top's
merged GDS (antenna-top-17). It is one new layout
of the whole RTL at 115 MHz, with one defect of release 1.6 mended (design
review A1): a block that the first line of its block row missed kept an
older frame's sums, and a block that no line of its row reached kept its
record whole. The accumulator now writes zero sums to every record of the
frame's size ahead of its block row, and every segment adds. The run
``unreached_blocks`` of ``tb/irc_defects_tb.sv`` fails on the accumulator
before the mend, and the model clears the frame's records at the frame
command.

How release-17 came about. A first clean build of 64d0fff (release-17a)
signed off both levels, and every target passed but the four-state reset
check of the routed top: the ``hclk`` scan chain ended on
``u_ahb_regs.host_data[28]``, which has no reset since release 1.6, so
``scan_out[68]`` was unknown for 11 cycles after reset. The top's stitcher
now ends every chain on a register with a reset (a4506f4). A second build
(6ed18ad) was stopped when the partition's sign-off failed its lock check,
as ``tests/cases/README.rst``, a locked file, had been edited; it is the
locked file again at 6af1a73. Release-17 is the third, from a clean clone
of 6af1a73. Later commits change documents and records only.

What the release changed besides the RTL:

- The defect bench checks whole accumulate records, the gain field
  included, and its run ``unreached_blocks`` streams a short first line, a
  block row that never reaches a column and rows of one-beat lines.
- The top's scan chains end on registers with a reset.

Figures against release 1.6 stand in ``README.rst``, Targets. Two targets
are missed: the die's ``clk`` skew, 0.302 ns against about 0.25 ns (release
1.6: 0.386 ns), and the scan-shift peak, 3.5% a partition and 3.4% at the
top over release 1.4's against 2% (release 1.6: 2.0% and 1.9%). The
accumulator's 20 fill registers run on the free-running clock (design
review A6).

Release 1.6
-----------

Release 1.6 is commit a79196d, built as release-16 from a clean clone with an
empty ``build/`` by one ``make signoff SIGNOFF_ARGS=--record``, then signed
off again with ``--release`` at each level and its views written by ``make
views``. It is one new layout of the whole RTL at 115 MHz. The registers that
ECO 1 and ECO 2 added (``BIST_START``, ``BIST_RESULT``, ``ID`` 0x49524302,
``FLAGS[1]``) and the read data register without reset are part of the RTL,
and three defects of release 1.5 are mended:

- the moment accumulator lost a segment when two segment ends came less than
  four cycles apart (lines of 1 to 3 beats after a long line, or of 33 to 35
  beats at 512 wide); ended segments now wait in four update slots that
  merge segments of one record,
- the gain applier's line count wrapped after 4,096 lines; it now stops at
  4,095, so every later line keeps the clamped rows,
- ``hresetn`` cleared the AHB half's address, write flag and data while the
  core half could still take them; they now have no reset, and ``ahb_hrdata``
  is qualified by a flag that ``hresetn`` clears. The memory test's fail
  flags, which the TAP captures behind a copy of done, lost their reset for
  the same reason.

Each defect has a run of ``tb/irc_defects_tb.sv`` that fails on the RTL
before the mend (``make defects-bad``). The ECO flows of releases 1.2 to 1.5
stay in the tree outside the build and run at commit 168266b. The 140 MHz
grade is specified but not signed off.

How release-16 ran. A clean clone of a79196d with an empty ``build/`` ran
``make -k signoff SIGNOFF_ARGS=--record``. The partition read SIGNOFF PASS
with 29 checks. The top's first sign-off failed slew on 6 pins, worst
1.855 ns against 1 ns, at the buffer tree that placement had grown behind the
one tie-high cell of the registers without reset. The top flow was fixed
(2b1ec86 to d4afba8: the buffers come off each tie-high net and every load
gets its own tie cell), the clone fast-forwarded and the top rebuilt from placement, and
``make -k signoff`` resumed with the partition's sign-off held as it stood.
A restart of make in between had emptied the partition's sign-off folder,
whose place the release-bar run of the same partition took
(release-16-part, SIGNOFF PASS with 30 checks). The rebuilt top read SIGNOFF
PASS with 31 checks (release-16). So release 1.6 is not one unbroken pass of
``make signoff``: the partition's layout and sign-off are of a79196d, the
top's layout of d4afba8. The commits between them change the top's
placement script and the defect bench, and no file of the partition's
flow. ``make -k signoff`` then ended with two failures:
``reset-handshake-gates-bad``, whose pattern took the new tie cells for the
read data's flops (mended at f1716f2, then PASS on the same netlists), and
``gating-lockstep``, which compares the partition with release 1.4's RTL and
now mismatches on purpose (lockstep-16; the target left ``make signoff`` at
0332715). A later make call with another ``THREADS`` redid both
syntheses, whose netlists came out equal to the signed ones (same sha256),
and the partition's floorplan, scan and grid stages before it was stopped.
The final layouts, their sign-off and the views stand as release-16 made
them.


What the release changed besides the RTL:

- Both levels are synthesized and closed against 115 MHz (``func.sdc``).
  The SRAM clock branches of the 140 MHz plan stay in the flow.
- The design's bench is the locked bench with ``tb/bench.patch`` applied,
  which carries the ECO benches' changes of the locked files.
- Behind the top's clock trees, setup repair changes only the cells of
  failing paths, and the top's first global route may end one track short in
  the exchange channels, which detailed routing clears
  (``runs/irc_top_route.rst``).
- ``make signoff`` also runs the March test started and read over AHB-Lite,
  ``reset_handshake`` on the RTL and the routed netlists, and the defect bench
  with its bad inputs.

Release 1.5
-----------

Release 1.5 is commit 168266b, built as release-15 from a clean clone with
an empty ``build/`` by one ``make signoff SIGNOFF_ARGS=--record``, started
at 08:05 on 23 December 2026, and then ``make views``. It recovers power at
the same function, outline, pins, supplies and taps: 27 clock gates in each
partition and 9 in the top (``doc/specification.rst``, Clocking), each gate
copied by the flow for every 24 of its flops, and both ECO patches rebased
onto the gated RTL and made again on the new base.

``make signoff`` ended with exit 0 after 10,291 s in one pass, and ``make
views`` with exit 0, 25 of 25 views passing for the base, ECO 1's and ECO 2's
tops. In it the partition, the top, ECO 1's top and ECO 2's top read SIGNOFF
PASS with 28, 30, 31 and 31 checks, and the release bars (``--release``)
gave SIGNOFF PASS with 29, 31, 32 and 32 checks (release-15-part, -top,
-eco, -eco2). ECO 2 is in metal alone: 0 cells added, removed, resized or
moved, 264 nets rerouted against at most 520, masks Metal1 to Metal5 and
Via1 to Via4 changed and 29 layers equal. ``reset_handshake`` passes on ECO
2's RTL and routed netlist, and ``make gating-lockstep`` (commit 2232862, on
the same RTL) compared 4.8 million cycles against release 1.4's RTL with no
mismatch (lockstep-15). Power
over the workload run is 14.04 mW a partition and 62.13 mW for the top,
against 35.14 and 147.83 mW, and the die averages 63.00 mW over a frame of
the product against 157.76 mW. The strict antenna deck finds nothing on
either ECO's GDS.

What the release changed besides the RTL:

- The flow copies each clock gate before the tree and joins each SRAM's
  clock pin to an ungated leaf, as its capture registers now stand behind a
  read gate. With the SRAM on a gated leaf its writes stopped with the reads
  and the gate-level workload failed (dev-part-1).
- The partition's outline and pin places are held at release 1.4's. The
  gated RTL's 788 more cells grew the outline past the die area goal, and
  the pin placer's choices moved with the netlist and left the top's routes
  overflowing; ``flow/irc_part_pins.txt`` now holds the places.
- The top's and the ECOs' flows trace clocks through the gates, the ECO plan
  takes a gate's enable as a data pin, ECO 2's spare synthesis counts the
  RTL's gates as part of the base, and ECO 1's slow-net pass acts from
  0.7 ns, as ECO 2's repair read a net that it had left at 0.8 ns.
- Review findings F23, F26 and F27 of ECO 2 are closed in ECO 2's bench and
  the interface, and ``reset_handshake`` runs on ECO 2's routed netlist.
- The strict antenna targets write their report under an absolute
  ``BUILD``.
- ``hresetn`` takes a least width of 30 ns where it meets a waiting
  core-domain access (interface, Core and AHB resets together).

Figures against release 1.4 stand in ``README.rst``, Targets, and power by
unit and kind in ``runs/power.rst``. The die's ``clk`` skew, 0.367 ns
against about 0.25 ns, is the release's miss.

Release 1.4
-----------

Release 1.4 is commit 4266817. It adds to the top's base layout repeater
sites along every corridor between the partitions and spare groups beside the
units that a change is likely to touch (``doc/flow.rst``, Spare cells), cures
release 1.3's two misses at their cause, and makes ECO 2 (``eco/change2.rst``)
in metal alone on those spares (``runs/irc_top_eco2.rst``): the register-map
revision in ``ID``, the sticky ``FLAGS[1]`` and the word of a read that
``rst_n`` meets after the core half has answered it. The hand-off is ECO 2's
routed top over the partition, ``build/eco2/final.odb`` with its DEF,
netlist and merged GDS and ``build/irc_part/final.gds``. Its views are in
``build/views/eco2``. ECO 1's top is the start of ECO 2's frozen check and
no hand-off of its own. The RTL
in ``rtl/``, the outlines, pins and constraints and the partition's layout
are release 1.3's; the top's grid gains supply stacks at its clock trunk
buffers.

It was built as release-14 (``runs/runs.rst``) from a clean clone of
c14fdcc with an empty ``build/``, by ``make -k signoff
SIGNOFF_ARGS=--record``. The clone was fast-forwarded to 42f73e1 before ECO
1's stage and to 4266817 before ECO 2's, as those commits fixed slews that
sign-off found; the first ECO 2 sign-off failed on slew and was stopped, and
the ECO 2 targets of ``make signoff`` then ran again and ended with exit 0.
``make views`` followed, and every configuration with ``--release``: the
partition, the top, ECO 1's top and ECO 2's top read SIGNOFF PASS with 29,
31, 32 and 32 checks. One ``make signoff`` from a clean checkout of 4266817
in a single pass was not run. Later commits add records and documents only.

Each target against its figure in release 1.4 and in release 1.3:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
     - Release 1.3
     - Run
   * - sign-off with the release bars
     - SIGNOFF PASS
     - partition 29 checks, top 31, ECO 1's top 32, ECO 2's top 32
     - partition 29, top 31, ECO 1 32; ECO 2 none
     - release-14
   * - mutants caught, all modules and control logic
     - 26 of 30, 14 of 20
     - partition 30 and 17, top 28 and 15, ECO 1 28 and 15, ECO 2 28 and 15
     - partition 30 and 17, top 28 and 15, ECO 1 28 and 15
     - release-14
   * - worst setup and hold slack, top, every mode and corner
     - 0 ns
     - +1.473 ns (slow), +0.063 ns (fast)
     - +1.754 ns, +0.082 ns
     - release-14
   * - the same, ECO 1's top
     - 0 ns
     - +1.308 ns (slow), +0.063 ns (fast)
     - +0.934 ns, +0.082 ns
     - release-14
   * - the same, ECO 2's top
     - 0 ns
     - +0.248 ns (slow), +0.063 ns (fast)
     - none
     - release-14
   * - worst setup and hold slack, partition
     - 0 ns
     - +0.391 ns (slow), +0.046 ns (fast)
     - the same
     - release-14
   * - flat timing, top with four partition netlists and parasitics
     - 0 ns
     - setup +0.390 ns (slow), hold +0.064 ns (fast); ECO 2's top +0.248 ns and +0.064 ns
     - +0.390 ns, +0.082 ns
     - release-14, ``make flat-timing``
   * - ``clk`` at every register of the die, slow corner
     - within about 0.25 ns
     - base 2.419 to 2.675 ns, **0.256 ns**; ECO 1's top 2.420 to 2.675 ns, 0.256 ns; ECO 2's top
       2.419 to 2.677 ns, 0.258 ns
     - base 0.241 ns; ECO 1's top 0.317 ns (release 1.2: 0.242 ns)
     - release-14, ``make clock-report``
   * - throughput, four stripes
     - 8 pixels a cycle
     - 8 (bench ``workload``)
     - 8
     - release-14
   * - pixel latency
     - 8 cycles
     - 6: on ``sout`` after the fifth edge (bench monitor, every run)
     - 6
     - release-14 bench
   * - static IR drop at 1.25 times peak, partition / top / both added
     - 0.75% / 1.25% / 2.0% per rail
     - VDD 0.057% / 1.070% / 1.128%, VSS 0.046% / 0.975% / 1.021%; ECO 2's
       top VDD 1.075%, VSS 0.976%
     - VDD 0.057% / 1.254% (over) / 1.311%, VSS 0.046% / 1.192% / 1.238%
     - release-14, ``make ir-check``
   * - static IR drop, whole die from the taps, worst load case
     - 2.0% per rail
     - 1.075% (VDD, workload), 0.985% (VSS, memory test)
     - 1.210%, 1.167%
     - release-14, ``runs/analysis_ir_flat.png``
   * - current density at 1.25 times peak
     - 60% of the LEF's DC limit
     - 0.772 of it at worst (top, TopMetal2 beside an east tap)
     - 0.771
     - release-14, ``runs/analysis_current_top.png``
   * - DRC and LVS
     - clean
     - 0 markers and clean at every level and on both ECOs
     - the same on ECO 1
     - release-14
   * - antennas, the kit's deck without the diode credit
     - ratio 220 at most
     - nothing reported on ECO 2's GDS
     - nothing on ECO 1's GDS (antenna-eco1-1)
     - antenna-eco2-1
   * - die area
     - 2,540,000 um2 partition, 17,277,000 um2 top bounding box
     - 2,539,906 um2; 17,277,000 um2
     - the same
     - release-14
   * - utilization, cells and macros over the core, routed
     - 53% at the floorplan
     - partition 59.6% with spares, 59.1% without; top 89.5% and 89.3%
     - partition 59.6% and 59.1%; top 89.4% and 89.3%
     - release-14, ``make clock-report``, ``make spares-check``
   * - spare cells
     - every register near a spare of each kind; no corridor stretch over
       the 400 um pitch without a spare buffer
     - partition as in release 1.3; top 44 register groups, 15 unit groups
       and 65 repeater sites, 1,346 gates, 29,520 um2, at most 148 um from a
       register; longest corridor stretch 337 um (north strip)
     - top 44 groups, 616 gates, 13,572 um2, at most 176 um; no corridor
       sites
     - release-14, ``make spares-check``
   * - ECO 2 in metal
     - no cell added, removed, moved or resized; masks Metal1 to Metal5 and
       Via1 to Via4 at most
     - 0 cells added, removed, resized and moved; 291 nets rerouted against
       at most 534; Metal1 to Metal5 and Via1 to Via4 differ from ECO 1's
       GDS, every other layer equal
     - did not close (16 pins over the slew limit)
     - release-14, ``runs/irc_top_eco2.rst``
   * - ``rst_n`` against a waiting core-domain access
     - every placed phase as the interface gives it
     - ECO 2: 92 of 92 placed cases; release 1.1 RTL and ECO 1 miss the 20
       reads met in P4 or P5
     - not checked
     - release-14, ``make reset-handshake``
   * - cells, partition and the top's own, at synthesis
     - 40,000 and 24,000 ceilings
     - 35,551 and 2,812
     - the same
     - release-14
   * - scan chains of at most 500 flops
     - every chain shifts
     - 16 partition chains and 69 top chains shift, on the base, ECO 1 and
       ECO 2; spare flops on none
     - the same
     - release-14, ``make scan-check``
   * - four-state reset
     - no unknown output after reset
     - RTL and routed netlists pass, ECO 2's too
     - the same
     - release-14, ``make reset-check``
   * - March test of 20 SRAMs
     - passes on the final netlist
     - passes through the TAP and over AHB-Lite on ECO 1 and ECO 2, one stuck
       cell in each SRAM kind flagging exactly that SRAM
     - the same on ECO 1
     - release-14, ``make march-check``
   * - hand-off views
     - each checked against its source
     - 25 of 25 pass (``build/views/eco2``), and 25 of 25 for the base and for ECO 1
     - ECO 1's 25 of 25
     - release-14, ``make views``
   * - edge exchange latency
     - 4 cycles
     - 3 on every bit path of the three boundaries, both directions
     - 3
     - release-14, ``make xchg-latency``

The base die's ``clk`` skew is 0.256 ns, 15 ps over release 1.3's: the tree
built anew over the added spares reaches the exchange registers in the channel
between ``u_part0`` and ``u_part1`` last, and ``u_part3``'s registers first.
The top's own registers span 0.189 ns (release 1.3: 0.248 ns). ECO 1's new
flops now stand among the sinks of the leaf they take, so ECO 1's die skew
is the base's 0.256 ns (release 1.3: 0.317 ns, release 1.2: 0.242 ns).
ECO 2's worst setup path, +0.248 ns at the slow corner, runs from
``u_part2``'s fail flag across the die to the new register in the control
column (``runs/irc_top_eco2.rst``).

For the chip, release-14 changed these besides the table above:

- ``ID`` reads 0x49524302 on ECO 2's top and 0x49524301 in releases 1.0 to
  1.3. Releases 1.1 to 1.3 return 0 for the read that ``rst_n`` meets after
  the core half has answered it (interface, Requests that meet): their core
  reset cleared the read data register, and the run ``reset_handshake`` of
  the bench fails on their RTL in exactly the reads met in P4 or P5.
- Sign-off's power check read 147.82 mW for the top over the workload run.
- ECO 2 used 96 of the top's 1,346 spares, 12 of the corridor repeaters
  among them (``runs/irc_top_eco2.rst``).

The top's 65 repeater sites of eight ``sg13g2_buf_4``, each with its own tie
cell, stood at most 360 um apart on the centre line of each corridor:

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

Release 1.3
-----------

Release 1.3 (commit af53af4, release-13) put spare cells into both levels
and made ECO 1 again on the new top; the partition, the top and ECO 1's top
read SIGNOFF PASS with 29, 31 and 32 checks. Two own figures missed: the
top's own share of the VDD drop, 1.254% against 1.25%, and ECO 1's die
``clk`` skew, 0.317 ns. ECO 2 stopped in its repair with 16 pins over the
slew limit and had no layout.

Its hand-off was therefore ECO 1's routed top over the partition with
spares, ``build/eco/final.odb`` with its DEF, netlist and merged GDS, and
``build/irc_part/final.gds``, with the views in ``build/views/eco``. Each
partition held 45 spare groups (630 gates) and the top 44 (616), all beside
registers. The outline, pins, pin order, supplies and taps were release
1.1's, and ``ID`` read 0x49524301. In release-13:

- ECO 1's top had its worst setup slack at +0.934 ns at the slow corner and
  hold at +0.082 ns at the fast one. Flat timing of the base die read
  +0.390 ns and +0.082 ns.
- ``clk`` reached every register of the base die in 2.893 to 3.134 ns
  (0.241 ns) at the slow corner, and on ECO 1's top in 2.896 to 3.212 ns
  (0.317 ns), as the new flops' leaf arrived late.
- Sign-off's power check read 147.48 mW over the workload run. Both levels'
  static VDD drop added read 1.311% and the flat die 1.210%, within 2.0%.
- ECO 1's 25 views passed in ``build/views/eco``.

Release 1.2
-----------

Release 1.2 is ECO 1 on release 1.1's routed top (``eco/change.rst``): the
memory test started and read over AHB-Lite (``BIST_START``, ``BIST_RESULT``),
brought into the routed database by ``make eco`` and signed by its own
configuration, ``signoff/irc_top_eco.toml``, with the released top as the
frozen start (``runs/irc_top_eco.rst``, picture ``runs/irc_top_eco.png``). It
is commit d7250d4, built from a clean checkout with an empty ``build/`` by
``make signoff`` and ``make views`` (closing-3), which rebuild release 1.1's
layout and then make the ECO on it; closing-3 wrote the patched top's figures
into ``runs/signoff.csv``, committed after. The patched top reads SIGNOFF PASS
with 31 checks, the frozen table and its goals among them (479 cells added,
321 removed, 0 resized, 0 moved, 1,511 nets rerouted, against at most 642, 0
moved and 1,526), and its release run (release-eco-1) reads SIGNOFF PASS with
32 checks, ``record`` and the mutants (28 of 30, 15 of 20, drawn over the
patched RTL) among them. Its worst setup slack is +0.989 ns at the slow corner
(+2.561 ns before), hold +0.085 ns at the fast one; flat timing, clock, IR,
current density, reset, scan and the March test started over AHB-Lite and
through the TAP pass on it, and its 25 hand-off views pass their checks
(``build/views/eco``). The ECO stage took 166 s.

For the chip, closing-3 and release-eco-1 kept the ports, pins, pin order,
outline, the partitions and the place of every released cell. The worst
setup path ran on the new read multiplexer from a partition's ``cfg_rdata``
to the core half's read register. Flat timing of the die read +0.523 ns and
+0.086 ns. The two new flops hung on one new leaf buffer, and ``clk``
reached every register of the die in 2.595 to 2.837 ns (0.242 ns) at the
slow corner, the top's own registers within 0.141 ns. Sign-off's power check
read 144.78 mW over the workload run (144.74 mW before), and the own IR and
current figures were release 1.1's to their digits. The patched top's
models lay within 20.0, 12.7 and 8.3 ps of flat timing.

Release 1.1
-----------

Release 1.1 is the design at commit 24158d4, built from a clean checkout with
an empty ``build/`` by ``make signoff`` and ``make views`` (closing-2) and
held to the release bars by ``signoff run --release`` on both levels
(release-part-2, release-top-2, ``runs/runs.rst``). Both levels read SIGNOFF
PASS: the partition with 29 checks, the top with 31, ``mutants`` among them
(the top 28 of 30 and 15 of 20, the partition 30 of 30 and 17 of 20). Every
own check passes. The design is signed off. Against release 1.0 the layout is
unchanged, byte for byte at both levels, so every figure of release 1.0 below
holds for it; the bench's SRAM models can hold a stuck cell and the run
``bist_fail`` shows the memory test's fail reporting, which caught the three
mutants that left the top open.

Release 1.0
-----------

Release 1.0 (commit 57bf02d, closing-1) signed off the partition; its top
read SIGNOFF OPEN on ``mutants`` alone (25 of 30 against 26). The RTL was
frozen at commit a91c606 and changed once since, in ``irc_sequencer`` (commit
6414f51), for a failing bench run (``doc/specification.rst``, RTL freeze).

closing-1 is ``make signoff SIGNOFF_ARGS=--record`` and then ``make views``
on a clean checkout of 57bf02d. ``make signoff`` ended with exit 0 after
3,338 s and ``make views`` with exit 0. The partition read SIGNOFF PASS with
28 checks, the top SIGNOFF OPEN with 29 checks passed and ``mutants`` open
(``build/signoff/irc_top/report.json``). With ``--record`` the record check
wrote each level's figures and compared none. The own checks, the
four-state reset, scan shift, March test, floorplan, flat timing, clock
report and IR checks, all passed, and so did the checks of all 25 views. An
earlier trial of the same flow, make-signoff-trial on commit bee80a5 with
sign-off reduced to its extraction, built the same routed DEF at both
levels, byte for byte. Its own checks gave closing-1's results but for the
functional workload's power, 179.20 mW against 181.03 mW, and the IR figures
that follow from it.

The integration notes of release 1.0 gave these figures, all from closing-1.
The functional workload, full white on four stripes with the solver
sweeping, was the die's peak. The currents are the power over 1.20 V, and the
last two columns the mean over the six taps of a net, which a single tap can
exceed.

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

Sign-off's own power check read 144.74 mW for the die over the whole
workload run, with each partition at 34.48 mW.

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

In the flat die the worst cells were the top's own, 14.06 mV down on VDD in
the functional workload, and the partitions' worst cells lay 2.05 to 2.72 mV
better. Sign-off's own IR check read 0.78% (9.35 mV) on VDD and 0.73%
(8.74 mV) on VSS at the top, against 1.0%, and 0.053% (0.64 mV) on VDD and
0.047% on VSS at the partition, against 0.6%.

.. list-table::
   :header-rows: 1

   * - ``clk`` sinks
     - Slow: mean (least to most)
     - Slow skew
     - Fast: mean (least to most)
     - Fast skew
   * - the top's 776 registers
     - 2.754 ns (2.680 to 2.814)
     - 0.134 ns
     - 1.264 ns (1.181 to 1.305)
     - 0.124 ns
   * - the four partitions' clock pins
     - 1.306 ns (1.260 to 1.379)
     - 0.119 ns
     - 0.667 ns (0.638 to 0.715)
     - 0.077 ns
   * - all 23,856 registers of the die, flat
     - 2.699 ns (2.593 to 2.814)
     - 0.221 ns
     - 1.265 ns (1.181 to 1.332)
     - 0.151 ns
   * - a partition's 5,770 registers from its pin
     - 1.476 ns (1.408 to 1.519)
     - 0.111 ns
     - 0.622 ns (0.594 to 0.643)
     - 0.049 ns

``hclk`` reached its 49 registers in 0.242 ns (0.240 to 0.244) at the slow
corner and 0.101 ns at the fast one, and ``tck`` its 52 in 0.794 ns (0.789
to 0.801) and 0.360 ns. At the slow corner the partitions' registers
averaged 2.661 ns (``u_part3``) to 2.763 ns (``u_part0``) in the flat view.
The top's port registers lay within 0.060 ns (slow) and 0.066 ns (fast) of
their clock's mean. Sign-off's clocks check gave the top's ``clk`` registers
2.753, 1.808 and 1.264 ns at the slow, typical and fast corners, a
partition's 1.477, 0.933 and 0.622 ns, ``hclk`` 0.242, 0.154 and 0.101 ns
and ``tck`` 0.794, 0.515 and 0.360 ns.

The top's worst setup slack at sign-off was +2.561 ns (func and bist, slow),
+3.168 ns (typical) and +3.312 ns (fast), and +3.055 ns in scan shift at the
slow corner. Its worst hold slack was +0.291 ns (slow), +0.161 ns (typical)
and +0.087 ns (fast) in every mode. Flat timing:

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

Setup bound inside the partitions, at the gain updater's products, and hold
at the TAP's acknowledge synchronizer on ``tck``. In scan shift ``rst_n``
reached the block SRAM capture registers of ``u_part0`` with 2.031 ns to
spare within its bound of one core period.

The top had 17.0 mm of signal wire on TopMetal1. Its scan chains held 360 or
361 flops in the partitions, 194 in each core chain of the top and 49 in the
AHB chain, all 23,905 scan flops of the top, and each returned its pattern
over 1,200 shift cycles at 40 ns. The four-state reset check held the resets
low for 16 ``clk`` cycles and watched every output for 512. The March check
ran through the TAP on the routed netlist of the top at ``clk`` 8.695 ns,
``hclk`` 10 ns and ``tck`` 50 ns:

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

Each run counted 82,325 ``clk`` cycles from the end of the BIST_CTRL scan to
the BIST_STATUS capture that showed done, crossings and polling included.
The bench's ``gaps`` and ``bist`` runs passed on the RTL and on the
synthesized and final netlists.

The views' checks counted 133,334 instances in the partition's GDS and
95,819 in the top's, 354 and 751 signal pins, 43,088 and 9,097 nets in the
netlists and 43,087 and 9,043 in the SPEF, and 179,777 cells in the flat
netlist, 9,497 of the top and 4 x 42,570. The partition's 702 model arcs a
corner differed by 2.3 ps at most, and the top's 1,197 by 20.1 ps, two of
them pessimistic beyond 20 ps at the slow corner. Sign-off's DRC ran the
kit's deck of 862 KLayout rules at each level, and the kit's antenna deck
without the diode credit found nothing on a GDS streamed from the same
routed DEF (antenna-2, ``runs/antenna.rst``).

Telling releases apart in firmware
----------------------------------

``ID[7:0]`` only increases from one register map to the next. Firmware uses
``FLAGS[1]`` when ``ID[31:8]`` reads 0x495243 and ``ID[7:0]`` reads 2 or
more, so an ``ID`` of 0x49524302 or above means release 1.4 or later.
Firmware that reads ``ID[7:0]`` of 2 or more skips the probe below.

Releases 1.0 to 1.2 share one ``ID``. Firmware tells release 1.2 from the
two before by a read of ``BIST_RESULT``, which ends with ERROR before release
1.2. ``BIST_RESULT`` also ends with ERROR while ``rst_n`` is low and while
its ``H1`` comes no later than ``Q2`` (specification, Resets). An OKAY read
of ``STATUS`` shows only that the core was out of reset on that read's
``V``, since a read that ``rst_n`` meets from its ``A1`` on ends with OKAY
while ``rst_n`` is low. On releases 1.1 to 1.3 a read met in P4 or P5
returns 0, and ``STATUS`` never reads 0 otherwise, because bits 13:8 always
name three different SRAMs for the three roles. The probe therefore runs
twice at most, with a bus-fault handler for the ERROR:

#. Read ``STATUS`` until a read ends with OKAY and a value other than 0.
#. Read ``BIST_RESULT``. OKAY means release 1.2 or later.
#. After an ERROR, repeat both steps once. A second ERROR means a release
   before 1.2.

Each probe that an ``rst_n`` spoils needs an assertion of its own, so one
pulse cannot make firmware take a later release for 1.0 or 1.1.
