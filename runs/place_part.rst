Partition placement
===================

``make place-part`` runs the floorplan, scan flop swap, power grid and
placement of ``irc_part`` with timing at the slow corner, scan flops and clock
gates in, 5% derates and 3% setup uncertainty, clocks ideal.

Run 1 (commit 4393370 before the fix) reached a worst setup slack of
-0.192 ns. The worst paths started at the ``part_id`` port, which the solver
and the gain updater read directly with the port's 60% input budget::

   worst setup slack, slow corner           -0.192 ns
   total negative setup slack               -1.531 ns

The partition now registers ``part_id`` at its edge, as it does every other
input. In the same change the table and SRAM read selects lost their
out-of-range indexes, which had let the reference of the equivalence check
carry x values. Run 2 (commit 4393370):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - worst setup slack
     - -0.192 ns
     - +0.530 ns
   * - total negative slack
     - -1.531 ns
     - 0
   * - core
     - 1730.40 x 1440.18 um
     - 1729.92 x 1440.18 um
   * - utilization at the floorplan
     - 0.529
     - 0.529
   * - utilization after placement (``checks/floorplan.py``)
     - 0.583
     - 0.580
   * - equivalence with the RTL
     - proved
     - proved

The power grid passed ``check_power_grid`` on VDD and VSS, including the
turned block SRAM reached from TopMetal1. ``checks/floorplan.py`` passed on the
floorplan and placed DEFs; with ``u_blk2`` set to R0 in a copy of the DEF it
failed with::

   FAIL u_blk2: pins face south, the plan says west
   FAIL u_blk2: -592.96 um from the core's east edge

Not yet checked at this stage: clock tree, hold (84 endpoints missed hold
by up to 0.35 ns with ideal clocks, mostly at the SRAM pins), routing.

.. image:: irc_part_place.png
