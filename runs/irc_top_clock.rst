Top clock trees
===============

``clk`` enters at the middle of the north edge and drives a tree to 780
sinks: the four partitions' clock pins and 776 registers of the top, in the
control column, the fences of the stripe input registers along the north
edge and at the top of the east strip, the exchange stages in the channels,
the east strip and the strip under ``u_part3``, and the reset synchronizer on
the spine in the notch strip. The partitions' models give the tree inside
each partition (``min_clock_tree_path`` and ``max_clock_tree_path``, 1.22 to
1.63 ns at the slow corner and 0.52 to 0.73 ns at the fast one), and the
builder balances the partition pins against the registers by it. Leaves take
eight sinks at most, IHP's fan-out limit, and every net above the leaves,
from the port on, has the rule ``clock_trunk`` of double width and spacing.
``hclk`` (49 registers of the AHB half) and ``tck`` (52 TAP registers) get
trees of their own in the control column; neither is small enough to be left
without one.

Three runs decided the stage. In the first the builder looked at the data
paths, and the skew among the top's registers came out at 0.67 ns, most of it
on the exchange registers in the channels. Built without regard to the data
paths, the tree kept that skew: the fences of those registers had pushed
their leaf buffers 200 to 400 um out of the fenced stretch and back, so that
a leaf wire ran the length of the fence. The fences are now taken off once
placement is done, and the tree is built for balance alone; the repairs meet
timing on it. The last column is the same stage on the final placement, with
repeaters on ``rst_n``, buffer trees for the held test ports, delay cells
at the partitions' scan inputs and the strengthened supply grid; the builder
made 330 buffers for ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Data paths seen, fences kept
     - Balance alone, fences kept
     - Balance alone, fences off
     - The same on the final placement
   * - skew of the tree, builder's estimate
     - 670 ps
     - 614 ps
     - 74 ps
     - 81 ps
   * - skew at the registers, slow / fast
     - 0.676 / 0.275 ns
     - 0.672 / 0.293 ns
     - 0.099 / 0.043 ns
     - 0.102 / 0.048 ns
   * - worst setup slack, slow, after repair
     - +0.560 ns
     - +1.779 ns
     - +0.778 ns
     - +1.997 ns
   * - worst hold slack, fast, after repair
     - +0.031 ns
     - +0.032 ns
     - +0.039 ns
     - +0.040 ns

Insertion delay after the tree, midway between the early and the late
arrival, on estimated wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers, slow (mean, range)
     - Registers, fast (mean, range)
     - Nets at double width
   * - ``clk``
     - 2.556 ns, 2.514 to 2.615
     - 1.216 ns, 1.190 to 1.238
     - 114
   * - ``hclk``
     - 0.304 ns, 0.301 to 0.307
     - 0.130 ns, 0.128 to 0.131
     - 1
   * - ``tck``
     - 0.629 ns, 0.627 to 0.634
     - 0.288 ns, 0.282 to 0.291
     - 8

The partition pins see ``clk`` at 1.16 to 1.32 ns (slow) and 0.61 to 0.69 ns
(fast), which with the tree inside them brings their registers into line with
the top's (``report_clock_skew -include_internal_latency``: 0.50 ns of setup
skew, of which 0.26 ns is uncertainty and most of the rest the 5% derates on
2.5 ns of latency).

Excerpt of the builder's report::

  [INFO CTS-0010]  Clock net "clk" has 780 sinks.
  [INFO CTS-0018]     Created 330 clock buffers.
  [INFO CTS-0016]     Fanout distribution for the current clock = 1:7, 2:11, 3:62, 4:122, 5:14, 7:1..
  [INFO CTS-0102]  Path depth 11 - 20
  [WARNING CTS-0912] The tree of clk has a skew of 80.5 ps, and routing may add 106.3 ps. That passes -max_skew.
  [INFO CTS-0010]  Clock net "hclk" has 49 sinks.
  [INFO CTS-0018]     Created 7 clock buffers.
  [INFO CTS-0010]  Clock net "tck" has 52 sinks.
  [INFO CTS-0018]     Created 14 clock buffers.

The routes round the partitions lengthen some branches of the ``clk`` tree
that the builder drew straight, most of all those into the exchange stages in
the channel west of ``u_part2``, the most crowded place of the die: on the
global routes the skew among the top's registers is 0.555 ns (slow). The
route stage evens the trees out twice, on the global routes and on the
extracted detailed routes, which are then routed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Global routes, before / after
     - Detailed routes, before / after
   * - supply grid of 2.2 um TopMetal1 every 30 um
     - 0.65 / 0.22 ns
     - 0.45 / 0.13 ns (54 cells changed)
   * - final, 4 um TopMetal1 every 16 um
     - 0.555 / 0.160 ns
     - 0.542 ns; the round changed 103 cells and was not kept

In the final run the evening out on the detailed routes kept no round for
``clk``: rerouted, its changes did not lower the skew, and the wider supply
straps had left the channel west of ``u_part2`` fewer tracks. Two more
settings (timing seen, a slew target) kept no round either. The routed trees
end here:

