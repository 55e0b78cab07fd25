Partition sign-off
==================

``make THREADS=2 signoff-part`` runs ``signoff run signoff/irc_part.toml``
whole, under the machine's lock, on the routed partition of
``irc_part_route.rst`` (working tree on commit 24cd8ef, 21 December 2026),
into ``build/signoff/irc_part``, where the top's configuration reads it.

Run 1 took 32 min 53 s. Every check passed but ``record``, which found no row
for ``irc_part`` in ``runs/signoff.csv``. Run 2, the same configuration with
``--record`` into ``build/signoff_runs/part_record``, passed every check and
wrote the partition's 15 figures to ``runs/signoff.csv`` in 30 min 47 s. Run 3
is the plain ``make signoff-part`` again, on the same DEF and GDS (equal md5
sums), after the stage scripts had gained checks and comments only::

   PASS  drc          3 of 3 items passed, 1736 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS irc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Run 3 waited 45 minutes for the machine's lock behind the top's run and then
took 30 minutes, most of it in the DRC with the extra rules. Nothing is left
on the pending list for the partition.

Configuration
-------------

``test_mode`` is listed under ``[[allow]]`` as an unread input, as it bypasses
the top's reset synchronizer and the partition has none. No ``[[crossing]]``
entry is needed. ``rst_n`` arrives synchronized from the top and the
constraints time it by recovery and removal, so sign-off takes it as
synchronous, and the partition holds no synchronizer. The supplies are fed
over the 23 TopMetal1 pin shapes of each net, as the top's TopMetal2 straps
cross them every 16 um. The whole DRC ran, the extra rules too, in 31 minutes.

Figures
-------

The figures are those of run 3, equal to those of runs 1 and 2.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, bist
     - slow
     - +0.524
     - +0.208
   * - func, bist
     - typical
     - +1.630
     - +0.111
   * - func, bist
     - fast
     - +2.141
     - +0.050
   * - shift
     - slow
     - +12.276
     - +0.208
   * - shift
     - typical
     - +13.213
     - +0.111
   * - shift
     - fast
     - +13.724
     - +0.050

No endpoint misses, so the total negative slack is 0 in every mode and
corner. The worst setup path runs inside the gain updater's multiplier
(``factor_b[17]`` to ``partial_high[29]``), the worst hold path from
``sin_tdata[36]`` to its input register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - DRC markers, KLayout deck with extra rules
     - 0
   * - LVS: opens, shorts, port faults
     - 0, 0, 0 (133,334 instances, 43,090 nets, 356 ports)
   * - router's rule check, opens, shorts
     - 0, 0, 0
   * - antenna faults
     - 0
   * - cells placed, cell area, utilization
     - 42,565, 719,087 um2, 59.0%
   * - clock latency (mean, slow), skew, slew at typical
     - 1.477 ns, 0.111 ns, 65 ps
   * - registers at ports from the mean arrival, slow
     - 0.068 ns at most (limit 0.5)
   * - power at typical, workload run
     - 34.4 mW
   * - static IR drop, VDD and VSS
     - 0.053% (0.64 mV), 0.046% (limit 0.6%)
   * - wire, vias
     - 2.76 m, 325,898

Excerpt of the log of run 1::

   PASS  slack        63 of 63 items passed, 126 s
   PASS  gatesim      20 of 20 items passed, 544 s
   PASS  routing      6 of 6 items passed, 582 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  lvs          11 of 11 items passed, 779 s
   PASS  drc          3 of 3 items passed, 1880 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for irc_part: run once with --record, and commit it

Not checked
-----------

- The equivalence and RTL checks compare the layout with ``scan_en`` held low
  and leave ``scan_out`` out. 410 of 18,920 compare points of the RTL check
  rest on 20,000 random cycles. The chains are traced in the routed netlist
  (``irc_part_route.rst``). This run did not flush them in simulation.
  ``make scan-check`` does that since (``checks.rst``, Scan shift): all 16
  chains of the partition and 69 of the top shift 1,200 cycles at 40 ns in
  the routed netlists and pass.
- The DRC treats the SRAMs as black boxes and does not check density.
- The IR drop is static, with ideal supplies on the pin shapes.
