Hand-off views
==============

``make views`` (``flow/views.mk``, scripts in ``flow/handoff/``) writes what
chip integration takes of each level into ``build/views/irc_part`` and
``build/views/irc_top``. Every view is checked against the layout or the
timing it stands for, and ``build/views/manifest.txt`` lists each file with
its size, md5, check and verdict. The target fails when a check fails. The
views read the flow's layouts, the partition's views and the sign-off's
netlists and parasitics as they stand, so the target rebuilds no layout, and
a missing input stops its stamp.

The run recorded here was made on 2026-12-21 on the working tree of
``cf3e1a1``, against copies of the partition's routed layout (16:06) and its
whole sign-off run (16:55), and of the top's routed layout (18:10), tap list
and whole sign-off run (18:59). The sign-off's DEF of each level was
byte-equal to the flow's. The variables ``VIEWS_PART_DEF``,
``VIEWS_PART_GDS``, ``VIEWS_PART_MODELS``, ``VIEWS_PART_SIGNED``,
``VIEWS_TOP_DB``, ``VIEWS_TOP_DEF``, ``VIEWS_TOP_GDS``, ``VIEWS_TOP_TAPS`` and
``VIEWS_TOP_SIGNED`` named the copies and ``BUILD`` a scratch folder. The
views of the main build were not made, as its top was being rebuilt.

Closing run
-----------

In the closing run closing-1 (a clean checkout of commit 57bf02d, ``make
signoff`` and then ``make views``, build/ empty at the start) every one of the
25 views passed its check, and ``make views`` ended with 0. The partition's
timing models had been written from its sign-off parasitics since commit
3472a13 (see below for the cause), so they now follow its sign-off timing:

.. list-table::
   :header-rows: 1

   * - Models
     - Slow
     - Typical
     - Fast
   * - partition, 702 port arcs against its own timing
     - 2.3 ps
     - 1.7 ps
     - 1.1 ps
   * - top, 1,197 port arcs against flat timing of the die
     - 20.1 ps (two arcs pessimistic beyond 20 ps, passed as pessimistic)
     - 12.7 ps
     - 8.3 ps

Largest difference of each set, none failed. The manifest
(``build/views/manifest.txt``) lists 25 files with size, md5, check and
verdict; the partition's GDS carries md5 ``b0ab206c...``, the same as the
partition's GDS of the main build.

First result, before the fix
----------------------------

19 of the 25 views pass. The six timing models fail, the partition's against
the partition's own sign-off timing and the top's against flat timing of the
die, so ``make views`` fails. The top's models match the top-level timing
that they were written from.

.. list-table::
   :header-rows: 1

   * - View
     - Source
     - Check
     - Verdict
   * - ``irc_part.gds``, ``irc_top.gds``
     - the flow's GDS, the top's with the partition merged
     - each DEF's 133,334 and 96,239 instances by master against the GDS
       cells' instances, ``irc_part`` in the top against the partition's
       DEF, every master a cell with front-end layers
     - PASS
   * - ``irc_part.lef``
     - the partition's abstract
     - 354 signal pins by name, direction, layer and box against the DEF,
       VDD and VSS against the DEF's 23 TopMetal1 shapes each, Metal1 to
       Metal5 blocked over the outline
     - PASS
   * - ``irc_top.lef``
     - written from the routed top
     - 751 signal pins against the DEF, six VDD and six VSS pins against the
       tap list, Metal1 to TopMetal2 and OVERLAP over the L and not over the
       notch
     - PASS
   * - ``irc_part_{slow,typ,fast}.lib``
     - the partition's models
     - name, voltage and pins against the DEF, port timing against the
       partition's netlist and sign-off parasitics
     - FAIL, optimistic by up to 176.5 ps
   * - ``irc_top_{slow,typ,fast}.lib``
     - written one corner a session
     - as above, port timing against the flat die
     - FAIL, optimistic by up to 100.4 ps
   * - ``irc_part.v``, ``irc_top.v``
     - the sign-off's netlists
     - every instance, master and net's pins against the DEF, 43,088 and
       9,314 nets
     - PASS
   * - ``irc_top_flat.v``
     - the two netlists flattened by Yosys
     - one module, 179,988 cells = 9,708 of the top + 4 x 42,570 by master,
       each under its own or its partition instance's name
     - PASS
   * - ``irc_part_*.spef``, ``irc_top_*.spef``
     - the sign-off's extraction per corner
     - an entry for each of the 43,087 and 9,260 nets that join two pins
     - PASS
   * - ``irc_part_{func,shift,bist}.sdc``, ``irc_top_*.sdc``
     - the committed constraints with ``common.sdc`` in place
     - the timer's copy of the constraints from the committed files and from
       the resolved file equal, no ``source`` or helper call left
     - PASS

