ECO 1 on the routed top
=======================

The change of ``eco/change.rst`` (``BIST_START`` and ``BIST_RESULT`` over
AHB-Lite, a start input of ``irc_mbist``) was brought into the routed top of
release 1.1 by ``make eco`` (``flow/eco.mk``, scripts in ``flow/eco/``),
without a new placement or route of the top. The partitions, their GDS and
views are the released ones. Each run read the released build in
``build/irc_top`` and ``build/irc_part`` and wrote its own build folder.
Place and route ran on four threads.

The stages are the patched RTL, its synthesis as the top's, the netlist of
the released layout, the plan, the patch of the routed database, the
placement of the new cells with every other cell locked, the incremental
route, repair on the extracted wires, antennas, fill and checks, the merged
GDS, the figures against the released DEF, and the equivalence of the patched
routed netlist against the patched RTL.

Test patch, eco-test
--------------------

Before ``eco/irc_top.patch`` existed, a small patch of
``rtl/irc_ahb_regs.sv`` tried the machinery: ``ID_VALUE`` 0x49524302, a new
``hclk`` register that toggles on each ID read and shows in bit 31 of the
next one, and a new ``clk`` register written and read in ``FLAGS[1]``. The
plan found the four registers whose function changed (``host_data[0]``,
``[1]``, ``[31]`` and ``core_rdata[1]``) and the two new ones::

  endpoints whose cone differs in structure       299
    pins of them with the same function           295
  changed registers                                 4
  new registers                                     2
  cone nets taken from the routed layout           19
  new cone cells                                   25
  routed cells that the sweep removes              17

With the placement and repair of eco-3 below, the patched top routed with
no marker, no antenna fault and no wiring fault, 37 cells added and 17
removed, none of the released cells moved or resized, +2.242 ns of setup
(slow) and +0.085 ns of hold (fast) on the extracted wires, and its netlist
proved equivalent to the patched RTL. The released netlist against the same
reference was found not equivalent (exit 1), as it must be. From an empty
build folder the whole ECO took 137 s, 116 s of it the GDS.

Structure alone
~~~~~~~~~~~~~~~

Synthesis of the patched RTL rebuilds logic far from the change. The TAP's
decode, whose RTL is untouched, came out as other gates, and 299 endpoints
differed in structure for a change of six registers. Taking them all would
have put 1,246 gates into the routed top. A pin whose cone differs in
structure now keeps its routed cone where both cones compute the same
function of the same leaves, checked on every pattern of up to 16 leaves and
otherwise proved by the SMT solver. The structural counts stay in the plan.

Held padding and tie nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The first repair on the extracted wires put 261 delay cells on ends far from
the change, which met the 0.08 ns hold margin but were padded again for
coupling, and 8 buffers behind the released tie cells at the partitions'
constant pins. Ends that meet the hold margin now get no more padding, and
the released tie nets are held while the repair runs. The repair then added
18 cells, and 7 once the new cells stood as in eco-3.

Real patch, eco-1 to eco-3
--------------------------

The change touches 63 registers in ``u_ahb_regs`` and ``u_mbist`` and adds
``u_ahb_regs.bist_start`` and ``u_mbist.host_start_q``. The read multiplexer
of ``core_rdata`` was rebuilt by synthesis, so that 64 ``cfg_rdata`` pins of
the four partitions feed new gates.

eco-1
~~~~~

Each new gate stood at the mean place of the cells that it meets. A chain of
small gates between ``u_mbist`` in the middle of the die and ``core_rdata``
in the control column spread out along the way, one long wire at each stage.
Before repair the extracted setup slack was -18.7 ns, the detailed route
took 273 s, and the repair added 248 cells and left +0.215 ns.

eco-2
~~~~~

A new gate now stands at the mean place of the endpoints that it feeds, so a
cone gathers in front of its registers and only the wires from its leaves
run far, and the leaves join the nearest copy of their signal. Before repair
the slack was -1.59 ns, the route took 51 s and the repair added 230 cells.
The old read multiplexer's repeaters were inverter pairs, which the patch
took for other signals, so they went with the old cone and 36 new gates sat
on the partitions' own pins.

eco-3
~~~~~

A leaf's copies now include the nets behind an even number of inverters. The
released inverter pairs behind the ``cfg_rdata`` pins stayed and took 21 of
the new gates, 113 fewer cells went, and the repair added 150.

.. list-table::
   :header-rows: 1

   * - Figure
     - released
     - eco-1
     - eco-2
     - eco-3
   * - cells added, removed
     -
     - 616, 453
     - 596, 434
     - 495, 321
   * - cells resized, moved
     -
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets rerouted
     -
     - 1,162
     - 944
     - 717
   * - setup slack before repair, slow
     -
     - -18.736 ns
     - -1.591 ns
     - -0.012 ns
   * - worst setup slack, slow
     - +2.623 ns
     - +0.215 ns
     - +1.844 ns
     - +1.465 ns
   * - worst hold slack, fast
     - +0.090 ns
     - +0.084 ns
     - +0.088 ns
     - +0.088 ns
   * - ``clk`` skew at the registers, slow, fast
     - 0.141, 0.100 ns
     - 0.142, 0.103 ns
     - 0.121, 0.141 ns
     - 0.130, 0.111 ns
   * - route, repair
     -
     - 273 s, 90 s
     - 51 s, 10 s
     - 33 s, 8 s
   * - ECO stages in all
     -
     - 635 s
     - 221 s
     - 189 s

