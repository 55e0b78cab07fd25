ECO 2 in metal on the spare cells
=================================

ECO 2 (``eco/change2.rst``) makes ``ID`` read 0x49524302, adds the sticky
``FLAGS[1]`` and takes the core half's read data register out of reset, so
that a read that ``rst_n`` meets after the core half has answered carries its
word. Its RTL and bench are the patch ``eco/irc_top_eco2.patch``, applied
after ECO 1's. ``make eco2`` (``flow/eco2.mk``, ``flow/eco2/``) makes it in
metal alone on ECO 1's routed top of release 1.4, whose top carries the
corridor repeaters and unit groups (``doc/flow.rst``, Spare cells).

Release 1.5
-----------

release-15 makes ECO 2 again on ECO 1's top of release 1.5, whose base has
the clock gates (``doc/specification.rst``, Clocking), with the patch rebased
onto the gated RTL. Two flow changes were needed for the gates: the spare
synthesis counts the RTL's own clock gates as part of the base, and ECO 1's
slow-net pass acts from 0.7 ns, since this repair, which holds every pin to
0.85 ns, read a net of ECO 1 left at 0.8 ns over it. The stage made the ECO
with 0 cells added, removed, resized or moved, 96 new nets, 166 nets with
changed pins and 264 nets routed, against at most 520 in the frozen table
(twice the 260 nets of the plan), in Metal1 to Metal5 and Via1 to Via4
alone. Its worst setup slack by the flow's extraction is +1.600 ns, against
+0.248 ns in release 1.4, and hold +0.086 ns.
Its sign-off in release-15 reads SIGNOFF PASS with 31 checks: frozen 0
cells added, removed, resized and moved, 264 nets rerouted against at most
520, setup +1.277 ns at the slow corner, hold +0.068 ns, 62.16 mW over the
workload run, mutants 27 of 30 and 15 of 20 over the patched RTL. The strict
antenna deck finds nothing on its GDS (antenna-eco2-15).

Stage
-----

- Synthesis of the patched top as the top's (``build/eco2/synth.v``), and a
  second synthesis onto the spare mix alone (``tools/synth_spares.tcl``),
  which fails on any other cell.
- Plan (``flow/eco2/plan.py``): the registers whose next state or reset
  changes against ECO 1's netlist, proved by patterns or the SMT solver.
  Every net of a new cone whose function already exists in ECO 1's routed
  netlist is taken from there; each other gate takes a free spare of its own
  master nearest the place where its inputs and loads meet, the new register
  a spare flop, its reset a core-reset leaf with fewer than eight loads. A
  reset pin held high takes a spare inverter, whose input stays on its own
  tie net, seven pins at most to one inverter. A net that crosses the die
  goes on from spare buffer to spare buffer, each hop at most 700 um measured
  round the partitions, the corridor repeaters among them.
- Rewiring in the routed database: spare inputs move off their tie nets,
  outputs take new nets, no cell is created, removed, moved or resized.
- Route with the other nets' wiring held, then repair with spare buffers and
  delay cells alone, slews held to 0.85 ns, as sign-off reads the slow
  corner with 1.12 times the flow's capacitance; then fill, DEF, netlist,
  merged GDS, picture and equivalence with the patched RTL.

The plan
--------

The twenty fail flags arrive from the four partitions' pins in three places:
``u_part0``'s beside the control column, the others beside ``u_mbist`` in the
notch strip under ``u_part0`` and in the channel between ``u_part0`` and
``u_part1``. The plan builds each part of their OR where its flags arrive,
with the spares of the unit groups beside ``u_mbist`` and the groups in the
channel, so that five partial terms cross to the control column rather than
twenty flags. Each runs about 2 mm along the southern notch strip and is
repeated two to four times on the way.

The new register, ``u_ahb_regs.bist_failed``, stands on the spare flop
``spare_2_13`` in the control column beside ``u_ahb_regs``, 17 um from the
core-reset leaf that resets it. Its loads, the read multiplexer of ``FLAGS``
and its own hold term, and its clear term, the core half's decode of a
``FLAGS`` write, are all there, so only the set term crosses the die.

The third edit holds the reset pins of the 28 ``core_rdata`` flops high from
four spare ``inv_2`` of the groups in the control column (``spare_1_5``,
``spare_5_4``, ``spare_5_5``, ``spare_52_5``), seven pins each, at most 246
um from a pin. Their inputs stay on their own tie nets. The core reset nets
that lose these loads are routed again.

eco2-2
------

``make eco2`` in the release build (release-14, ``runs/runs.rst``), on ECO
1's routed top of that build. The development build made the same DEF, byte
for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - changed registers
     - 30: ``u_ahb_regs.core_rdata[27:0]`` on their reset pins, bit 1 on its
       data pin too, ``host_data[0]`` and ``host_data[1]`` on their data pins
   * - new register
     - ``u_ahb_regs.bist_failed`` on ``spare_2_13``
   * - spares used
     - 96 by the plan: 25 ``nand2``, 22 ``nor2``, 15 ``inv_2`` (four of them
       holding reset pins high), 6 ``a22oi``, 2 ``a21oi``, 25 ``buf_4``, 1
       ``sdfrbp``; 9 ``buf_4`` more by the repair
   * - crossing nets, corridor repeaters on them
     - 5 nets of 1.9 to 2.2 mm, each with a buffer at its driver and 14
       on the way, 12 of them corridor repeaters; 4 nets of about 500 um with
       a buffer at the driver
   * - repair
     - 9 spare buffers, no pin over 0.85 ns of slew (the limit is 1 ns), no
       end under the margin
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets routed again, planned and by the flow's count
     - 267, 291
   * - routing rule markers, wiring faults
     - 0, 0
   * - setup slack, slow, flow's extraction
     - +0.707 ns (ECO 1: +1.506 ns)
   * - hold slack, fast
     - +0.085 ns (ECO 1: +0.085 ns)
   * - masks changed, by the flow's count
     - Metal1 to Metal5 and Via1 to Via4; TopVia1, TopMetal1, TopVia2 and
       TopMetal2 unchanged
   * - equivalence with the patched RTL
     - EQUIVALENT
   * - time
     - 186 s from synthesis to GDS