Partition timing models
-----------------------

Each model is read alone into a chip that wires every port to a pin, and the
worst setup and hold slack at each port is compared with the partition's
netlist and the sign-off's parasitics of the same corner. Both sessions read
the partition's functional constraints without ``set_driving_cell``, as the
model was written, with each port's budget counted from its clock at the
port, since a model has no register for a reference pin. An arc passes within
20 ps, or when the model is pessimistic by 2% of the core period (174 ps) at
most. The report lists all 702 arcs of each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference
     - Optimistic beyond 20 ps
     - Where
   * - slow
     - 176.5 ps
     - 333 arcs
     - output setup (150, up to 176.5 ps), input hold (170, up to 72.7 ps),
       input setup (13)
   * - typ
     - 66.3 ps
     - 349 arcs
     - output setup (150), input hold (199, up to 54.9 ps)
   * - fast
     - 67.2 ps
     - 301 arcs
     - input hold (201, up to 65.7 ps), output setup (100)

::

   xw_tx_data[5]   output setup    0.2059    0.3824   +176.5 FAIL optimistic
   xw_tx_data[5]   output hold     2.6508    2.4926   -158.2 ok pessimistic

The models are written by ``flow/top/views.tcl`` on the flow's own
extraction, with the platform's rules and no corner scaling. The sign-off
extracts with the kit's rules and via resistances and scales the capacitance
by 1.12 at the slow corner and 0.88 at the fast one. A trial model of the
slow corner written the same way from the sign-off's parasitics met the
partition's timing on all 702 arcs within 11.2 ps, compared with the
constraints' drivers, so the difference is the extraction's. The fix is in the partition's view stage, outside this task:
the models should be written from the sign-off's parasitics of their corner.
The optimistic hold at the partition's inputs at the fast corner is the one
that matters at the top, whose hold repair used these models. The flat timing
check judges the die with the partition's netlist and stays the check of the
top's hold until the models are written again.

Top timing models
-----------------

One session a corner reads that corner's cells and SRAMs, the partition's
model of that corner, the sign-off's netlist and parasitics of the top, and
the top's functional constraints without ``set_driving_cell``, and writes
``irc_top_CORNER.lib``. Every port of the DEF is a pin at the corner's
voltage. The same comparison as above runs against the flat die, the four
partition netlists with their parasitics under the top's, and against the
top-level timing through the partition's models.

.. list-table::
   :header-rows: 1

   * - Corner
     - Against flat timing (judged)
     - Against top-level timing
   * - slow
     - 100.4 ps, 256 output setup arcs optimistic
     - 20.0 ps, none failed
   * - typ
     - 39.3 ps, 252 arcs
     - 12.7 ps, none failed
   * - fast
     - 25.1 ps, 108 arcs
     - 8.3 ps, none failed

The writer is faithful to what it reads. Every arc beyond the tolerance is the
setup of a ``sout`` or ``sin_tready`` output, which a partition's register
drives, and carries the partition model's error from above::

   sout1_tdata[9]  output setup    0.0090    0.1054    +96.4 FAIL optimistic

``rst_n``, ``frame_sync`` and ``trst_n`` are bound by a delay limit that
ignores clock latency. Their arcs count from the clock pin with the insertion
taken off, so their slacks differ by that insertion, up to 2.9 ns at the slow
corner, and they are listed as not judged. The writer warns that it leaves
out exceptions with ``-through`` or ``-to``, here the false paths to
``scan_out`` and the clock crossing limits, so the model can be tighter than
the top there. With the constraints' drivers on both sides, which the report
also lists, the largest differences at the top move by 1 ps at most.

