Partition routing
=================

``make THREADS=2 route-part gds-part`` routes the partition from the clock
stage (``flow/route.tcl``, 8 threads), writes ``build/irc_part/final.odb`` and
``final.def``, streams ``final.gds`` with KLayout (``flow/gds.py``) and draws
the pictures. Working tree on commit 24cd8ef, 21 December 2026.

Global route
------------

Signals route on Metal1 to Metal5. Metal1 and Metal2 keep 65% of their
capacity in hand for pin access, Metal3 50% and Metal4 and Metal5 15%, set
just before the global route so that placement never read them. The first
routes overflowed on 1,272 gcell edges, and four more rounds cleared them
all::

   overflow of the first routes    1859 tracks on 1272 gcell edges
   final                           0 on every layer, 26.9% of the capacity used
   tightest area                   (158.4, 950.4) to (187.2, 979.2) um, 82%

Timing on the global routes missed hold at the fast corner at 13 endpoints,
by 0.042 ns at worst at a data pin of ``u_red``. Repair there added 188 hold
buffers and routed the changed nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - After repair
     - Extracted, final
   * - worst setup slack, slow
     - +0.660 ns
     - +0.719 ns
     - +0.559 ns
   * - worst hold slack, fast
     - -0.042 ns
     - +0.056 ns
     - +0.051 ns
   * - total negative hold slack, fast
     - -0.295 ns
     - 0
     - 0

Detailed route
--------------

One antenna diode went in on the global routes. The detailed route started
with 15,673 violations, mostly Metal2 shorts and spacing, and ended the first
repair pass with none. The router's own antenna cure then bridged 90 nets and
the route stayed clean. Plain fill cells (``sg13g2_fill_1`` to ``_8``, no
decap) filled 90,764 gaps. Final checks, from ``route_timing.txt``::

   worst setup slack, slow                          0.559 ns
   worst hold slack, fast                           0.051 ns
   clock skew, slow                                 0.267 ns
   routing rule markers                                 0
   antenna violations                                   0
   wiring faults                                        0
   rings of wire through a pin                          1

Traced in the routed netlist (``flow/chains.tcl``), every chain runs from its
``scan_in`` through its 360 or 361 listed flops to its ``scan_out``. Repair put
up to four inverters on a chain, always in pairs between two flops, so no bit
shifts inverted.

The ring is one Metal1 wire that meets the output pin of an inverter twice.
It joins nothing new, and sign-off's trace finds no open or short. Wire is
2.76 m (Metal2 0.71, Metal3 0.96, Metal4 0.61, Metal5 0.41 m) with 325,898
vias. The core rows are 59.3% full before fill.

GDS
---

KLayout reads the DEF with every LEF named by its full path and takes each
cell from the kit's GDS, the two SRAMs too. The stage fails on a cell without
a layout, a pin shape that no metal covers and a port without its label. With
the two-port SRAM's GDS left out it stopped on
``RM_IHPSG13_2P_512x32_c2_bm_bist has no cell layout``. The file is written
without time stamps, and two runs gave the same md5 sum.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - scan chains
     - 1.0
   * - clock tree and repair
     - 17.9
   * - global and detailed route, fill, checks, extraction
     - 14.3
   * - GDS
     - 32 to 44
   * - picture, small copy
     - 7.1, 3.4
   * - partition views (abstract, slow, typical, fast)
     - 0.5, 4.9, 5.7, 6.7

.. image:: irc_part_route.png