eco-3 is the result. Its worst setup path runs from ``u_part2/cfg_rdata[1]``
through the released inverter pairs and four repeaters of the repair to
``u_ahb_regs.core_rdata[1]``, about 5 mm. The two new registers are on
``clk`` and stitched at the end of chain 65, which holds 196 flops, and take
their clock from one new leaf buffer on the parent net of the nearest leaf,
as the leaves near them had no room under the fan-out limit. The design
area that the flow reports grew by 1,557 um2, to 10.31 mm2. Figures of eco-3
(``build/eco/eco_figures.txt``)::

  cells added                                        495
  cells removed                                      321
  cells resized                                        0
  cells moved                                          0
  nets rerouted                                      717
  worst setup slack, slow                          2.623     1.465
  worst hold slack, fast                           0.090     0.088
  routing rule markers                                 0
  antenna violations                                   0
  wiring faults                                        0
  Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 4


Release 1.2: closing-3 and release-eco-1
----------------------------------------

closing-3 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit d7250d4 with an empty ``build/``: release 1.1's layout of both levels
rebuilt (equal to closing-2's), their whole sign-off runs, the own checks,
then ``make eco`` on that routed top, the ECO's whole sign-off and
``make eco-checks``. The ECO stage gave the figures of eco-3 and eco-int
above to the last digit. ``signoff run signoff/irc_top_eco.toml --release``
on the same build is release-eco-1.

The frozen figures of the sign-off's own count, against the goals written
from the patch report (``signoff/irc_top_eco.frozen.toml``):

.. list-table::
   :header-rows: 1

   * - Figure
     - closing-3
     - Goal
     - Reason of the bound
   * - cells_added
     - 479
     - at most 642
     - twice the 321 cells of the new cones that synthesis made
   * - cells_removed
     - 321
     - excepted by name
     - the old cones' cells
   * - cells_resized
     - 0
     -
     -
   * - cells_moved
     - 0
     - 0
     - every released cell is locked while the new ones are placed
   * - nets_rerouted
     - 1,511
     - at most 1,526
     - twice the 418 nets whose pins the patch changes and the 345 nets of
       the added cells

The flow counts 495 added cells and 717 rerouted nets: it counts the 16
diodes and buffers of the antenna and leaf steps as added, and only the nets
whose wires it destroyed as rerouted, where sign-off counts every net whose
wiring differs, neighbours that the detailed router moved included.

Before and after, sign-off's figures (closing-3, ``irc_top`` against
``irc_top_eco``), slack in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - released top
     - patched top
   * - setup, func and bist, slow / typical / fast
     - +2.561 / +3.168 / +3.312
     - +0.989 / +3.155 / +3.311
   * - hold, func and bist, slow / typical / fast
     - +0.291 / +0.161 / +0.087
     - +0.285 / +0.158 / +0.085
   * - setup, shift, slow / typical / fast
     - +3.055 / +3.218 / +3.312
     - +3.053 / +3.217 / +3.311
   * - hold, shift, slow / typical / fast
     - +0.291 / +0.161 / +0.087
     - +0.285 / +0.158 / +0.085
   * - flat timing, worst setup (slow) and hold (fast), every mode
     - +0.523, +0.087
     - +0.523, +0.086
   * - ``clk`` at every register of the die, slow; top registers
     - 2.593 to 2.814 ns (0.221); 0.134
     - 2.595 to 2.837 ns (0.242); 0.141
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - sign-off IR drop, power
     - 0.780%, 144.74 mW
     - 0.780%, 144.78 mW
   * - own IR drop at 1.25 times peak, top VDD / VSS; flat die worst
     - 1.167% / 1.092%; 1.175%
     - 1.167% / 1.092%; 1.175%
   * - current density, worst against its limit
     - 0.765
     - 0.765
   * - cells of the top's own synthesis; placed cells; cell area
     - 2,812; 9,497; 147,405 um2
     - 2,872; 9,671; 148,962 um2
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20, drawn over the patched RTL
   * - scan chains; March checks
     - 69 chains; through the TAP
     - 69 chains (chain 65 196 flops); through the TAP and over AHB-Lite,
       each with its three stuck cells (0x000026, 0x010006, 0x400006)
   * - run time
     - 277 s of flow stages for both levels from empty, and the
       partition's whole sign-off that the top's flow waits for
     - 166 s for the ECO stages, 117 s of them the GDS merge

The setup slack at the slow corner fell by 1.57 ns in sign-off, against
1.16 ns in the flow's own timing. The worst path is the new read
multiplexer's, from a partition's ``cfg_rdata`` pin to
``u_ahb_regs.core_rdata``; synthesis rebuilt that multiplexer, so its gates
now stand near the core half's registers and reach the partitions' pins over
about 5 mm. The new leaf buffer of the two new flops raised the top's
register skew from 0.134 to 0.141 ns and the whole die's from 0.221 to
0.242 ns at the slow corner, within the 0.25 ns of the clock target.

Not run
-------

The strict antenna deck (``runs/antenna.rst``) was not run on the patched
GDS; sign-off's antenna check passed. The own IR check takes its workload
activity from release 1.1's RTL bench run, since the change adds no
functional load. No run holds ``trst_n`` low with ``tck`` stopped (review
finding E6). ``hresetn`` before the ``C1`` of a waiting ``BIST_START`` write
is not run (E4).