.. list-table::
   :header-rows: 1

   * - Clock
     - Routed, slow: mean (range), skew
     - Routed, fast: mean (range), skew
   * - ``clk``
     - 2.960 ns (2.669 to 3.211), 0.542 ns
     - 1.250 ns (1.118 to 1.337), 0.218 ns
   * - ``hclk``
     - 0.305 ns, 0.004 ns
     - 0.129 ns, 0.002 ns
   * - ``tck``
     - 0.779 ns, 0.028 ns
     - 0.337 ns, 0.007 ns

The latest register is ``u_edge_xchg.east_data[1][2][11]`` in that channel.
Setup at the routed top is +2.118 ns (slow) and hold +0.060 ns (fast), so the
skew costs no slack that sign-off judges; it is left open. 123 nets above the
leaves carry the trunk rule. Not checked here: flat timing through the
partitions, which sign-off does not judge either.

Skew after the widened grid
---------------------------

The routed tree above spread ``clk`` over 0.544 ns at the registers of the
die (2.740 to 3.284 ns at the slow corner, flat clock report of
top-signoff-6), against 0.232 ns before the grid was widened. Two groups made
it: 29 exchange registers in the channel west of ``u_part2`` at 2.74 ns, fed
through a chain of seven ``sg13g2_buf_1`` that the evening out on the global
routes had added, and 37 exchange registers in the strip under ``u_part3`` at
3.27 ns, at the end of a 2,000 um trunk on Metal5. The partitions' pins came
at 1.54 to 1.75 ns. The trunk does not detour round the straps: its stages
are 250 to 890 um, mostly on Metal4 and Metal5, and sinks were not regrouped.
The cause is in the wire values the trees were built and evened out on:

- The stages before routing estimate wires with the platform's values. On the
  routed layout, the same two leaves read 3.529 and 3.474 ns on the global
  routes with those values, 3.238 and 2.741 ns with the kit's extraction rules,
  and 3.372 and 2.802 ns extracted. The padding chain reads 0.5 ns too slow
  against the trunk, and the tree balanced on it came apart once extracted.
- The platform sets each via from Via1 to Via4 to 2 ohms, a tenth of the
  technology LEF's 20 ohms, and the database keeps that value, so the flow's
  own extraction used it too. On one repair buffer's input the flow read
  0.55 ns of slew where sign-off, with the LEF's values, read 1.32 ns.
- The builder balances each partition's pin by the partition's timing model,
  and the evened-out trees left the partitions' registers 0.08 to 0.17 ns
  before the top's.

Fixes, in ``flow/top/setup.tcl`` and ``flow/top/route.tcl``: from the clock
trees on, estimates use the kit's extraction rules and the LEF's via values;
the last evening out on the extracted routes, which had kept no round in any
run, is gone; after the evening out on the global routes each partition's
pin whose registers come early gets a buffer sized on those routes, with the
partition's own insertion from its pin (1.372 ns at the slow corner, flat
clock report) counted in. Slew and hold are repaired with 20% and 0.08 ns in
hand. The partition's timing models are now written from its sign-off
parasitics (``runs/views.rst``).

Register arrivals of ``clk`` at the slow corner on each routed layout,
extracted by the flow; the partitions' registers from their pins plus 1.303
to 1.414 ns, their spread behind the pin in the flat timing:

.. list-table::
   :header-rows: 1

   * - Layout
     - Top's registers (ns)
     - Partitions' pins (ns)
     - Die, estimated (ns)
   * - top-signoff-6, platform's values
     - 2.740 to 3.284
     - 1.540 to 1.750
     - 0.544
   * - rules from the trees on
     - 2.809 to 2.923
     - 1.377 to 1.404
     - 0.243
   * - and partition pins trimmed
     - 2.796 to 2.924
     - 1.457 to 1.490
     - 0.163
   * - and the models from sign-off's parasitics
     - 3.097 to 3.255
     - 1.740 to 1.812
     - 0.212
   * - and the LEF's via values
     - 2.386 to 2.572
     - 1.066 to 1.116
     - 0.203

On the last layout sign-off's slack, electrical and clocks checks pass (run
top-clock-8 below): setup +1.963 ns, hold +0.081 ns, where the flow read
+0.083 ns; with the platform's via values the flow had read +0.079 ns and
sign-off -0.008 ns on a scan path, and 16 slews over 1 ns that the flow did
not see.

The closing run closing-1 built the same layout from a clean checkout
(commit 57bf02d, routed DEF identical to top-route-3's). Its clock report,
on sign-off's parasitics, with the partitions' netlists and parasitics in the
flat view:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Slow: range, skew
     - Fast: range, skew
   * - the top's 776 registers
     - 2.680 to 2.814 ns, 0.134 ns
     - 1.181 to 1.305 ns, 0.124 ns
   * - the partitions' clock pins
     - 1.260 to 1.379 ns
     - 0.638 to 0.715 ns
   * - every register of the die, 23,856 (flat)
     - 2.593 to 2.814 ns, 0.221 ns (0.544 before)
     - 1.181 to 1.332 ns, 0.151 ns (0.240 before)

Flat hold at the fast corner is +0.087 ns (+0.044 ns before, on the exchange
into ``u_part1``), flat setup +0.523 ns at the slow corner, inside the
partitions as before. Insertion at the top's registers is 2.754 ns (slow) and
1.264 ns (fast) on average, against 3.070 and 1.272 ns before. Every clock
net above the leaves carries the trunk rule, which the route stage checks.
