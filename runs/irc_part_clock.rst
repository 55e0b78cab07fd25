Partition scan chains and clock tree
====================================

``make THREADS=2 route-part`` runs the scan stitching (``flow/stitch.tcl``)
and the clock tree (``flow/clock.tcl``) on the placed partition, working tree
on commit 24cd8ef, 21 December 2026. Both stages run on 8 threads. The clock
stage times the slow and the fast corner in one session.

Scan chains
-----------

The 5,770 scan flops are cut into 16 bands of 360 or 361 flops from south to
north. A chain runs east along the lower half of its band and back west along
the upper half, in columns of about four flops, so that both of its ends lie
near the scan ports on the west edge. The bands are matched to the chains in
the order of their ports. The partition holds no synchronizer, so no chain
end had to move. The 728 tie cells that held scan data low and the five
inverters and buffers that drove ``scan_out`` with a constant were taken
out, and the buffer at each ``scan_out`` port now takes the last flop of its
chain. Repair then added 126 buffers, six of them on flop outputs that had
gained a ninth load::

   scan flops                               5770
   chains                                     16
   synchronizer first stages                   0
   flop to flop, Manhattan                123222 um
   removed sg13g2_tielo                      728

``make equivalence-part`` now checks the stitched netlist, with ``scan_en``
held low and ``scan_out`` taken off both sides. It proved it equivalent to the
RTL in 10 s.

Clock tree
----------

The first trees were built on the stitched placement with leaves of eight.

.. list-table::
   :header-rows: 1

   * - Setting
     - Buffers
     - Levels
     - Latency (ps)
     - Skew (ps)
   * - SRAM clock pins left on ``clk``
     - 872
     - 6 to 9
     - 1031 to 1495
     - 465
   * - 160 um between buffers
     - 1435
     - 24 to 27
     - 1995 to 2046
     - 52
   * - 200 um between buffers
     - 1225
     - 19 to 22
     - 1896 to 1948
     - 52
   * - no distance set
     - 864
     - 7 to 8
     - 1485 to 1555
     - 70

Left on the clock, the SRAMs got a tree of their own, balanced by their
insertion delay, 465 ps away from their capture registers. The stage
therefore takes their clock pins off while the tree is built and then puts
each one on the leaf of its own capture registers (``rdata``, ``a_rdata`` or
``b_rdata``) whose buffer lies nearest to the pin. Leaves take seven
registers, so that the pin fits under the fan-out limit of 8. A set distance
between buffers only added levels of repeaters here, half a nanosecond of
latency and 400 to 600 buffers, so the tree builder places its own buffers.
The tree is held to 150 ps of skew. The 163 clock nets above the leaves are
routed at twice the width and spacing.

The ports then got their buffers (201 inputs, 150 outputs, ``rst_n`` by
hand), the constraints were read again with the tree built, and setup and
hold were repaired, hold with 0.03 ns in hand and 0.1 ns more at the SRAMs.
The scan enable tree, sized for a constant, missed setup by 2.7 ns at 3,230
scan enable pins until it was sized up. Hold repair added 371 buffers::

   worst setup slack, slow                          0.309 ns
   worst hold slack, fast                           0.032 ns
   clock insertion delay, slow, least               1.352 ns
   clock insertion delay, slow, most                1.589 ns
   clock skew, slow                                 0.237 ns
   clock insertion delay, fast, least               0.597 ns
   clock insertion delay, fast, most                0.696 ns
   clock skew, fast                                 0.099 ns
   clock buffers and inverters                        994
   clock nets at double width and spacing             163

The latencies and skew are read at the register and SRAM clock pins with the
5% early and late derates, early against late, so they are wider than the
tree's own 64 ps. The tree reaches the two clock gates about 0.8 ns before
their registers, by design.

Routing, extraction and the sign-off corners were not checked at this stage
and follow in ``irc_part_route.rst`` and ``irc_part_signoff.rst``. The
chains have not been flushed in simulation, and sign-off does not trace
them. The routing stage traces them in the netlist.
