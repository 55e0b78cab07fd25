Antennas of the merged top GDS, strict reading
==============================================

Sign-off's antenna check reads the router's database, where the partition is
an abstract without gate or diffusion areas, and the kit's antenna deck gives
a net credit for a diode even where only a higher metal joins the diode to
the gate. A copy of the kit's deck (``libs.tech/klayout/tech/drc/rule_decks/
antenna.drc``), made at run time outside the repository, drops that credit:
each metal and via ratio counts as if the net had no diode unless the diode
lies on the layers below, and the diode-presence flag is held at zero. It ran
once in KLayout on the merged GDS of the top, partitions and SRAMs included.
A ratio up to 220, against the kit's 200, may stand.

.. list-table::
   :header-rows: 1

   * - GDS
     - Layout
     - Wall time
     - Items
   * - ``build/irc_top/final.gds``, md5 ``049a2d3e...`` of top-signoff-6
     - the layout before the clock tree was rebuilt
     - 27 min 50 s
     - 0
   * - ``build/irc_top/final.gds``, md5 ``de65edf7...``
     - the layout of commit 1bad4c7 (rebuilt tree, sequencer change)
     - 19 min 49 s
     - 0
   * - ``build/eco/final.gds``, md5 ``91487693...``
     - ECO 1's top of release 1.3, on the spare-cell layout (antenna-eco1-1,
       ``make antenna-eco1``, the development build at commit 60388cc)
     - 18 min 59 s
     - 0

ECO 2 has no GDS in release 1.3, so ``make antenna-eco2`` was not run on it.
A first run of ``make antenna-eco1`` took 25 min and wrote no report, as the
deck opened its report path from the GDS's folder; the target now passes a
full path.

The second GDS was streamed from the routed DEF with md5 ``21560a25...``,
the same DEF that the closing run built from a clean checkout; the GDS files
themselves differ in the date that KLayout writes into their header.

No ratio over the limit was reported on any layer from Metal1 to TopMetal2 or
on any via, so nothing needed repair. The runs used 3.3 GB. Not run: the same
reading on the partition's own GDS alone, which the merged GDS contains four
times.

ECO 2's merged GDS of release 1.4
---------------------------------

antenna-eco2-1, ``make antenna-eco2`` in the release build (release-14) on
``build/eco2/final.gds`` (md5 ``08e83b31...``, the file that ``make
masks-eco2`` compared): 0 items, none standing up to a ratio of 220 and none
failing, in 19 min 21 s. A first run on a copy of the same GDS, with
``BUILD`` given as an absolute path, went through every rule in 22 min and
wrote no report and the target failed on it, as it must. The cause was in
the make rule, not the deck: it handed the deck ``$(abspath $@)`` before make
had put the file name in, so an absolute ``BUILD`` came out as the working
folder with the absolute path appended. The rule now names the report by its
full path. antenna-abs-1 ran ``make antenna-eco2`` with an absolute ``BUILD``
on a copy of the same GDS (md5 ``08e83b31...``): the report was written where
the target looks for it, 0 items, in 19 min 12 s.