The clock tree delays of the models were compared with the registers'
arrivals and are listed, not judged, as the model gives them at a clock
without slew and the arrivals are derated.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` model, min to max
     - ``clk`` registers of the die, earliest to latest
   * - slow
     - 2.696 to 3.240 ns
     - 2.561 to 3.402 ns
   * - typ
     - 1.675 to 1.994 ns
     - 1.591 to 2.094 ns
   * - fast
     - 1.103 to 1.322 ns
     - 1.048 to 1.411 ns

Top abstract
------------

The abstract is written from the routed top as the partition's is, with every
layer in use blocked over the die. Its supply pins stand on the taps of
``power_sources.toml``, a square of the strap's width (5.0 um since release
1.8, 5.5 um before) on each, as
the IR analysis feeds the top, and the rest of TopMetal2 is obstruction. The
writer blocks every layer over the notch too, which would keep the formatter
out of it, so the script writes each routing layer's obstruction anew as the
two rectangles of the L and gives the same outline on OVERLAP. The pins keep
the writer's antenna figures. The check fails the writer's own file on the
notch.

Netlists and parasitics
-----------------------

The netlists are the sign-off's, written from the same DEF as its parasitics,
and each net's pins equal the DEF's, so the chain from the GDS's DEF to the
parasitics is closed. Only the fill cells, which have no signal pin, are left
out. A net that joins one pin has no wire and no entry in the parasitics. In
the partition that is ``test_mode``, and in the top the 46 outer exchange
outputs of ``u_part0`` and ``u_part3`` and the unread inputs ``ahb_hburst``,
``ahb_hprot`` and ``ahb_htrans[0]``. The flat netlist keeps the partition's
cell and net names behind ``u_part0/`` to ``u_part3/`` and joins the
partitions' port nets to the top's by assignments.

Constraints
-----------

Each mode's file is written with ``common.sdc`` in its place and each
budget's register named, so that it needs no other file. The register is the
one nearest the mean clock arrival at all three corners, read with the
sign-off's parasitics, ``u_solver.ghost_east[369]`` in the partition and
``u_ahb_regs.cfg_wdata[13]``, ``u_ahb_regs.host_data[5]`` and
``u_tap.dr_shift[3]`` in the top. The first run's check found that the budget
helper also propagated the clocks, which the resolved files lost, so they now
propagate them themselves. ``set_driving_cell`` stays in them, as the
sign-off timed with it.

Checks seen failing
-------------------

Each check was run once on a damaged copy of a good input, in the scratch
folder, and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Report
   * - GDS
     - one ``sg13g2_buf_4`` taken out of ``irc_part`` in the top's GDS
     - FAIL, one instance short
   * - GDS
     - ``irc_part`` emptied in the top's GDS
     - FAIL, 65 faults, no front-end layers, every master short
   * - LEF
     - the writer's own abstract, with the notch blocked
     - FAIL, seven layers over the notch, four blocked without wires, no
       outline on OVERLAP
   * - LEF
     - one partition pin moved by 10 nm
     - FAIL on that pin
   * - LEF
     - one VDD tap pin taken out of the top's abstract
     - FAIL, five pins for six taps
   * - Liberty
     - the fast model checked as the slow one
     - FAIL on name and voltage
   * - netlist
     - the two inputs of one NAND gate swapped
     - FAIL on both nets
   * - flat netlist
     - one cell of ``u_part2`` taken out
     - FAIL on the count and the name
   * - parasitics
     - one net's entry taken out
     - FAIL on that net
   * - constraints
     - another register named for the ``clk`` budgets
     - FAIL, 1,288 constraints otherwise
   * - models
     - the partition's own models
     - FAIL, above

Run time
--------

From an empty folder ``make -j 2 views`` took 76 s, and 5 s again with
nothing changed. Each session ran on two threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time each
   * - port timing, flat die, one corner
     - 13.3 to 14.4 s
   * - flat netlist
     - 12.2 s
   * - GDS checks, partition and top
     - 6.7 and 6.4 s
   * - flat netlist check
     - 6.1 s
   * - partition netlist check, parasitics check
     - 6.0 and 3.9 s
   * - partition constraints, resolved and again
     - 3.9 to 4.4 and 1.2 to 1.4 s
   * - top constraints, resolved and again
     - 1.5 to 1.6 and 0.5 s
   * - port timing, partition, one corner
     - 1.6 to 1.8 s
   * - top model, one corner
     - 1.1 to 1.3 s
   * - top netlist, parasitics, abstract checks
     - 2.9, 2.3 and 1.1 s
   * - port timing, top level and models, one corner
     - 0.1 to 0.6 s
   * - abstract
     - 0.3 s

Releases 1.1 and 1.2
--------------------

closing-2 (release 1.1) wrote the 25 views of both levels again from a
clean build; every check passed, the top's models within 20.1, 12.7 and
8.3 ps of flat timing at the slow, typical and fast corners, as in
closing-1. closing-3 (release 1.2) wrote them once more and the 25 views of
the patched top beside them, in ``build/views/eco`` with their own manifest
(``make views`` runs ``views-eco``, which reads the patched top's layout and
sign-off results): every check passed, the patched top's models within 20.0,
12.7 and 8.3 ps of flat timing over the same 1,197 port arcs.

Not checked
-----------

- The parasitics' values. Only each net's entry is checked.
- Placement and wiring in the GDS. The check counts instances by master and
  their layouts, and the sign-off's DRC and LVS compare the GDS with the
  layout.
- The flat netlist's connections. It is checked by cells and names.
- The abstracts' antenna figures and the models' slew and load limits.
- The models of the scan shift and memory test modes, which are not written.
  The models are of the functional mode, as the partition's are.
- The clock tree delays of the models, listed above.
- The hand-off views of the main build, which was being rebuilt.
