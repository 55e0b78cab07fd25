First synthesis
===============

Both levels were synthesized from the full RTL with every register kept, at
the slow corner with the kit's technology and cell LEF (no wire-load model).
The partition was synthesized alone and the top with the partition as a black
box. Commands: ``make synth-part synth-top`` (``tools/synth.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Buffers
     - Registers
     - Standard-cell area
     - Estimate in the plan
   * - ``irc_part``, commit 4393370
     - 33,534
     - 2,015
     - 5,770
     - 565,954 um2
     - 20,000
   * - ``irc_top``, commit f718d25
     - 2,688
     - 148
     - 877
     - 59,555 um2
     - 12,000

The whole design is 4 x 35,551 + 2,838 = 145,042 cells against the plan's
92,000. We kept ``LANES`` at 2: the solver is about 7,300 cells of the
partition (unit synthesis), and one lane would save a few hundred lane cells
while doubling the sweep time, so no setting of it brings the partition near
20,000. Unit synthesis showed where the cells go:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (unit synthesis, slow library)
   * - ``irc_load_est``, 96 table entries and 12 slope products
     - 8,554
   * - ``irc_gain_apply``, six gain multipliers and two column buffers
     - 7,748
   * - ``irc_solver``, of which the 2 x 34 ghost registers about 3,200
     - 7,467
   * - ``irc_gain_upd``, one 17 x 28 multiplier and a divider
     - about 7,900
   * - ``irc_moment_acc``
     - 1,557
   * - five SRAM wrappers
     - 2,026

The top is far below its estimate because every partition port is
registered inside the partition, so the top keeps only the registers, the
sequencer, the exchange pipelines, the memory test and the TAP. The planned
sizes in the specification now follow these counts. The locked ceilings
(40,000 and 24,000) still hold.
