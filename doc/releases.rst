Releases
========

Each release is named by its commit on ``main``, since a clone carries no
tags, and by the run that built it (``runs/runs.rst``). The newest comes
first.

Release 1.5
-----------

Release 1.5 is commit 168266b, built as release-15 from a clean clone with
an empty ``build/`` by one ``make signoff SIGNOFF_ARGS=--record``, started
at 08:05 on 23 December 2026, and then ``make views``. It recovers power at
the same function, outline and pins: 27 clock gates in each partition and 9
in the top (``doc/specification.rst``, Clocking), each gate copied by the
flow for every 24 of its flops, and both ECO patches rebased onto the gated
RTL and made again on the new base.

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
routed top over the partition (``doc/integration.rst``, Release 1.4). The RTL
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

Earlier releases
----------------

Release 1.3 (commit af53af4, release-13) put spare cells into both levels
and made ECO 1 again on the new top; the partition, the top and ECO 1's top
read SIGNOFF PASS with 29, 31 and 32 checks. Two own figures missed: the
top's own share of the VDD drop, 1.254% against 1.25%, and ECO 1's die
``clk`` skew, 0.317 ns. ECO 2 stopped in its repair with 16 pins over the
slew limit and had no layout.

Release 1.1 is the design at commit 24158d4, built from a clean checkout with
an empty ``build/`` by ``make signoff`` and ``make views`` (closing-2) and
held to the release bars by ``signoff run --release`` on both levels
(release-part-2, release-top-2, ``runs/runs.rst``). Both levels read SIGNOFF
PASS: the partition with 29 checks, the top with 31, ``mutants`` among them
(the top 28 of 30 and 15 of 20, the partition 30 of 30 and 17 of 20). Every
own check passes. The design is signed off. Against release 1.0 the layout is
unchanged; the bench's SRAM models can hold a stuck cell and the run
``bist_fail`` shows the memory test's fail reporting, which caught the three
mutants that left the top open.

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
(``build/views/eco``). The ECO stage took 166 s. Each release is named by
its commit, since a clone carries no tags: release 1.1 is commit 24158d4 and
release 1.2 commit d7250d4, both on ``main``.

Release 1.0 (commit 57bf02d, closing-1) signed off the partition; its top
read SIGNOFF OPEN on ``mutants`` alone (25 of 30 against 26). The RTL was
frozen at commit a91c606 and changed once since, in ``irc_sequencer`` (commit
6414f51), for a failing bench run (``doc/specification.rst``, RTL freeze).
