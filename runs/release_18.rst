Release 1.8 sign-off
====================

Excerpts of release-18 (``runs/runs.rst``): a clean clone of 67709cf with an
empty ``build/``, ``make -k signoff SIGNOFF_ARGS=--record THREADS=8``,
started at 01:59 on 26 December 2026. The lines are copied from
``build/signoff/irc_part.log`` and ``build/signoff/irc_top.log``, and the
own checks' verdict lines from the run's output; the notes under each check
and the FAIL lines that the bad-input targets print for their bad copies are
left out.

Partition::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  crossings    6 of 6 items passed, 81 s
   PASS  grid         7 of 7 items passed, 533 s
   PASS  parasitics   3 of 3 items passed, 673 s
   PASS  electrical   28 of 28 items passed, 673 s
   PASS  corners      15 of 15 items passed, 675 s
   PASS  slack        63 of 63 items passed, 676 s
   PASS  lvs          11 of 11 items passed, 861 s
   PASS  macros       11 of 11 items passed, 954 s
   PASS  bench        15 of 15 items passed, 976 s
   PASS  exceptions   3 of 3 items passed, 993 s
   PASS  constrained  26 of 26 items passed, 994 s
   PASS  clocks       15 of 15 items passed, 994 s
   PASS  sdc          29 of 29 items passed, 995 s
   PASS  routing      6 of 6 items passed, 1085 s
   PASS  coverage     3 of 3 items passed, 1160 s
   PASS  rtl          7 of 7 items passed, 1202 s
   PASS  power        3 of 3 items passed, 1734 s
   PASS  ir           2 of 2 items passed, 2045 s
   PASS  drc          3 of 3 items passed, 2327 s
   PASS  mutants      2 of 2 items passed, 2578 s
   PASS  gatesim      24 of 24 items passed, 2658 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    7 of 7 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 11 s
   PASS  crossings    16 of 16 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  placement    3 of 3 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  electrical   28 of 28 items passed, 102 s
   PASS  slack        72 of 72 items passed, 103 s
   PASS  corners      15 of 15 items passed, 104 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  rtl          6 of 6 items passed, 130 s
   PASS  clocks       33 of 33 items passed, 131 s
   PASS  constrained  26 of 26 items passed, 131 s
   PASS  exceptions   3 of 3 items passed, 131 s
   PASS  sdc          31 of 31 items passed, 134 s
   PASS  macros       7 of 7 items passed, 211 s
   PASS  routing      6 of 6 items passed, 228 s
   PASS  lvs          10 of 10 items passed, 769 s
   PASS  coverage     3 of 3 items passed, 999 s
   PASS  bench        17 of 17 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 1034 s
   PASS  power        5 of 5 items passed, 1204 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 1770 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 613 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irc_top: 31 passed; not applicable: frozen, rebuilt, record

Own checks::

   PASS reset check: RTL and netlist of irc_top
   PASS scan check: 16 chains of irc_part and 69 of irc_top
   PASS march check: fault-free and three stuck-cell runs through the TAP on the netlist of irc_top
   PASS march check: fault-free and three stuck-cell runs started and read over AHB-Lite on the netlist of irc_top
   floorplan part: PASS (0 faults)
   floorplan top: PASS (0 faults)
   FLAT TIMING PASS
   CLOCK REPORT PASS
   PASS xchg latency: 6 links, 3 clk cycles at most, limit 4
   PASS xchg latency on a bad input: the check rejects the bypassed layout with
   PASS spares irc_part: 658 spares in 47 groups, all placed, tied and with open outputs
   PASS spares irc_top: 1206 spares in 114 groups, all placed, tied and with open outputs, no stretch over 400 um without a spare buffer in 9 corridors
   PASS spares irc_part: 658 spares in 47 groups, all placed, tied and with open outputs
   PASS spares irc_top: 1206 spares in 114 groups, all placed, tied and with open outputs, no stretch over 400 um without a spare buffer in 9 corridors
   PASS spares on a bad input, open: the check rejects the copy with
   PASS spares on a bad input, moved: the check rejects the copy with
   PASS spares on a bad input, site: the check rejects the copy with
   PASS reset_handshake on the RTL: 166 of 166 placed cases pass, 18 not placed, 17 of 17 cases of hresetn with rst_n pass, 0 reads met in P4 or P5 fail, 0 of them with 0, 0 other cases fail, 0 errors ou
   PASS reset_handshake on the routed netlists: 166 of 166 placed cases pass, 18 not placed, 17 of 17 cases of hresetn with rst_n pass, 0 reads met in P4 or P5 fail, 0 of them with 0, 0 other cases fail,
   PASS power table: 7 tables in build/checks/power/power_table.rst, every total within 0.5% of its report
   PASS power table on a bad input: the check rejects the cut table with
   PASS frame power: die 70.15 mW over a frame, report in build/checks/power/frame_power.rst
   PASS survivors on a bad input: the check fails with
   PASS endpoint table on a bad input: tests/cases/endpoints_truncated.tsv:2: not slack, startpoint, endpoint: '-0.8982\tu_gain_upd.factor_a[2]$_DFFE_PN0P_/Q\n'
   PASS TopMetal2 spacing beside lines wider than 5.0 um (TM2.bR) of build/irc_top/final.gds, md5 279c0a1ecd7b96d44e22810b05fb5ff2: 0 edge pairs
   PASS TopMetal2 spacing check on a bad input: it fails the pairs at x = 0, 100 and 500 um and no other
   EXIT 0 after 8935 s

Release bars, on release-18a-top's build, whose partition and top DEFs are
release-18's (``signoff run ... --release``)::

   SIGNOFF PASS irc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irc_top: 32 passed; not applicable: frozen, rebuilt
