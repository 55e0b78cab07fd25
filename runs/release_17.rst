Release 1.7 sign-off
====================

Excerpts of release-17 (``runs/runs.rst``): a clean clone of 6af1a73 with an
empty ``build/``, ``make -k signoff SIGNOFF_ARGS=--record THREADS=8``,
started at 00:05 on 25 December 2026. The lines are copied from
``build/signoff/irc_part.log`` and ``build/signoff/irc_top.log``; the notes
under each check are left out.

Partition::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  crossings    6 of 6 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 525 s
   PASS  electrical   28 of 28 items passed, 526 s
   PASS  corners      15 of 15 items passed, 526 s
   PASS  slack        63 of 63 items passed, 526 s
   PASS  coverage     3 of 3 items passed, 785 s
   PASS  bench        15 of 15 items passed, 805 s
   PASS  exceptions   3 of 3 items passed, 868 s
   PASS  clocks       15 of 15 items passed, 869 s
   PASS  constrained  26 of 26 items passed, 869 s
   PASS  sdc          29 of 29 items passed, 870 s
   PASS  routing      6 of 6 items passed, 996 s
   PASS  rtl          7 of 7 items passed, 1026 s
   PASS  lvs          11 of 11 items passed, 1079 s
   PASS  macros       11 of 11 items passed, 1185 s
   PASS  power        3 of 3 items passed, 1780 s
   PASS  ir           2 of 2 items passed, 2118 s
   PASS  drc          3 of 3 items passed, 2261 s
   PASS  gatesim      24 of 24 items passed, 2398 s
   PASS  mutants      2 of 2 items passed, 2549 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    7 of 7 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 9 s
   PASS  crossings    16 of 16 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  placement    3 of 3 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  electrical   28 of 28 items passed, 92 s
   PASS  slack        72 of 72 items passed, 92 s
   PASS  corners      15 of 15 items passed, 92 s
   PASS  grid         7 of 7 items passed, 482 s
   PASS  rtl          6 of 6 items passed, 505 s
   PASS  macros       7 of 7 items passed, 551 s
   PASS  clocks       33 of 33 items passed, 614 s
   PASS  constrained  26 of 26 items passed, 615 s
   PASS  exceptions   3 of 3 items passed, 615 s
   PASS  sdc          31 of 31 items passed, 616 s
   PASS  routing      6 of 6 items passed, 667 s
   PASS  lvs          10 of 10 items passed, 735 s
   PASS  bench        17 of 17 items passed, 801 s
   PASS  coverage     3 of 3 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 944 s
   PASS  power        5 of 5 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  mutants      2 of 2 items passed, 2000 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 469 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irc_top: 31 passed; not applicable: frozen, rebuilt, record
