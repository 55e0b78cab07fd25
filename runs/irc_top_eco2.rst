ECO 2 in metal on the spare cells, not closed
=============================================

ECO 2 (``eco/change2.rst``) makes ``ID`` read 0x49524302 and adds the sticky
``FLAGS[1]``. Its RTL and bench are the patch ``eco/irc_top_eco2.patch``,
applied after ECO 1's. ``make eco2`` (``flow/eco2.mk``, ``flow/eco2/``) is to
make it in metal alone on ECO 1's routed top of release 1.3. The stage runs
through its plan, rewiring and route, and stops in its repair with pins over
the slew limit. ECO 2 has no routed layout, GDS, sign-off or own checks in
release 1.3.

Stage
-----

- Synthesis of the patched top as the top's (``build/eco2/synth.v``), and a
  second synthesis onto the spare mix alone (``tools/synth_spares.tcl``),
  which fails on any other cell.
- Plan (``flow/eco2/plan.py``): the registers whose next state changes
  against ECO 1's netlist, proved by patterns or the SMT solver. Every net of
  a new cone whose function already exists in ECO 1's routed netlist is
  taken from there, so the released and ECO 1 gates stay in use; each other
  gate takes a free spare of its own master near its loads and drivers, the
  new register a spare flop, its reset a core-reset leaf with fewer than
  eight loads.
- Rewiring in the routed database: spare inputs move off their tie nets,
  outputs take new nets, no cell is created, removed, moved or resized.
- Route with the other nets' wiring held: short new nets on Metal1 to
  Metal3, nets that had wiring and new nets over 200 um up to the highest
  layer their old wiring reached.
- Repair with spare buffers and delay cells alone, round by round, a round
  that makes things worse taken back.

eco2-1
------

``make eco2`` in the development build at commit f2a0741, on ECO 1's routed
top of release 1.3 (``build/eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - changed registers
     - ``u_ahb_regs.core_rdata[1]``, ``host_data[0]``, ``host_data[1]``
   * - new register
     - ``u_ahb_regs.bist_failed`` on ``spare_2_13``, reset from a core-reset
       leaf 16 um away
   * - cone nets taken from the routed layout
     - 22
   * - spares used
     - 59: 16 ``nand2``, 19 ``nor2``, 5 ``a21oi``, 5 ``a22oi``, 5 ``inv_2``,
       1 ``sdfrbp``, 8 ``buf_4``
   * - nets to route, planned and routed
     - 179, 189 (10 held nets let go for room, two of the core reset tree)
   * - routing rule markers, wiring faults
     - 0, 0
   * - setup slack, slow, flow's extraction
     - +0.462 ns (ECO 1: +1.214 ns)
   * - hold slack, fast
     - +0.084 ns (ECO 1: +0.081 ns)
   * - pins over a slew or load limit
     - 16; one repair round left 19 and was taken back
   * - verdict
     - the stage stops: ``Check limits: fail``

Cause
-----

The set term of ``FLAGS[1]`` is the memory test's completion strobe and the
OR of the 20 fail flags that ``u_mbist`` latches on ``D``, and no net of ECO
1's layout computes that OR. The flags and the strobe arise beside
``u_mbist`` in the notch strip under ``u_part0`` (about x 1,830 um, y 1,525
um), and the register and the read multiplexer are in ``u_ahb_regs`` in the
control column (about x 200 um, y 2,000 um). The plan put most of the new
gates near the register, so four to five nets run 1.7 to 1.9 mm from small
drivers (``sg13g2_buf_1`` repair buffers of ECO 1, a spare ``buf_4``) to
spares in the control column. Their far pins read 1.6 to 3.6 ns of slew
against 1 ns. The top's spare groups stand only where its registers are, and
none lies in the notch strip between x 300 and 1,760 um, so the repair finds
no spare buffer on the way to repeat these nets.

Fix, not made
-------------

- Spare groups along the long routes of the top, the notch strip and the
  spine, at the same pitch; that changes the base layout of the top again.
- A plan that builds the OR and the strobe's AND from the spares beside
  ``u_mbist``, puts the register there too, and sends one net, the flag,
  over the 1.7 mm on Metal5 with a spare ``buf_4`` at its driver.

What stands
-----------

- The change note, the interface's cases C1 to C20 and the review findings
  F1 to F17 with their resolutions (``doc/design_review.rst``).
- The patch: the RTL change and the bench that checks every case, written
  apart from the RTL. Run on the patched RTL the twelve runs pass and ECO
  1's RTL fails six of them (eco2-bench-1); sign-off's function checks of
  ``signoff/irc_top_eco2.toml`` are eco2-function-1 (``runs/runs.rst``).
- The stage and its own bad-input target (``make eco2-bad``), the frozen
  table generator, the mask comparison (``make masks-eco2``, seen to fail on
  a copy with one Metal4 rectangle added) and the strict antenna targets.
- On a provisional one-register change of the same kind during development
  the whole stage closed: 34 spares, no cell added, removed, moved or
  resized, setup +0.836 ns, equivalence proved, Metal1 to Metal5 and Via1 to
  Via4 changed, TopVia1 to TopMetal2 unchanged. That run used a different
  RTL and is no figure of ECO 2.

Not run
-------

``signoff-eco2``, ``eco2-checks``, ``views-eco2``, ``masks-eco2`` on a real
ECO 2 layout, ``antenna-eco2``, and the release bars on ``irc_top_eco2``.
