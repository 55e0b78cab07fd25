Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - 4393370, f718d25
     - synthesis, both levels
     -
     -
     -
     -
     -
     - 565,954 um2 cells (partition), 59,555 um2 (top)
     - ``synthesis.rst``
   * - place-part-1
     - 4393370 (before the part_id register)
     - partition placement
     - -0.192
     - -1.531
     - not judged
     -
     -
     - core 1730 x 1440 um, 58.3%
     - ``place_part.rst``
   * - place-part-2
     - 4393370
     - partition placement
     - +0.530
     - 0
     - -0.35 (ideal clocks)
     -
     -
     - core 1730 x 1440 um, 58.0%
     - ``place_part.rst``
   * - place-top-1
     - f718d25 working tree
     - top placement and global route
     - +0.943
     - 0
     - +0.196
     - notch strips 218/196 and 219/177 nets/tracks
     -
     - L 5672 x 3047 um
     - ``place_top.rst``
   * - part-clock-1
     - 24cd8ef working tree, 2026-12-21
     - partition scan chains, clock tree, repair
     - +0.309
     - 0
     - +0.032 (fast)
     -
     -
     - rows 59.0%
     - ``irc_part_clock.rst``
   * - part-route-1
     - 24cd8ef working tree, 2026-12-21
     - partition routed, filled, GDS
     - +0.559 (extracted)
     - 0
     - +0.051 (fast)
     - 0 (1,859 tracks at the first routes)
     - 0 router markers
     - cells 719,087 um2, 59.0%
     - ``irc_part_route.rst``
   * - part-signoff-1 to 3
     - 24cd8ef working tree, 2026-12-21
     - partition sign-off, whole; run 1 failed only ``record``, run 3 PASS
     - +0.524 (func, slow)
     - 0
     - +0.050 (fast)
     -
     - 0 (KLayout, extra rules)
     - cells 719,087 um2, 59.0%
     - ``irc_part_signoff.rst``
   * - place-top-2
     - 1e66e57
     - top placement with 60 um notch strips
     - +1.700
     - 0
     -
     - 7 gcell edges one track over
     -
     - L 5671 x 3047 um bounding box, 11.66 mm2
     - ``irc_top_strips.rst``
   * - top-route-1
     - 1e66e57
     - top routed, filled, GDS merged
     - +1.743 (extracted)
     - 0
     - +0.062 (fast)
     - 0 after detailed route
     - 0 router markers
     - 142,400 um2 own cells
     - ``irc_top_route.rst``
   * - top-signoff-3
     - 1e66e57 working tree
     - top sign-off, whole
     - +1.487
     - 0
     - +0.066
     -
     - 0 (KLayout, main rules)
     - 150,730 um2 own cells
     - ``irc_top_route.rst``; failed ``ir`` (2.82%) and ``record``
   * - top-route-2
     - 251654b
     - top routed again on the widened grid
     - +2.118 (extracted)
     - 0
     - +0.060 (fast)
     - 0 after detailed route
     - 0 router markers
     - 139,700 um2 own cells
     - ``irc_top_route.rst``
   * - top-signoff-4
     - 251654b
     - top sign-off, whole
     - +1.417
     - 0
     - +0.045
     -
     - 0 (KLayout, main rules)
     - 147,230 um2 own cells
     - ``irc_top_route.rst``; ``ir`` passes, failed only on the two pending
       rows it made stale, and ``record`` before the new figures
   * - ir-check-2
     - 251654b
     - own IR and current check on top-signoff-4's layout
     -
     -
     -
     -
     -
     -
     - ``analysis.rst``: top 1.075% / 1.008% against 1.0%, current within
       limits
   * - top-clock-1
     - 251654b
     - top clock trees and repair, on the widened grid
     - +1.997
     - 0
     - +0.040 (fast)
     -
     -
     - ``clk`` 102 ps skew, 2.56 ns insertion (slow); 0.54 ns routed
     - ``irc_top_clock.rst``
   * - top-signoff-5
     - 153da1c
     - top sign-off, whole, on the same layout as top-signoff-4
     - +1.417
     - 0
     - +0.045
     -
     - 0 (KLayout, main rules)
     - 147,230 um2 own cells
     - 30 passed, ``ir`` and ``faults`` among them; failed only ``record``
       for the one figure not yet recorded (wire length, recorded since);
       ``mutants`` open
   * - top-signoff-6
     - 85744d3
     - top sign-off, whole, ``make signoff-top``, on the same layout
     - +1.417
     - 0
     - +0.045
     -
     - 0 (KLayout, main rules)
     - 147,230 um2 own cells
     - OPEN: 31 passed, ``record`` among them; ``mutants`` open
   * - top-clock-2
     - 3472a13 working tree
     - top trees and route on estimates from the extraction rules
     - +2.391 (flow's extraction)
     - 0
     - +0.038 (flow)
     - 0 after detailed route
     - 0 router markers
     - top registers 2.809 to 2.923 ns, partitions' registers 0.1 ns early
     - ``irc_top_clock.rst``
   * - top-clock-3
     - 3472a13
     - and the partitions' clock pins trimmed on the global routes
     - +2.333 (flow)
     - 0
     - +0.082 (flow)
     - 0
     - 0
     - die's ``clk`` registers within about 0.163 ns, estimated
     - ``irc_top_clock.rst``
   * - top-clock-4
     - 3472a13
     - and the partition's models from its sign-off parasitics
     - +1.963 (sign-off, ``--only``)
     - 0
     - -0.008 (sign-off), +0.079 (flow)
     - 0
     - 0
     - 16 slews over 1 ns at sign-off that the flow did not see
     - ``irc_top_clock.rst``
   * - top-clock-8
     - ab0f3ae
     - and vias at the LEF's resistance, slew and hold repaired with margin
     - +1.963 (sign-off, ``--only slack,electrical,clocks``)
     - 0
     - +0.081 (sign-off), +0.083 (flow)
     - 0
     - 0 (KLayout, main rules, run top-layout-8)
     - slack, electrical, clocks, and in top-layout-8 21 further checks pass
     - ``irc_top_clock.rst``
   * - top-route-3
     - 1bad4c7
     - top again after the sequencer change, with repair on the extracted
       routes
     - +2.561 (sign-off, ``--only``)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 router markers
     - slack, electrical, clocks, routing and antenna pass
     - ``irc_top_clock.rst``
   * - antenna-1, antenna-2
     - 85744d3, 1bad4c7
     - the kit's antenna deck without the diode credit, merged top GDS
     -
     -
     -
     -
     - 0 items in each
     -
     - ``antenna.rst``
   * - ir-check-3
     - 9f5c744
     - IR shares judged once, sum and flat die, on top-signoff-6's layout
     -
     -
     -
     -
     -
     - top 1.075% (1.25% share), flat worst 1.084%, PASS
     - ``analysis.rst``
   * - make-signoff-trial
     - bee80a5, clean clone
     - ``make signoff`` with ``SIGNOFF_ARGS="--only parasitics"``, to try
       the order of every step from an empty build
     - +0.523 (flat timing)
     - 0
     - +0.087 (flat timing, fast)
     -
     -
     - 18.5 min; reset, scan, March, floorplan, flat timing, clock report
       and IR checks pass
     - ``checks.rst``, ``analysis.rst``
   * - closing-1
     - 57bf02d, clean clone, empty build
     - ``make signoff SIGNOFF_ARGS=--record``, then ``make views``: both
       levels to GDS, the whole sign-off run of each, every own check
     - +2.561 (top, slow), +0.524 (partition, slow), +0.523 (flat)
     - 0
     - +0.087 (top and flat, fast), +0.050 (partition, fast)
     - 0
     - 0 at both levels, LVS clean
     - partition 719,090 um2 of cells, 59.0%; top 147,410 um2 of its own;
       56 min in all
     - partition SIGNOFF PASS, 28 checks; top SIGNOFF OPEN, 29 checks,
       ``mutants`` open (25 of 30); own checks and 25 views pass;
       ``signoff.csv`` written by this run
   * - release-part-1
     - 57bf02d, the build of closing-1
     - ``signoff run signoff/irc_part.toml --release``
     - +0.524
     - 0
     - +0.050
     -
     - 0
     - 9 min
     - SIGNOFF PASS, 29 checks, ``record`` among them
   * - ci-dry-4
     - 57bf02d, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - 3 min 6 s
     - 10 passed, 0 failed
   * - release-top-1
     - 57bf02d, the build of closing-1
     - ``signoff run signoff/irc_top.toml --release``
     - +2.561
     - 0
     - +0.087
     -
     - 0
     - 14 min
     - SIGNOFF FAIL, 30 passed, ``record`` among them; failed only
       ``mutants`` (25 of 30, 26 needed), which the release bars allow no
       pending row for
   * - ci-dry-5
     - bf46869, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - 2 min 13 s
     - 10 passed, 0 failed
   * - mutants-11
     - 2d4fcc6 before commit, main build
     - ``signoff run --only lock,design,bench,coverage,mutants -j 15`` on
       both levels with ``bist_fail``
     -
     -
     -
     -
     -
     - top 7 min 11 s, partition 3 min 30 s on 15 shared cores
     - top 28 of 30 and 15 of 20, partition 30 of 30 and 17 of 20; the
       draws equal release 1.0's, place and change, row by row
       (``tb/README.rst``, Known survivors)
   * - xchg-1
     - 543ea34, the routed top of the main build (release 1.0's layout)
     - ``make xchg-latency`` and ``make xchg-latency-bad``
     -
     -
     -
     -
     -
     - 1.1 s
     - 3 cycles on all 138 tx-to-rx bit paths of the three boundaries, both
       directions, two top registers each; the bypassed copy fails
       (``checks.rst``, Edge exchange latency)
   * - eco-test
     - working tree on 543ea34, test patch of ``rtl/irc_ahb_regs.sv``
     - ECO on the routed top, merged GDS, equivalence
     - +2.242
     - 0.000
     - +0.085
     - none
     - 0
     - 37 cells added, 17 removed
     - ``eco_top.rst``
   * - eco-1
     - working tree on 543ea34, ``eco/irc_top.patch``
     - ECO on the routed top, merged GDS
     - +0.215
     - 0.000
     - +0.084
     - none
     - 0
     - 616 cells added, 453 removed
     - ``eco_top.rst``
   * - eco-2
     - working tree on 543ea34, ``eco/irc_top.patch``
     - ECO on the routed top, merged GDS, equivalence
     - +1.844
     - 0.000
     - +0.088
     - none
     - 0
     - 596 cells added, 434 removed
     - ``eco_top.rst``
   * - eco-3
     - working tree on 543ea34, ``eco/irc_top.patch``
     - ECO on the routed top, merged GDS, equivalence
     - +1.465
     - 0.000
     - +0.088
     - none
     - 0
     - 495 cells added, 321 removed, +1,557 um2
     - ``eco_top.rst``
   * - ci-dry-6
     - b42af22, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - 17 min 9 s on 15 cores shared with a clean build (top's function
       and mutants 621 s, partition's 227 s)
     - 13 passed, 0 failed
   * - closing-2
     - 24158d4 (release 1.1), clean clone, empty build
     - ``make signoff``, then ``make views``: both levels to GDS, the whole
       sign-off of each, every own check, the views
     - +2.561 (top, slow), +0.524 (partition, slow), +0.523 (flat)
     - 0
     - +0.087 (top and flat, fast), +0.050 (partition, fast)
     - 0
     - 0 at both levels, LVS clean
     - layout equal to closing-1's; 96 min beside another build sharing the
       lock, views 2 min 22 s
     - partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 31 checks,
       mutants 28 of 30 and 15 of 20 (partition 30 and 17); own checks and
       25 views pass
   * - eco-int
     - 7e45ac2, main working tree, ECO build apart from the released build
     - ``make eco`` on the released routed top, then the own sim checks of
       the patched top
     - +1.465
     - 0.000
     - +0.088
     - none
     - 0
     - 495 cells added, 321 removed by the flow's count; 3 min 1 s
     - equal to eco-3; reset, scan (chain 65 196 flops) and both March checks
       pass
   * - eco-signoff-dev
     - 7e45ac2, the build of eco-int
     - ``signoff run signoff/irc_top_eco.toml`` (stopped in DRC)
     - slack check PASS (72 items)
     -
     -
     -
     - not reached
     -
     - 24 checks passed, ``frozen`` and its goals among them, ``mutants``
       28 of 30; ``lvs`` found no passing partition run in that build, whose
       partition run was partial, so the decks read the partitions flat, and
       the run was stopped in DRC to free the lock. Not a sign-off result.
   * - release-part-2
     - 24158d4 (release 1.1), the build of closing-2
     - ``signoff run signoff/irc_part.toml --release``
     - +0.524
     - 0
     - +0.050
     -
     - 0
     - 9 min 49 s
     - SIGNOFF PASS irc_part, 29 checks, ``record`` among them
   * - release-top-2
     - 24158d4 (release 1.1), the build of closing-2
     - ``signoff run signoff/irc_top.toml --release``
     - +2.561
     - 0
     - +0.087
     -
     - 0
     - 14 min 52 s
     - SIGNOFF PASS irc_top, 31 checks, ``mutants`` (28 of 30, 15 of 20) and
       ``record`` among them
   * - ci-dry-7
     - 43323e8, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - 13 min 53 s on 15 cores shared with a clean build (top's function
       and mutants 436 s, partition's 252 s)
     - 13 passed, 0 failed
   * - closing-3
     - d7250d4 (release 1.2), clean clone, empty build
     - ``make signoff SIGNOFF_ARGS=--record``, then ``make views``: release
       1.1's layout of both levels, their whole runs and own checks, then
       ``make eco``, the ECO's whole run and ``make eco-checks``
     - +0.989 (patched top, slow), +2.561 (released top), +0.523 (flat,
       both)
     - 0
     - +0.085 (patched top, fast), +0.086 (flat, patched)
     - 0
     - 0, LVS clean, at every level
     - ECO 479 cells added, 321 removed, 0 moved, 1,511 nets rerouted; 136
       min beside another build sharing the lock, ECO stages 166 s, views
       3 min 20 s
     - partition SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30 checks;
       patched top SIGNOFF PASS, 31 checks, frozen and goals among them;
       ``signoff.csv`` rows of the patched top written by this run; own
       checks of both tops and 25 views of each pass (``irc_top_eco.rst``)
   * - release-eco-1
     - d7250d4 (release 1.2), the build of closing-3
     - ``signoff run signoff/irc_top_eco.toml --release``
     - +0.989
     - 0
     - +0.085
     -
     - 0
     - 15 min 21 s
     - SIGNOFF PASS irc_top_eco, 32 checks, ``frozen``, ``goals``,
       ``mutants`` (28 of 30, 15 of 20) and ``record`` among them
   * - ci-dry-8
     - 2698524, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - 11 min 27 s on 15 cores (top's function and mutants 377 s,
       partition's 183 s)
     - 13 passed, 0 failed
   * - spares-1
     - 9489b4f to b712e82, development build
     - ``make spares-check spares-check-bad`` on both routed levels
     -
     -
     -
     -
     -
     - partition 45 groups, 630 spare gates, 13,880 um2; top 44 groups,
       616, 13,572 um2
     - largest register distance 216 to 237 um and 130 to 176 um; the bad
       inputs fail as they must (``spares.rst``)
   * - part-spares-1
     - 9489b4f, development build, ``--record``
     - partition sign-off with spares
     - +0.391
     - 0
     - +0.046
     -
     - 0
     - 734,079 um2 of cells
     - SIGNOFF PASS irc_part, 29 checks; the first try failed ``parasitics``
       on tie nets named as their cells (``spares.rst``)
   * - top-spares-1
     - b712e82 less the trims, development build
     - top sign-off and own checks, trims at 1.372 ns
     - +1.579
     - 0
     - +0.080
     -
     - 0
     -
     - SIGNOFF PASS irc_top, 31 checks; whole-die ``clk`` skew 0.365 ns
   * - top-spares-2
     - b712e82, development build, ``--record``
     - top sign-off, trims at 1.212 ns
     - +1.754
     - 0
     - +0.082
     -
     - 0
     - 154,190 um2 of cells
     - SIGNOFF PASS irc_top, 31 checks
   * - eco1-spares-1
     - 80492ee, development build
     - ECO 1 on the spare-cell top, sign-off
     - -0.156
     -
     - +0.082
     -
     -
     - 342 cells added, 285 removed
     - SIGNOFF FAIL: ``slack``, ``electrical`` (slew 1.021 ns)
   * - eco1-spares-4
     - d604dfe, development build, ``--record``
     - ECO 1 with margins, repeaters and slow-net repair, sign-off
     - +0.934
     - 0
     - +0.082
     -
     - 0
     - 510 cells added, 285 removed, 1,773 nets rerouted
     - 31 checks passed, ``goals`` failed on the old bound of 1,498 nets,
       then passed at 1,860 (``spares.rst``)
   * - checks-spares-1
     - d604dfe, development build
     - own checks on top-spares-2
     - +0.390 flat
     - 0
     - +0.082 flat
     -
     -
     - die skew 0.241 ns
     - all pass but the IR check: top VDD 1.254% against 1.25%
   * - eco2-bench-1
     - da5070d, patched sources
     - the twelve bench runs on ECO 2's RTL, and on ECO 1's
     -
     -
     -
     -
     -
     - 36 s for twelve runs
     - ECO 2's RTL passes all twelve; ECO 1's fails six, on ``ID`` and
       ``FLAGS[1]``
   * - eco2-function-1
     - f2a0741, development build
     - ``signoff run signoff/irc_top_eco2.toml --only
       lock,design,bench,coverage,mutants``
     -
     -
     -
     -
     -
     - 1,208 s of mutants on 5 cores
     - 5 passed: bench, coverage, mutants 28 of 30 and 15 of 20
   * - eco2-1
     - f2a0741, development build
     - ``make eco2`` to its repair
     - +0.462
     - 0
     - +0.084
     -
     - 0
     - 59 spares used, 189 nets routed, no cell added
     - stops: 16 pins over the slew limit (``irc_top_eco2.rst``)
   * - release-13
     - af53af4, clean clone, empty ``build/``; fast-forwarded to f2a0741
       before ``make -k signoff``
     - flows of both levels and ECO 1, every sign-off run with
       ``--release``, own checks, views
     - +1.754 top, +0.934 ECO 1, +0.391 partition
     - 0
     - +0.082, +0.082, +0.046
     -
     - 0
     - routed DEFs byte-equal to the development build's
     - SIGNOFF PASS irc_part (29), irc_top (31), irc_top_eco (32), release
       bars, the top and ECO 1 run twice; own checks pass but the top's IR
       share (1.254%, and on ECO 1's top) and ECO 1's die skew (0.317 ns);
       ECO 1's 25 views pass; ECO 2 stops in its repair (18 pins over a
       limit); ``make -k signoff`` 65 min after the first stages
   * - ci-dry-9
     - bbe6674, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - 12 min 7 s on 15 cores shared with the release build
     - 13 passed, 0 failed
   * - antenna-eco1-1
     - 60388cc, development build (ECO 1's DEF equal to release-13's)
     - ``make antenna-eco1``, the kit's antenna deck without the diode
       credit, on ECO 1's merged GDS
     -
     -
     -
     -
     - 0 items
     - 18 min 59 s
     - PASS (``antenna.rst``)
   * - reach-1
     - c8ea677
     - ``make spares-reach``, each spare's reach on a long net at the slow
       corner
     -
     -
     -
     -
     -
     - ``buf_4`` 890 um on Metal3, 1,250 um on Metal4
     - pitch 400 um (``doc/flow.rst``, Spare cells)
   * - corridors-1
     - working tree before e16756f (two ``buf_4`` a site), scratch build on
       the development partition
     - top flow with two ``buf_4`` a repeater site, then ECO 1 and ``make
       eco2`` to its repair
     - +1.833 ECO 1 (flow)
     - 0
     -
     -
     - 0
     - corridors' longest stretch 354 um
     - ECO 2 stops with one pin over the slew limit (``spares.rst``)
   * - corridors-2
     - bc12052, then 9ab4454 with its third edit, scratch build
     - four ``buf_4`` a site; ECO 2 with and without its third edit
     - +0.959 ECO 2 (flow)
     - 0
     - +0.084
     -
     - 0
     - 71 spares used
     - closes without the third edit; with it the westmost site runs out,
       2 pins over the slew limit
   * - corridors-3
     - 1db7385, scratch build
     - eight ``buf_4`` a site, hops round the partitions; ``make eco eco2``
     - +0.715 ECO 2 (flow)
     - 0
     - +0.085
     -
     - 0
     - 96 spares used, no cell added
     - closes, EQUIVALENT; top DEF equal to the development build's
   * - top-dev-14
     - c14fdcc, development build
     - top flow, ``signoff-top``, IR, clock, floorplan and spare checks
     - +1.473
     - 0
     - +0.063
     -
     - 0
     - top's own VDD share 1.070%
     - 31 checks pass, ``record`` differs from release 1.3's figures, as
       the layout changed; own checks pass
   * - eco2-dev-1
     - c14fdcc, development build
     - ``make eco eco2 signoff-eco2``, ECO 1 before its slow-net fix
     -
     -
     -
     -
     -
     - 15 pins over the slew limit, worst ``bist_start`` D 1.047 ns
     - electrical fails on ECO 1's net from a ``nor3_1``, stopped; fixed
       in ECO 1's repair (42f73e1)
   * - ci-dry-10
     - 42f73e1, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - 19 min 38 s on 15 cores shared with the release build
     - 15 passed, 0 failed
   * - spares-2
     - release-14
     - ``make spares-check`` and ``spares-check-bad`` on both routed levels
     -
     -
     -
     -
     -
     - top 1,346 spare gates, 29,520 um2; longest corridor stretch 337 um
     - PASS; the three bad copies fail as they must
   * - eco2-2
     - release-14
     - ``make eco2`` on ECO 1's top of release-14
     - +0.707 (flow)
     - 0
     - +0.085
     -
     - 0
     - 96 spares by the plan, 9 by the repair, no cell added; 186 s
     - closes, EQUIVALENT (``irc_top_eco2.rst``); DEF equal to the scratch
       build's
   * - release-14
     - c14fdcc, clean clone, empty ``build/``; fast-forwarded to 42f73e1
       before ECO 1's stage and to 4266817 before ECO 2's
     - ``make -k signoff SIGNOFF_ARGS=--record`` through ECO 1's checks,
       then ``make -k eco2 signoff-eco2 eco2-checks masks-eco2
       reset-handshake reset-handshake-bad SIGNOFF_ARGS=--record``; every
       configuration with ``--release``; ``make views``
     - +1.473 top, +1.308 ECO 1, +0.248 ECO 2, +0.391 partition
     - 0
     - +0.063, +0.063, +0.063, +0.046
     -
     - 0
     - top and partition DEFs equal to the development build's, ECO 1's
       and ECO 2's to the scratch build's
     - SIGNOFF PASS irc_part (29), irc_top (31), irc_top_eco (32),
       irc_top_eco2 (32) under the release bars; every own check passes
       (IR top 1.070%, die skew 0.256 ns, ECO 2 0.258 ns); the first pass
       of ECO 2's sign-off failed on slew (13 pins, 1.064 ns) and was
       stopped; the second is the one above
   * - views-14
     - release-14
     - ``make views``, the hand-off views of the base, ECO 1's and ECO 2's
       top, each checked
     -
     -
     -
     -
     -
     - 5 min 7 s
     - 25 of 25 pass for each of the three
   * - antenna-eco2-1
     - release-14
     - ``make antenna-eco2``, the kit's antenna deck without the diode
       credit, on ECO 2's merged GDS
     -
     -
     -
     -
     - 0 items
     - 19 min 21 s
     - PASS (``antenna.rst``)
   * - ci-dry-11
     - b84a92f, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - 11 min 2 s on 15 cores beside the release build's strict antenna run
     - 15 passed, 0 failed
   * - antenna-abs-1
     - bce8d71 with the fixed ``checks/antenna.mk``
     - ``make BUILD=/var/cache/... antenna-eco2``, an absolute ``BUILD``, on a
       copy of release-14's ECO 2 GDS
     -
     -
     -
     -
     - 0 items, report written under the absolute ``BUILD``
     - 19 min 12 s
     - PASS (``antenna.rst``)
   * - power-14
     - 4266817 build (release-14) with e351b04's checks
     - ``make power-table power-table-bad frame-power`` on release 1.4's layouts
     -
     -
     -
     -
     -
     -
     - partition 35.14 mW workload, 32.56 shift, 65.46 memory test under test; die frame average 157.76 mW (146.79 with a quiet source in blanking); 5 min 35 s (``power.rst``)
   * - handshake-15
     - 5eba2e8 with ECO 2's new placements (57eadf6)
     - ``make reset-handshake reset-handshake-bad reset-handshake-gates reset-handshake-gates-bad``
     -
     -
     -
     -
     -
     -
     - ECO 2 166 of 166 placed cases and M1 to M5 on the RTL and on release-14's routed netlist; release 1.1 RTL and ECO 1 MISS the 20 known reads; bad inputs fail 42 and 18 reads; 30 s, 62 s, 284 s
   * - dev-part-1
     - 187cda2's RTL, one gate a bank, SRAM pins on ungated leaves
     - partition route, ``signoff run --only gatesim,power``
     - +0.570
     - 0.000
     - +0.046
     -
     - 0
     -
     - latency 1.647 to 2.002 ns, skew 0.355 ns (slow); 13.07 mW; gatesim 22 of 22
   * - dev-part-48
     - the same with a gate copy per 48 flops
     - partition route, ``--only power``
     - +0.656
     - 0.000
     - +0.017
     -
     - 0
     -
     - 122 copies; latency 1.408 to 1.703 ns, skew 0.295 ns; 13.77 mW
   * - dev-part-24
     - 7ced38f, a gate copy per 24 flops
     - partition route, ``--only power``
     - +0.896
     - 0.000
     - +0.053
     -
     - 0
     -
     - 260 copies; latency 1.042 to 1.308 ns, skew 0.266 ns; 14.54 mW (clock tree 5.23, registers 8.05, gates 0.59)
   * - top-dev-15
     - 1cd1c69, top over release-14's partition views
     - top route and ECO 1 (``make eco``)
     - +2.567
     - 0.000
     - +0.101
     -
     - 0
     -
     - top registers 0.153 ns apart (slow); ECO 1 EQUIVALENT, +1.919 ns, 473 cells added, 304 removed
   * - eqgate-1
     - the partition of 08dadc5's dev build, against release 1.4's RTL (git show 4266817)
     - eqcheck of the routed partition netlist, copies included, against release 1.4's RTL, registers free
     -
     -
     -
     -
     -
     -
     - NOT-EQUIVALENT: SRAM data inputs differ in cycles that write nothing, 7 read_issued registers and the gates have no partner; no proof
   * - lockstep-1
     - 2232862's checks on 187cda2's partition RTL
     - ``make gating-lockstep gating-lockstep-bad``
     -
     -
     -
     -
     -
     -
     - PASS, 12 of 12 runs, 4,800,012 cycles, 0 mismatches, 1 min 53 s; bad input (one enable term dropped) 162,071 mismatches, 1 min 45 s
   * - release-15
     - 168266b, clean clone, empty build
     - ``make signoff SIGNOFF_ARGS=--record`` in one pass, then ``make views``
     - +0.461 (partition), +2.312 (top)
     - 0.000
     - +0.048, +0.066
     -
     - 0
     - partition 60.0%, top 89.5%
     - SIGNOFF PASS partition 28 checks, top 30, ECO 1 31, ECO 2 31; 14.04, 62.13, 62.14 and 62.16 mW; ECO 1 454 added, 307 removed, 1,323 nets; ECO 2 0 cells, 264 nets
   * - frame-15
     - release-15's build
     - ``make frame-power``
     -
     -
     -
     -
     -
     -
     - die 63.00 mW over a frame (release 1.4: 157.76 mW), 10 min 7 s beside the release's ECO sign-off (``power.rst``)
   * - ci-dry-12
     - 550186d, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     -
     - 15 passed, 0 failed, 22 min 2 s beside the release build
   * - release-15-part
     - release-15's build
     - ``signoff run signoff/irc_part.toml --release``
     - +0.461
     - 0.000
     - +0.048
     -
     - 0
     -
     - SIGNOFF PASS, 29 checks, mutants 29 of 30 and 16 of 20, 23 min 41 s
   * - release-15-top
     - release-15's build
     - ``signoff run signoff/irc_top.toml --release``
     - +2.312
     - 0.000
     - +0.066
     -
     - 0
     -
     - SIGNOFF PASS, 31 checks, mutants 27 of 30 and 15 of 20, 25 min 41 s
   * - release-15-eco
     - release-15's build
     - ``signoff run signoff/irc_top_eco.toml --release``
     - +1.935
     - 0.000
     - +0.068
     -
     - 0
     -
     - SIGNOFF PASS, 32 checks, mutants 27 of 30 and 15 of 20, 28 min 19 s
   * - antenna-eco1-15
     - release-15's build
     - ``make antenna-eco1``
     -
     -
     -
     -
     -
     -
     - 0 items on ECO 1's GDS, 20 min 34 s
   * - antenna-eco2-15
     - release-15's build
     - ``make antenna-eco2``
     -
     -
     -
     -
     -
     -
     - 0 items on ECO 2's GDS, 43 min 52 s beside the release's sign-off runs
   * - release-15-eco2
     - release-15's build
     - ``signoff run signoff/irc_top_eco2.toml --release``
     - +1.277
     - 0.000
     - +0.068
     -
     - 0
     -
     - SIGNOFF PASS, 32 checks, frozen 0/0/0/0 cells and 264 nets against at most 520, mutants 27 of 30 and 15 of 20, 35 min 32 s
   * - views-15
     - release-15's build
     - ``make views``
     -
     -
     -
     -
     -
     -
     - 25 of 25 views pass for the base, ECO 1 and ECO 2
   * - lockstep-15
     - 550186d's make file on release-15's build, same RTL as 168266b
     - ``make gating-lockstep gating-lockstep-bad``
     -
     -
     -
     -
     -
     -
     - PASS 12 of 12 runs, 4,800,012 cycles, 0 mismatches; bad input 162,071 mismatches; 3 min 18 s
   * - trial-15-140
     - 13cb8a9 (release 1.5's partition, rebuilt)
     - sign-off slack at 140 MHz and ``checks/endpoints.py``
     - -1.044
     - -161.1
     - +0.048
     -
     -
     -
     - 429 setup endpoints short in 32 groups, worst ``u_gain_upd.factor_a`` to ``partial_low``; SRAM reads -0.717 ns, ``rst_n`` recovery -0.082 ns
   * - part-140
     - fc2caa5
     - partition built at 140 MHz, sign-off slack, clocks, electrical at both grades
     - +0.121
     - 0
     - +0.031
     -
     -
     -
     - 140 MHz: no endpoint short, 67 under +0.3 ns (``u_red`` reads +0.121 ns); 115 MHz: +0.955 ns
   * - sram-clock-1 to -4
     - working tree before fc2caa5
     - partition clock stage, SRAM clock forms
     - -0.645 to +0.103
     -
     -
     -
     -
     -
     - leaf -0.578 ns; upper nets with long trunk wires -0.041 ns and insertion up to 1.84 ns; one root branch -0.645 ns; taps beside the drivers +0.103 ns after routing (``doc/flow.rst``)
   * - bench-140
     - 764955f
     - sign-off lock, design, bench of ``irc_top_140``
     -
     -
     -
     -
     -
     -
     - 13 of 14 runs pass at 7.143 ns; ``rst_core`` listed in ``tb/pending``
   * - g7-part
     - 852d1cf
     - ``irc_part`` sign-off slack, sdc, constrained, exceptions, electrical with ``scan_en`` timed in shift
     - +0.955
     - 0
     - +0.031
     -
     -
     -
     - all pass; 60,706 endpoints timed against 54,642
   * - g7-top
     - 852d1cf's top shift constraints with ``scan_en`` free (not kept)
     - ``irc_top`` sign-off slack, sdc
     - -1.729
     - -231.2
     -
     -
     -
     -
     - 318 of 3,308 shift endpoints short against the one-period crossing bounds; ``scan_en`` input at 4.3 ns below the 40% tester budget
   * - top-140-1 to -3
     - dfa7f3d and before
     - top at 140 MHz, sign-off slack, clocks, electrical
     - -0.259 to +0.588
     -
     - +0.043
     -
     -
     -
     - slew 1.021 to 1.026 ns on inverter chains, then ``cfg_wdata`` -0.259 ns with no setup margin; with 0.4 ns in hand +0.588 ns
   * - eco2-140
     - 3d53c58
     - ``make eco2`` against 140 MHz
     - -0.250
     - -0.250
     - +0.281
     -
     -
     -
     - repair stops: ``u_part2/bist_fail[1]`` to ``spare_1_13/D`` (the new register) misses by 0.25 ns after one spare repeater; earlier try -0.460 ns with 7 pins over 0.85 ns
   * - survivors-1
     - 2528a0d
     - ``make survivors survivors-bad``
     -
     -
     -
     -
     -
     -
     - PASS: RTL passes, top mutant 102 fails ``lines``; bad input fails as it should
   * - fold-top-1
     - cf6b96d, RTL with ECO 1 and ECO 2 folded in, 115 MHz
     - top route, first global route
     -
     -
     -
     - 252 gcell edges short, 204% near (2016.0, 1540.8)
     -
     -
     - placement already 43 crowded edges (158%) in the exchange channels where c1b4185's RTL at 115 MHz had none (fold-top-a); the clock stage's setup repair took out 1,602 buffers and laid 1,377, some 900 um up the channels from their loads (``irc_top_route.rst``)
   * - fold-top-a
     - c1b4185's RTL, 115 MHz constraints
     - top route
     -
     -
     -
     - 0
     -
     -
     - control: the RTL before the fold places with no crowded edge (177 nets on 176 tracks across channel u_part0, u_part1) and routes
   * - fold-top-2
     - fold-top-1 with setup repair behind the trees on failing paths only
     - top route, first global route
     -
     -
     -
     - 163 edges short
     -
     -
     - the global route stalls at about 315 short edges until 12 nets give up their rules
   * - fold-top-3
     - fold-top-2 with 100 rounds of congestion repair
     - top route, first global route
     -
     -
     -
     - 163 edges short
     -
     -
     - no gain: the extra rounds end where fold-top-2 ended
   * - fold-top-4
     - 5cdbf09 (fold-top-2, the global route may end with overflow)
     - top routed
     - +1.502
     - 0.000
     - +0.080
     - 163 edges short before detailed routing
     - 0
     -
     - detailed routing 2,167 markers after its first round, 0 at its end; clk skew at the top's registers 0.162 ns (flow)
   * - dev-16-part
     - 0e203e1 (mended RTL)
     - partition routed
     - +0.474
     - 0.000
     - +0.120
     -
     - 0
     - 37,840 cells at synthesis
     - update slots' gate 200 flops in 15 copies
   * - dev-16-top
     - 0e203e1
     - top routed
     - +1.695
     - 0.000
     - +0.265
     -
     - 0
     -
     - clk skew at the top's registers 0.205 ns (flow)
   * - defects-1
     - 0e203e1 and dc22b3f
     - ``make defects defects-bad reset-handshake reset-handshake-bad survivors``
     -
     -
     -
     -
     -
     -
     - all PASS; the defect runs fail on the RTL before the mend and on the three surviving mutants of the new logic (``tests/cases/defect_*.patch``); reset_handshake 166 of 166 placed cases and 17 of 17 with ``hresetn``
   * - fn-16
     - eedfd07
     - ``signoff run --only lock,design,bench,coverage,mutants`` on both levels
     -
     -
     -
     -
     -
     -
     - partition: bench 15 of 15, coverage, mutants 27 of 30 and 15 of 20 (survivors 10, 21 and 109 in the new logic, caught by the defect bench); top: bench 17 of 17, coverage, mutants 27 of 30 and 14 of 20 (survivor 109 in the new logic, caught by the defect bench since edef817)
   * - part-140-16
     - a79196d, release-16's partition
     - ``signoff run signoff/irc_part_140.toml --only slack``
     - -0.946
     - -27.52
     - +0.030
     -
     -
     -
     - 89 of 12,715 setup endpoints short (``u_gain_upd.factor_a`` to ``partial_high``), recovery -0.179 ns on 646 of 5,983 flops; the 140 MHz grade is not signed off
   * - release-16
     - a79196d clean clone, empty build; top rebuilt at d4afba8
     - ``make -k signoff SIGNOFF_ARGS=--record`` (``doc/releases.rst``, Release 1.6)
     - +0.394 (partition), +1.002 (top)
     - 0.000
     - +0.030, +0.072
     -
     - 0
     - partition 61.2%, top 89.6%
     - SIGNOFF PASS partition 29 checks, top 31; 15.12 and 66.62 mW; the top's first sign-off failed slew on 6 pins (1.855 ns) at a tie-high buffer tree, mended at 8439a43; flat timing +0.557 / +0.080 ns; die clk at registers 3.380 to 3.767 ns (0.386 ns by the clock report); IR VDD 0.063% / 0.786% / 0.849%, flat 0.809%; current density 0.582; ``make -k signoff`` ended rc 2 after 4,786 s: every target passed but reset-handshake-gates-bad (its pattern took the new tie cells, mended at f1716f2, then PASS) and gating-lockstep (every run mismatched release 1.4's RTL, lockstep-16; out of make signoff since 0332715); frame power 67.07 mW
   * - release-16-part
     - release-16's build
     - ``signoff run signoff/irc_part.toml --release``
     - +0.394
     - 0.000
     - +0.030
     -
     - 0
     -
     - SIGNOFF PASS, 30 checks, mutants 27 of 30 and 15 of 20, 1,985 s
   * - release-16-top
     - release-16's build
     - ``signoff run signoff/irc_top.toml --release``
     - +1.002
     - 0.000
     - +0.072
     -
     - 0
     -
     - SIGNOFF PASS, 32 checks, mutants 27 of 30 and 14 of 20, 2,139 s
   * - views-16
     - release-16's build
     - ``make -j 2 views``
     -
     -
     -
     -
     -
     -
     - 25 views passed their checks, 100 s
   * - antenna-top-16
     - release-16's build
     - ``make antenna-top``
     -
     -
     -
     -
     -
     -
     - PASS, 0 items on the top's merged GDS (md5 db828c21), 32 min 42 s
   * - ci-dry-16
     - 2b1ec86, clean clone, empty HOME
     - ``.ci/run`` (niced, beside the release build)
     -
     -
     -
     -
     -
     -
     - 20 passed, 1 failed: bench-kit found no bench copy, as checks/bench.mk was included after checks/checks.mk; 51 min 47 s
   * - ci-dry-16b
     - 25c8197, clean clone, empty HOME
     - ``.ci/run`` (niced, beside the release build)
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 48 min 37 s (signoff-top-function 1,402 s, signoff-part-function 1,062 s)
   * - lockstep-16
     - release-16's build
     - ``make gating-lockstep``
     -
     -
     -
     -
     -
     -
     - FAIL, 0 of 12 runs, 451,947 mismatches in 4,800,012 cycles: seq_frame_done later than release 1.4's, then sout_tdata and the exchange data, as the accumulator's slots and the short-line mend change the partition's function on purpose
   * - defects-17
     - 64d0fff, 6ed18ad
     - ``make defects defects-bad survivors survivors-bad reset-handshake reset-handshake-bad endpoints-bad``; ``signoff run --only lock,design,bench`` on both levels
     -
     -
     -
     -
     -
     -
     - all PASS; run ``unreached_blocks`` fails on the accumulator of a09058a (blocks (0, 1) and (1, 1) of frame 3) and, from 6ed18ad on, on the partition's survivor 19 (gain field 0); the locked bench 15 of 15 and 17 of 17
   * - fn-17
     - 64d0fff
     - ``signoff run signoff/irc_top.toml --only lock,design,bench,coverage,mutants``
     -
     -
     -
     -
     -
     -
     - top: bench 17 of 17, coverage, mutants 27 of 30 and 14 of 20, the same nine survivors as release 1.6's draw
   * - release-17a
     - 64d0fff clean clone, empty build
     - ``make -k signoff SIGNOFF_ARGS=--record THREADS=8``, 2 h 10 min
     - +0.481 (partition), +1.422 (top)
     - 0.000
     - +0.001, +0.049
     -
     - 0
     - partition 61.4%
     - SIGNOFF PASS partition 29 checks, top 31; exit 2 on one target: the four-state reset check of the routed top found ``scan_out[68]`` unknown for 11 cycles after reset, as the ``hclk`` chain ended on ``u_ahb_regs.host_data[28]``, a register without reset; every other target passed (frame power 69.61 mW); partition mutants 26 of 30 and 15 of 20, survivor 19 new (a fill's gain field), caught by the defect bench from 6ed18ad
   * - dev-17-place
     - a4506f4 on release-17a's build
     - top placement with the chain end rule
     - +1.243
     - 0.000
     - +0.239
     -
     -
     -
     - ``scan_out[68]`` now ends on ``u_ahb_regs.ahb_hresp``, a register with ``hresetn`` reset; five chains of 195, 195, 195, 195 and 50 flops
   * - release-17b
     - 6ed18ad clean clone, empty build
     - ``make -k signoff SIGNOFF_ARGS=--record THREADS=8``, stopped after the partition's sign-off
     -
     -
     -
     -
     -
     -
     - SIGNOFF FAIL irc_part, 28 passed, failed: lock (``tests/cases/README.rst``, a locked file, had been edited); every other check of the partition passed, partition layout equal to release-17a's; stopped, the file restored at 6af1a73
   * - release-17
     - 6af1a73 clean clone, empty build
     - ``make -k signoff SIGNOFF_ARGS=--record THREADS=8``, started 00:05, exit 0 after 8,019 s, one pass
     - +0.481 (partition), +1.123 (top)
     - 0.000
     - +0.001, +0.036
     -
     - 0
     - partition 61.4%, top 89.6%
     - SIGNOFF PASS partition 29 checks, top 31 (``runs/release_17.rst``); 15.62 and 68.56 mW; every target of ``make signoff`` passed; partition DEF equal to release-17a's; flat timing +0.480 / +0.048 ns; die clk at registers 3.274 to 3.576 ns (0.302 ns); IR VDD 0.058% / 0.797% / 0.855%, flat 0.809%; current density 0.590; frame power 69.86 mW; scan shift 33.71 and 139.46 mW (3.5% and 3.4% over release 1.4's); mutants partition 26 of 30 and 15 of 20, top 27 of 30 and 14 of 20; 271 gate copies in the partition
   * - release-17-part
     - release-17's build
     - ``signoff run signoff/irc_part.toml --release`` (niced, beside the top's run)
     - +0.481
     - 0.000
     - +0.001
     -
     - 0
     -
     - SIGNOFF PASS, 30 checks
   * - release-17-top
     - release-17's build
     - ``signoff run signoff/irc_top.toml --release`` (niced, beside the checks)
     - +1.123
     - 0.000
     - +0.036
     -
     - 0
     -
     - SIGNOFF PASS, 32 checks
   * - views-17
     - release-17's build
     - ``make -j 2 views THREADS=8``
     -
     -
     -
     -
     -
     -
     - 25 views passed their checks, 70 s
   * - antenna-top-17
     - release-17's build
     - ``make antenna-top``
     -
     -
     -
     -
     -
     -
     - PASS, 0 items on the top's merged GDS (md5 4e166897), 25 min 16 s
   * - ci-dry-17
     - 6af1a73, clean clone, empty HOME
     - ``.ci/run`` (niced, beside the release build)
     -
     -
     -
     -
     -
     -
     - 21 passed, 0 failed, 48 min 39 s (signoff-top-function 1,392 s, signoff-part-function 1,081 s)
   * - dev-18-top
     - 405c6b6 on a development build (partition equal to release-17's)
     - top from the floorplan to GDS with 5.0 um TopMetal2 straps; ``make topmetal2-top``
     - +1.621 (route, slow)
     - 0.000
     - +0.082 (route, fast)
     -
     - 0
     -
     - the east taps move 0.25 um east with the straps' ends, centre lines unchanged; ``PASS TopMetal2 spacing beside lines wider than 5.0 um (TM2.bR)``, 0 edge pairs on the top's merged GDS, 6.9 s
   * - topmetal2-bad-18
     - 405c6b6
     - ``make topmetal2-bad``
     -
     -
     -
     -
     -
     -
     - PASS: the check fails the pairs at x = 0, 100 and 500 um of ``checks/topmetal2_case.py`` (5 edge pairs) and no other; the kit's TopMetal2 table on the same input finds only the pair at x = 100 um (a wide line beside a narrow one)
   * - release-18a
     - 405c6b6 clean clone, empty build
     - ``make -k signoff SIGNOFF_ARGS=--record THREADS=8``, stopped in ``make ir-check``
     - +0.481 (partition)
     - 0.000
     - +0.001 (partition), -0.001 (top)
     -
     - 0
     - partition 61.4%
     - SIGNOFF PASS partition 29 checks, partition DEF equal to release-17's; SIGNOFF FAIL irc_top, 30 passed, failed: slack, hold at the fast corner -0.001256 ns from ``sin2_tuser`` to ``top_user[2]`` and -0.0001 ns to ``top_data[2][44]`` in every mode (the route's own timing +0.082 ns); flat timing FAIL on the same hold (-0.002 ns); reset, scan, March, floorplan and clock report PASS; stopped to mend the top's hold margin (67709cf)
   * - dev-18-route
     - 67709cf on dev-18-top's build
     - top route with 0.16 ns of hold in hand; ``signoff run signoff/irc_top.toml --only slack``
     - +1.615 (route), +1.367 (sign-off)
     - 0.000
     - +0.161 (route, fast), +0.100 (sign-off, fast)
     -
     - 0
     -
     - 748 hold cells against release-18a's 576; sign-off's slack check PASS, 72 of 72 items
   * - ci-dry-18
     - 405c6b6, clean clone, empty HOME
     - ``.ci/run`` (niced, beside release-18a)
     -
     -
     -
     -
     -
     -
     - 22 passed, 0 failed, 48 min 32 s (topmetal2-bad 5 s); 67709cf after it changes the top's route script and documents, which CI does not run
   * - release-18a-top
     - release-18a's clone fast-forwarded to 67709cf
     - ``make -k signoff SIGNOFF_ARGS=--record THREADS=8`` from the top's route on, exit 0 (6,546 s with release-18a's part)
     - +1.367 (top)
     - 0.000
     - +0.100 (top)
     -
     - 0
     - top 89.6%
     - SIGNOFF PASS irc_top, 31 checks; every target of ``make signoff`` passed; 68.77 mW; flat timing +0.480 / +0.085 ns; die clk at registers 3.038 to 3.380 ns (0.342 ns), the top's own 3.063 to 3.380 ns; IR VDD 0.058% / 0.820% / 0.879%, VSS 0.082% / 0.762% / 0.844%, flat 0.834% and 0.778%; current density 0.642 (top, VSS TopMetal2 at 5660.00, 2265.56 um); frame power 70.15 mW; scan shift 33.71 and 139.50 mW; spares 114 groups, 1,206 gates, longest stretch 336.5 um; TM2.bR 0 edge pairs; top DEF equal to release-18's
   * - views-18
     - release-18a-top's build (67709cf, layouts equal to release-18's)
     - ``make -j 2 views THREADS=8``
     -
     -
     -
     -
     -
     -
     - 25 views passed their checks
   * - antenna-top-18
     - release-18a-top's build (67709cf, layouts equal to release-18's)
     - ``make antenna-top``
     -
     -
     -
     -
     -
     -
     - PASS, 0 items on the top's merged GDS (md5 d43f93b6), 32 min 25 s beside release-18 and the release bars
   * - release-18
     - 67709cf clean clone, empty build
     - ``make -k signoff SIGNOFF_ARGS=--record THREADS=8``, started 01:59, exit 0 after 8,935 s, one pass (beside release-18a-top)
     - +0.481 (partition), +1.367 (top)
     - 0.000
     - +0.001, +0.100
     -
     - 0
     - partition 61.4%, top 89.6%
     - SIGNOFF PASS partition 29 checks, top 31 (``runs/release_18.rst``); 15.62 and 68.77 mW; every target of ``make signoff`` passed, ``make topmetal2-top`` 0 edge pairs among them; partition DEF equal to release-17's, top DEF equal to release-18a-top's (the GDS files differ in their structures' dates alone); figures as release-18a-top
   * - release-18-part
     - release-18a-top's build (partition equal to release-18's)
     - ``signoff run signoff/irc_part.toml --release`` (niced, beside release-18)
     - +0.481
     - 0.000
     - +0.001
     -
     - 0
     -
     - SIGNOFF PASS, 30 checks
   * - release-18-top
     - release-18a-top's build (top DEF equal to release-18's)
     - ``signoff run signoff/irc_top.toml --release`` (niced, beside release-18)
     - +1.367
     - 0.000
     - +0.100
     -
     - 0
     -
     - SIGNOFF PASS, 32 checks
