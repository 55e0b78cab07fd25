Spare cells in both levels, release 1.3
=======================================

Release 1.3 puts spare cells into the base layout of both levels
(``flow/spares.tcl``, ``doc/flow.rst``, Spare cells), so that a late fix can
be made in metal. The RTL, outlines, pins, grid and constraints are release
1.1's. The layout of every level changes, so both levels were closed again
and ECO 1 made again on the new top. The runs below were made in the
development build; the release figures are those of release-13
(``runs/runs.rst``).

Placement
---------

A group of 14 gates, each with its own tie cell, stands in every 200 um
square that holds a register. The first trial asked for 20 registers in a
square and left the registers along the partition's east edge 321 to 358 um
from the nearest spare; with one register the partition has 45 groups and
the largest distance is 216 to 237 um.

spares-1, ``make spares-check`` on both routed levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare gates
     - Area with tie cells
     - Largest register distance, by kind
   * - ``irc_part``
     - 45
     - 630
     - 13,880 um2
     - 216 um (``a22oi``) to 237 um (``sdfrbp``)
   * - ``irc_top``
     - 44
     - 616
     - 13,572 um2
     - 130 um (``nand2``) to 176 um (``sdfrbp``)

``make spares-check-bad`` failed the check on a partition copy with one
spare input open and on one with that input moved onto a neighbour's tie net,
as it must.

Faults found and fixed
----------------------

- The tie nets first took their tie cells' names. Sign-off's parasitics
  check then failed 472 nets of the partition, since the extracted file
  names a node of such a net as a pin of the cell (``spare_6_13_tie:29``).
  The nets are now ``spare_G_K_low``.
- The partition's clock port came out of the tree builder rooted at an
  inverter, which the port-buffer check did not accept. An inverter now
  counts as the port's buffer.
- The stitching, its checks and ECO 1's patch counted the spare flops as
  scan flops in no chain. They now leave ``spare_*`` out, and so does the
  scan check's count of scan flops (5,770 in chains against 5,815 counted).
- The IR check's workload case stopped on 93.5% of the top's registers with
  activity: the spare flops are not in the RTL run. They are now set to no
  activity.
- One global placement of the top left a register of ``u_mbist`` 180 um
  inside ``u_part0``, where the reset tree found no free area. The top is now
  legalized right after global placement.

Clock
-----

The spare flops hang on ``clk``, so the partition's tree grew to 5,815 sinks,
and its registers now sit 1.212 ns behind its clock pin at the slow corner,
where the top's trims still assumed 1.372 ns. In top-spares-1 the whole die's
``clk`` skew read 0.365 ns. With ``PART_CLOCK_INSERTION`` at 1.212 ns three
partitions take a trim buffer and the skew falls back.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Release 1.1 (closing-2)
     - top-spares-1 (trims at 1.372 ns)
     - top-spares-2 (trims at 1.212 ns)
   * - ``clk`` at every register of the die
     - 2.593 to 2.814 ns, 0.221 ns
     - 2.775 to 3.140 ns, 0.365 ns
     - 2.893 to 3.134 ns, 0.241 ns
   * - ``clk`` at the top's registers
     - 0.134 ns
     - 0.187 ns
     - 0.170 ns
   * - top setup, sign-off
     - +2.561 ns
     - +1.579 ns
     - +1.754 ns
   * - top hold, fast, sign-off
     - +0.087 ns
     - +0.080 ns
     - +0.082 ns

ECO 1 made again
----------------

``make eco`` on the new top first missed setup by 0.156 ns and the slew limit
by 0.021 ns at sign-off (eco1-spares-1) where its own extraction read +0.198
ns: sign-off takes 1.12 times the rules' capacitance at the slow corner, and
the changed paths run over 1 to 2 mm of wire on small cells. Three changes
followed, each in ``flow/eco/``: setup is repaired with 0.5 ns in hand; a net
that the change stretches over 1 mm gets a repeater half way at placement (50
of them); and after the repair a net whose load reads over 0.8 ns of slew has
its new driver sized up or a buffer beside its released driver (14). The
repair's slew margin alone changed nothing: raised from 20% to 60% it left
the same nets. The flow's worst slew fell from 0.95 to 0.86 ns. The bound on
rerouted nets now counts every cell that the flow adds (1,860; sign-off
counted 1,773).

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-spares-1
     - eco1-spares-4
   * - setup, slow, sign-off
     - -0.156 ns
     - +0.934 ns
   * - worst slew, sign-off
     - 1.041 ns (limit 1 ns)
     - under 1 ns
   * - cells added, removed
     - 342, 285
     - 510, 285
   * - verdict
     - FAIL: slack, electrical
     - 31 passed; goals failed on the old bound, then passed