Sign-off and own checks
-----------------------

release-14, every run on the layout above:

- ``make signoff-eco2`` with ``--record``: "SIGNOFF PASS irc_top_eco2: 31
  passed; not applicable: lock, rebuilt, record", frozen and its seven goals
  among them. ``signoff run signoff/irc_top_eco2.toml --release``: "SIGNOFF
  PASS irc_top_eco2: 32 passed; not applicable: lock, rebuilt". Mutants over
  the patched RTL: 28 of 30 and 15 of 20.
- Frozen figures of sign-off: cells added, removed, resized and moved 0 each
  (goals of 0), nets rerouted 291 against at most 534. The bound is twice
  the 267 nets that the plan routes again, as the detailed router may move
  as many neighbours (``signoff/irc_top_eco2.frozen.toml``, written by
  ``checks/eco2_frozen.py``).
- ``make eco2-checks``: four-state reset on RTL and netlist, scan shift
  through the 16 partition and 69 top chains, the March test through the TAP
  and started and read over AHB-Lite with its three stuck-cell runs, flat
  timing, clock report, IR and current density, all PASS.
- ``make reset-handshake``: ECO 2 passes 92 of 92 placed cases; the release
  1.1 RTL and ECO 1 miss the 20 known reads. ``make reset-handshake-bad``
  fails the check with the read data reset put back.

Masks
-----

``make masks-eco2`` (``checks/masks.py``) compares ECO 1's and ECO 2's
merged GDS layer by layer, flattened, by XOR in tiles of 400 um (486 s).
Nine of 38 layers differ and 29 are equal.

.. list-table::
   :header-rows: 1

   * - Layer
     - Area that differs
     - Reason
   * - Metal1
     - 619 um2
     - the spares' input pins leave their tie nets and their outputs are
       reached; short new nets route on Metal1 to Metal3
   * - Metal2, Metal3, Metal4, Metal5
     - 1,631, 4,285, 2,411 and 2,721 um2
     - the 291 nets routed again; the crossing nets run on Metal4 and Metal5
   * - Via1, Via2, Via3, Via4
     - 21, 48, 25 and 18 um2
     - the vias of those nets

Activ, GatPoly, Cont, NWell, pSD, the pin, text and boundary layers, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are equal: no cell moved and the supply
grid is ECO 1's.

Before and after
----------------

Sign-off figures of release-14, ECO 1's top against ECO 2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1's top
     - ECO 2's top
   * - setup, func and bist, slow / typ / fast
     - +1.308 / +3.077 / +3.471 ns
     - +0.248 / +3.073 / +3.469 ns
   * - setup, shift, slow / typ / fast
     - +2.978 / +5.169 / +6.379 ns
     - +2.945 / +5.149 / +6.367 ns
   * - hold, every mode, slow / typ / fast
     - +0.275 / +0.153 / +0.063 ns
     - +0.276 / +0.154 / +0.063 ns
   * - flat timing, setup slow, hold fast
     - +0.390, +0.064 ns
     - +0.248, +0.064 ns
   * - ``clk`` at every register of the die, slow
     - 2.420 to 2.675 ns, 0.256 ns
     - 2.419 to 2.677 ns, 0.258 ns
   * - power, sign-off's workload
     - 147.85 mW
     - 147.86 mW
   * - top's own static VDD drop, flat die
     - 1.075%, 1.075%
     - 1.075%, 1.075%
   * - current density, worst of its limit
     - 0.772
     - 0.773
   * - DRC, LVS, antenna check of sign-off
     - clean
     - clean
   * - cells added, removed, resized, moved against the released top
     - 415, 280, 0, 0
     - 0, 0, 0, 0 against ECO 1's

ECO 2's worst setup path runs from ``u_part2``'s fail flag ``bist_fail[2]``
through its part of the OR, along the notch strip on corridor repeaters, to
``spare_2_13``, the new register: about 5 mm for +0.248 ns.

.. image:: irc_top_eco2.png
   :width: 600

The picture (``make eco2``, ``runs/irc_top_eco2.png``) shows the densest part
of the change, used spares green, rewired cells yellow, with the partitions'
outlines and a scale ruler.

Release 1.3's attempt
---------------------

On release 1.3's top, whose spare groups stood only where its registers are,
the same stage stopped in its repair with 16 to 18 pins over the slew limit
(eco2-1). The flags and the strobe arise beside ``u_mbist`` 1.7 mm from
``u_ahb_regs``, no spare group lay in the notch strip between x 300 and
1,760 um, and the crossing nets ran 1.7 to 1.9 mm from small drivers with
1.6 to 3.6 ns of slew. The corridor repeaters and unit groups of release 1.4
are the cure.
