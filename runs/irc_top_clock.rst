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
repeaters on ``rst_n`` and buffer trees for the held test ports; the builder
then made 378 buffers where it had made 232.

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
     - 90 ps
   * - skew at the registers, slow / fast
     - 0.676 / 0.275 ns
     - 0.672 / 0.293 ns
     - 0.099 / 0.043 ns
     - 0.132 / 0.051 ns
   * - worst setup slack, slow, after repair
     - +0.560 ns
     - +1.779 ns
     - +0.778 ns
     - +2.060 ns
   * - worst hold slack, fast, after repair
     - +0.031 ns
     - +0.032 ns
     - +0.039 ns
     - +0.034 ns

Insertion delay after the tree, midway between the early and the late
arrival, on estimated wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers, slow (mean, range)
     - Registers, fast (mean, range)
     - Nets at double width
   * - ``clk``
     - 2.529 ns, 2.472 to 2.604
     - 1.217 ns, 1.194 to 1.246
     - 164
   * - ``hclk``
     - 0.305 ns, 0.302 to 0.308
     - 0.130 ns, 0.129 to 0.131
     - 1
   * - ``tck``
     - 0.627 ns, 0.625 to 0.632
     - 0.290 ns, 0.283 to 0.292
     - 8

The partition pins see ``clk`` at 1.13 to 1.26 ns (slow) and 0.62 to 0.70 ns
(fast), which with the tree inside them brings their registers into line with
the top's (``report_clock_skew -include_internal_latency``: 0.50 ns of setup
skew, of which 0.26 ns is uncertainty and most of the rest the 5% derates on
2.5 ns of latency).

Excerpt of the builder's report::

  [INFO CTS-0010]  Clock net "clk" has 780 sinks.
  [INFO CTS-0018]     Created 378 clock buffers.
  [INFO CTS-0016]     Fanout distribution for the current clock = 1:9, 2:6, 3:65, 4:117, 5:16, 8:2..
  [INFO CTS-0102]  Path depth 11 - 20
  [WARNING CTS-0912] The tree of clk has a skew of 90.2 ps, and routing may add 107.1 ps. That passes -max_skew.
  [INFO CTS-0010]  Clock net "hclk" has 49 sinks.
  [INFO CTS-0018]     Created 7 clock buffers.
  [INFO CTS-0010]  Clock net "tck" has 52 sinks.
  [INFO CTS-0018]     Created 14 clock buffers.

After routing and extraction the skew at the registers reads 0.311 ns (slow)
and 0.129 ns (fast), as the route in the channels lengthened some leaves
(``irc_top_route.rst``). Not checked here: flat timing through the
partitions, which sign-off does not judge either.