Own checks of the base
----------------------

checks-spares-1, on top-spares-2: reset, scan (16 and 69 chains), March
through the TAP with its three stuck-cell runs, floorplan (partition 59.6%
routed), exchange latency (3 cycles), spares, flat timing (setup +0.390 ns,
hold +0.082 ns) and the clock report pass. The IR check fails on one figure:
the top's own share of the VDD drop is 1.254% against its 1.25%, at a
``sg13g2_buf_16`` of the ``clk`` trunk (``clkbuf_8_1_0_clk``) in the 40 um
channel between ``u_part0`` and ``u_part1``. Release 1.1 read 1.167% there.
The workload's power rose 1.8% with the spare flops' clock pins and the
larger tree, and the trunk buffer moved into the channel. The sum of both
levels (1.311%) and the flat die (1.210%) stay within 2.0%. It is listed as a
miss of release 1.3; a strap across that channel or a trunk buffer moved to
the notch strip would cure it, and neither was tried.

Release 1.4: corridor repeaters, unit groups and the misses cured
------------------------------------------------------------------

ECO 2 stopped on release 1.3's top because no spare stood between its units
(``runs/irc_top_eco2.rst``). Release 1.4 adds repeater sites on every
corridor and groups beside the units (``doc/flow.rst``, Spare cells). The
runs below are in scratch and development builds of the same commits; the
release build made the same routed DEFs of the top and of ECO 1 and ECO 2,
byte for byte (release-14).

- corridors-1: two ``buf_4`` a site. ECO 2's plan chained its crossing nets
  over the sites, and its repair ended with one pin over the slew limit
  where release 1.3's had 16.
- corridors-2: four a site. ECO 2 closed, then its third edit (reset pins
  held high) brought seven crossing nets; the westmost site ran out, and a
  hop from the channel between ``u_part0`` and ``u_part1`` found no buffer
  that shortened the Manhattan way to the control column. Hops are now
  measured round the partitions.
- corridors-3: eight a site, the release's. ECO 2 closes with no pin over a
  limit (eco2-2).

The top's base then carries 65 sites and 15 unit groups more than release
1.3's, 1,346 spare gates in 29,520 um2 (spares-2), and the longest stretch of
any corridor without a spare buffer is 337 um against the pitch of 400 um.
Removing the one site of the north strip that alone opens a stretch over the
pitch makes the check fail (``make spares-check-bad``): 689.8 um from x
2,678 to 3,368 um. The top's utilization is 89.5% with spares and 89.3%
without; its setup slack at sign-off is +1.473 ns and hold +0.063 ns.

The top's own share of the VDD drop. Release 1.3's worst top cell was the
trunk buffer ``clkbuf_8_1_0_clk`` (``sg13g2_buf_16``) in the channel between
``u_part0`` and ``u_part1``, 15.04 mV against about 12 mV on the rows around
it. The IR map shows the drop local to the buffer's two rails, and the grid
shows why: each rail meets a TopMetal1 strap through a single-cut stack of
four 20 ohm vias, and the buffer's current shares two such stacks. A strap
across the channel would not shorten that path. Two more stacks beside each
stack within a strap pitch of a trunk buffer of drive 8 or 16, 282 stacks at
34 buffers, bring the worst top cell to 12.85 mV: 1.070% of VDD against
1.25% (ir-check on release-14), the sum of both levels to 1.128% and the flat
die to 1.075%.

ECO 1's die skew. Release 1.3's ECO 1 hung its two new flops on a leaf with
room 240 um away, whose branch made them and the leaf's other sinks 78 ps
later than the base's latest register. In release 1.4 each new flop moves
among the sinks of the leaf it takes, so it arrives with them. Its data net
then ran 1.9 mm from a ``nor3_1``, which read 1.047 ns of slew at sign-off in
a development run (ECO 2's sign-off on that ECO 1); ECO 1's repair now puts a
``buf_8`` beside a new gate with no larger size on a net over 0.8 ns.
ECO 1's die ``clk`` skew is 2.420 to 2.675 ns, 0.256 ns (release 1.3: 0.317 ns, release 1.2: 0.242
ns).
