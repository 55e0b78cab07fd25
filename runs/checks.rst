Simulation checks
=================

Three checks simulate what sign-off does not: the design from an unknown
state through its resets, the scan chains in shift, and the memory test
through the TAP at the real clock periods. Each is a target of
``checks/checks.mk`` and writes one file under ``build/checks/`` whose first
line is PASS or FAIL. All runs are four-state, two threads.

The netlists are written from the routed DEF files that sign-off reads,
``build/irc_part/final.def`` of ``make route-part`` and
``build/irc_top/final.def`` of ``make route-top``, the top with the
partition's abstract. The kit's cell models run without their timing and the
SRAM models in their functional form, so every flop and every SRAM word starts
unknown. The table gives the closing run closing-1 (a clean checkout of
commit 57bf02d, ``make signoff``), where the partition's netlist holds 133,334
instances and the top's 95,815, fill cells included.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Simulated
     - Run time
     - Result
   * - ``reset-check``
     - RTL, top netlist
     - 512 ``clk`` cycles after the resets
     - 0.1 s, 0.9 s
     - PASS
   * - ``scan-check``
     - partition, top
     - 1,200 shift cycles at 40 ns
     - 0.8 s, 1.5 s
     - PASS, 16 chains of the partition and 69 of the top
   * - ``march-check``
     - top netlist, fault-free and three stuck cells
     - 82,325 ``clk`` cycles each at 8.695 ns, ``tck`` at 50 ns
     - 13.3 s, 6.9 s, 7.0 s, 7.1 s
     - PASS: BIST_STATUS 0x000002 fault-free, and exactly the flag of the
       injected SRAM in each stuck-cell run (0x000026, 0x010006, 0x400006)

The sections below record how each check was built and seen to fail, on the
layouts of their day.

Reset from X
------------

``checks/reset_x_tb.sv`` holds ``rst_n``, ``hresetn`` and ``trst_n`` low for 16
``clk`` cycles with all three clocks running and every input at a known level,
releases ``rst_n`` on a falling ``clk`` edge, ``hresetn`` 1 ns after a rising
``hclk`` edge and ``trst_n`` after a falling ``tck`` edge, and then watches
every output of ``irc_top`` on each falling ``clk`` edge for 512 cycles: the
control outputs, then the stripe data, ``ahb_hrdata`` and ``scan_out``. In the
window it sends 48 beats on each stripe, reads IDCODE through the TAP and
reads ``ID`` and ``STATUS`` over AHB-Lite.

The RTL passes. The netlist of the routed top fails on one output::

   FAIL netlist: 1 of 29 outputs unknown in 512 clk cycles after the resets
     unknown scan_out[68:64] from cycle 0, in 512 cycles, first 5'b00x00

Scan chain 66 of the top ends on ``u_edge_xchg.west_data[1][1][2]``, a data
stage of the edge exchange that has no reset and loads only with a valid
drop, so ``scan_out[66]`` stays unknown in functional mode until the exchange
carries a drop. The top has 264 such flops and the chains are stitched by
place, so another placement can move the fault to another output or remove
it. The stitching should end each of the top's chains on a flop with a reset,
as the partition's already do. This is open.

``make reset-check RESET_CHECK_ARGS=+skip_reset=hresetn`` leaves ``hresetn``
high from the start and fails both runs::

   FAIL rtl: 3 of 29 outputs unknown in 512 clk cycles after the resets
     unknown ahb_hreadyout from cycle 0, in 512 cycles, first 1'bx
   FAIL netlist: 8 of 29 outputs unknown in 512 clk cycles after the resets
     unknown scan_out[31:16] from cycle 4, in 508 cycles, first 16'b0000000111001x10

With ``+skip_reset=rst_n`` the netlist shows 12 unknown outputs and with
``trst_n`` 3, against the one of the plain run. The RTL passes both, since an
unknown condition takes the else branch of an if statement there and lets the
registers load known data, so only the netlist run finds a missing core or TAP
reset.

Scan shift
----------

``checks/scan_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1, the resets
released and the TAP in reset, clocks ``clk`` and ``hclk`` together at 40 ns
and shifts a 32-bit LFSR sequence with its own seed into every chain at once.
A chain's length is the least delay at which every bit that leaves
``scan_out`` matches the bit sent, over at least 200 bits. It must equal the
stitching report, ``build/irc_part/stitch/stitch.txt`` for the partition's 16
chains and for chains 0 to 63 of the top, and ``build/irc_top/place_timing.txt``
for chains 64 to 68, and stay within 500 flops. The chains together must hold
every scan flop of the netlists.

.. list-table::
   :header-rows: 1

   * - Chains
     - Measured length
     - Report
   * - ``irc_part`` 0, 10 to 14
     - 360
     - 360
   * - ``irc_part`` 1 to 9, 15
     - 361
     - 361
   * - ``irc_top`` 0 to 63
     - as the partition's
     - as the partition's
   * - ``irc_top`` 64 to 67
     - 194
     - 194
   * - ``irc_top`` 68
     - 49
     - 49

::

   PASS irc_part: 16 chains, 0 failed, 5770 flops of 5770 scan flops, 1200 shift cycles at 40 ns
   PASS irc_top: 69 chains, 0 failed, 23905 flops of 23905 scan flops, 1200 shift cycles at 40 ns

The top's 52 plain flops are those of the TAP, held in reset during the
shift, so a TAP flop on a chain would have broken it.

``make scan-check SCAN_CHECK_ARGS=+break=5`` holds chain 5 at 0 where it
enters its flops, at the partition's pin inside the top, and fails both runs::

   irc_part chain 5 length -1 FAIL, no delay returns the pattern
   irc_top chain 5 length -1 FAIL, no delay returns the pattern

A copy of the partition's report with chain 9 one flop longer, named by
``SCAN_PART_REPORT``, fails chain 9 of the partition and chains 9, 25, 41 and
57 of the top with ``stitching report gives 362``.

Memory test
-----------

``checks/march_tb.sv`` runs the top's netlist with the four partitions at
``clk`` 8.695 ns, ``hclk`` 10 ns and ``tck`` 50 ns. After the resets it walks
the TAP to Test-Logic-Reset, reads IDCODE, loads BIST_CTRL, writes 1 through
Update-DR and polls BIST_STATUS until done. It passes only with IDCODE
0x1001C001, the capture 0101 of the instruction register, BIST_STATUS 0x000002
(done, not busy, no fail flag), the same status read again, and done no sooner
than the 81,920 operations of the test::

   PASS march test of 20 SRAMs through the TAP
   clk cycles from start to done  82325
   BIST_STATUS                    0x000002 (busy 0, done 1, any fail 0)

This is the memory test result of the hand-off.

``+fault=N`` forces read data bit ``+fault_bit=B`` of port A of SRAM N (the
fail flag numbering of BIST_STATUS, 5 p + k) to ``+fault_value=V`` on the
macro's pin in the netlist. ``make march-check MARCH_CHECK_ARGS='+fault=7
+fault_bit=5'`` fails with the flag of ``u_blk2`` in ``u_part1`` and no other::

   FAIL march test of 20 SRAMs through the TAP
   BIST_STATUS                    0x000406 (busy 0, done 1, any fail 1)
   fail flag                      SRAM 2 of u_part1 (u_blk2)

``+fault=18 +fault_bit=31 +fault_value=1`` flags ``u_red`` of ``u_part3``
(0x200006). A fault number outside 0 to 19 stops the run, and the check fails
without a report.

Not checked
-----------

- The ``+fault`` mode plants faults on port A only. Port B is covered by the
  stuck-cell run ``stuck_2p_b`` (section below).
- The runs use the cells' functions without delays. Timing of the memory test
  and of the shift is sign-off's.
- The reset check watches outputs only. An internal register left unknown
  that reaches no output in 512 cycles is not found.
- A later layout needs the checks run again: ``make sim-checks``, which
  ``make signoff`` runs.

Run on the signed-off layouts
-----------------------------

After the exchange registers got their reset (commit e08034d) and the top
was routed again, ``make sim-checks`` ran on the layouts of the whole
sign-off runs (partition part-signoff-3, top top-signoff): every check
passed.

::

   PASS reset check: RTL and netlist of irc_top
   PASS scan check: 16 chains of irc_part and 69 of irc_top
   PASS march check: 20 SRAMs through the TAP on the netlist of irc_top

Stuck cells in the memory test
------------------------------

``make march-check`` now runs the memory test four times on the same
netlists, once fault-free and once with each of three stuck cells, and passes
only when all four reports pass. A stuck-cell run passes only with done and
the fail flag of its own SRAM alone. A wrong flag, an extra flag, no flag or
a run that ends without its report fails the check.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM (flag)
     - Port
     - Cell
     - BIST_STATUS
     - Run time
   * - ``netlist``
     - none
     -
     -
     - 0x000002
     - 11.0 s
   * - ``stuck_1p``
     - ``u_blk2`` of ``u_part0`` (2), 512x64
     - A
     - word 300, bit 45, stuck at 1
     - 0x000026
     - 10.7 s
   * - ``stuck_2p_a``
     - ``u_red`` of ``u_part2`` (13), 512x32
     - A
     - word 77, bit 12, stuck at 0
     - 0x010006
     - 12.4 s
   * - ``stuck_2p_b``
     - ``u_black`` of ``u_part3`` (19), 512x32
     - B
     - word 511, bit 31, stuck at 1
     - 0x400006
     - 13.6 s

Each run simulates 82,325 ``clk`` cycles from the start to done, about
719 us in all with the resets and the TAP scans. The run times are wall
times of one run of the check on two threads, compilation included. They
vary from 9 to 14 s with the load of the machine, and the whole target took
48 s with the netlists already written.

``checks/march_tb.sv`` plants the cell at the macro's pins in the netlist.
``+stuck=N`` with ``+stuck_port``, ``+stuck_word``, ``+stuck_bit`` and
``+stuck_value`` forces the data-out bus of that port to the kit model's read
data with the one bit replaced, from the falling ``clk`` edge after a read of
the word to the falling edge after the next read of that port. The read
capture on the rising edge between thus takes the stuck value, writes to the
cell are lost as far as that port can see, and every other word and bit
reads what was written. ``+expect_flag=N`` gives the flag that the run must
end with. The Makefile variables ``MARCH_STUCK_1P``, ``MARCH_STUCK_2P_A`` and
``MARCH_STUCK_2P_B`` hold the cells and ``MARCH_EXPECT_1P``,
``MARCH_EXPECT_2P_A`` and ``MARCH_EXPECT_2P_B`` the flags. Each report also
counts the reads of the stuck word through its port and those in which the
stored bit differed from the stuck value::

   PASS march check: fault-free and three stuck-cell runs through the TAP on the netlist of irc_top
   ...
   PASS stuck_2p_b: march test of 20 SRAMs through the TAP
   clk cycles from start to done  82325
   BIST_STATUS                    0x400006 (busy 0, done 1, any fail 1)
   fail flag                      SRAM 4 of u_part3 (u_black)
   expected BIST_STATUS           0x400006
   stuck cell                     SRAM flag 19 port B, word 511 bit 31 at 1
   reads of the stuck word        10, 6 of them against the stored bit

Every run read its stuck word ten times through its port, five times in each
background. The stored bit differed from the stuck value five or six times,
as the checkerboard background inverts the bit for some words and bits and
not for others. The first line of each report now names its run, as in
``PASS netlist: march test of 20 SRAMs through the TAP``, where the excerpts
in the memory test section above have no name.

The netlists were written from copies of ``build/irc_part/final.def``
(16:06), ``build/irc_top/final.def`` (18:10) and the abstract
``build/irc_part/views/irc_part.lef`` (16:27) of 2026-12-21, named by
``SIM_PART_DEF``, ``SIM_TOP_DEF`` and ``SIM_PART_ABSTRACT``. The partition's
netlist holds 133,334 instances and the top's 96,239.

Runs on bad inputs
~~~~~~~~~~~~~~~~~~

The check was run once with a stuck-cell run told to expect the wrong SRAM,
``make march-check MARCH_EXPECT_2P_B=18``, and failed on that run alone::

   FAIL march check: fault-free and three stuck-cell runs through the TAP on the netlist of irc_top: 1 of 4 runs failed
   ...
   FAIL stuck_2p_b: march test of 20 SRAMs through the TAP
   BIST_STATUS                    0x400006 (busy 0, done 1, any fail 1)
   fail flag                      SRAM 4 of u_part3 (u_black)
   expected BIST_STATUS           0x200006
   fault                          BIST_STATUS 0x400006, expected 0x200006

Three more bad inputs failed in one run of the check, with ``MARCH_STUCK_1P``
empty, word 512 in ``MARCH_STUCK_2P_A`` and the cell of ``MARCH_STUCK_2P_B``
moved to ``u_red`` of ``u_part3`` while the flag of ``u_black`` is still
expected::

   FAIL march check: fault-free and three stuck-cell runs through the TAP on the netlist of irc_top: 3 of 4 runs failed
   ...
   FAIL stuck_1p: march test of 20 SRAMs through the TAP
   BIST_STATUS                    0x000002 (busy 0, done 1, any fail 0)
   expected BIST_STATUS           0x000026
   FAIL .../march/stuck_2p_a.txt: no report
   FAIL stuck_2p_b: march test of 20 SRAMs through the TAP
   BIST_STATUS                    0x200006 (busy 0, done 1, any fail 1)
   fail flag                      SRAM 3 of u_part3 (u_red)
   expected BIST_STATUS           0x400006

``make march-check MARCH_CHECK_ARGS='+fault=7 +fault_bit=5'`` plants the
fault of the memory test section above in every run. All four fail, the three stuck-cell runs on the
extra flag of ``u_blk2`` in ``u_part1``, for instance
``BIST_STATUS 0x000426, expected 0x000026`` for ``stuck_1p``. A planted fault
and a stuck cell on port A of the same SRAM stop the run without a report.

Not checked
~~~~~~~~~~~

- The stuck cell of a two-port SRAM is seen through one port only, and the
  other port reads the cell intact. This proves each port's compare on its
  own. A real stuck cell would show through both ports, and its flag would
  already be set in the port A pass.
- One cell in one SRAM of each kind is planted. Coupling faults, address
  decoder faults and faults of the BIST pattern or its multiplexers are not
  modelled, and no run holds two stuck cells.
- The runs read the kit model's read registers by their instance and
  register names. A model that renamed them would stop the compilation, and
  the check would fail without reports.
- ``+stuck`` runs on the netlist only, as the RTL branch of the bench, with
  ``MARCH_RTL`` defined, refuses it. That branch was checked by the simulator
  without a run.

Edge exchange latency
---------------------

``make xchg-latency`` measures the edge exchange on the routed top, in both
directions of the three boundaries, from ``build/irc_top/final.def`` as it
stands. ``checks/xchg_latency.py`` reads the components, pins and nets of the
DEF and walks from every bit of each partition's ``xe_tx_`` and ``xw_tx_``
pins through the top's cells to the neighbour's ``rx_`` pins. It enters a
register only at a data pin, so a scan flop's ``SCD`` and ``SCE`` pins belong
to the chain and not to the path. Registers, their clock and data pins,
buffers, clock gates and tie cells are told apart by their functions in the
kit's slow Liberty, not by their names. The latency is the number of top
registers on a path plus one for the neighbour's input register, counted in
``clk`` edges from the edge on which the partition's output register puts the
word on its ``tx_`` pin, as in the specification's Latency section.

The check fails when the paths of a link pass different numbers of registers,
when a bit reaches nothing, another bit or any other pin, when a register of a
link or an ``rx_`` pin is driven by anything but the link's own ``tx_`` pins,
registers and tie cells, when a register's clock does not come from the rising
edge of ``clk`` through buffers, inverters and clock gates, and when the
latency exceeds the 4 cycles of the exchange budget. The outer ``rx_`` pins of
``u_part0`` and ``u_part3`` must be tied low and their outer ``tx_`` pins must
reach nothing. A missing file, a line of the COMPONENTS, PINS or NETS sections
that matches no known form, a section count that differs from its entries and
a combinational loop fail it as well. The report is
``build/checks/xchg_latency.txt``, whose first line is PASS or FAIL. The DEF is
read through a stamp of its content, as the analysis checks read theirs, so
the check never runs the flow again behind it.

On the routed top of 2026-12-21 (``build/irc_top/final.def`` of 21:42) the
check passes in 1.3 to 1.8 s, the Liberty and the DEF read included::

   PASS xchg latency: 6 links, 3 clk cycles at most, limit 4
   boundary  direction  from           to             bits  paths  registers  min  max  latency  limit  result
   0-1       east       u_part0 xe_tx  u_part1 xw_rx  23    111    46         2    2    3        4      PASS
   0-1       west       u_part1 xw_tx  u_part0 xe_rx  23    111    46         2    2    3        4      PASS
   1-2       east       u_part1 xe_tx  u_part2 xw_rx  23    111    46         2    2    3        4      PASS
   1-2       west       u_part2 xw_tx  u_part1 xe_rx  23    111    46         2    2    3        4      PASS
   2-3       east       u_part2 xe_tx  u_part3 xw_rx  23    111    46         2    2    3        4      PASS
   2-3       west       u_part3 xw_tx  u_part2 xe_rx  23    111    46         2    2    3        4      PASS

Every path passes the two stages of ``u_edge_xchg``, so the latency is 3
cycles on all six links. A ``tx_valid`` bit also reaches the ``rx_row`` and
``rx_data`` bits of its link through the load enables of the data stages,
which makes 111 paths for 23 bits. The 276 registers and the four partitions'
``clk`` pins are clocked from ``clk`` through at most 15 buffers and inverters
and no clock gate. The 46 outer ``rx_`` pins are tied low by ``sg13g2_tielo``.

Runs on bad inputs
~~~~~~~~~~~~~~~~~~

``make xchg-latency-bad`` writes a copy of the layout into
``build/checks/xchg_latency_bad/`` with the first stage of the eastward
``tx_valid`` of boundary 1-2 bypassed (``XCHG_BAD_REGISTER``). Its data net
takes the loads of its output net and the register leaves both nets. The
target runs the check on the copy and passes only when the check exits with a
FAIL line on different register counts. It passed with::

   FAIL xchg latency: u_part1 xe_tx to u_part2 xw_rx: register counts differ, 45 paths through 1, 66 paths through 2

Further copies of the layout were checked once by hand, and each failed with
its own first line:

- two ``rx_data`` bits of ``u_part1`` swapped: ``u_part0 xe_tx_data[3] reaches
  u_part1 xw_rx_data[4], not u_part1 xw_rx_data[3]``
- one more register after the second ``tx_valid`` stage of boundary 1-2:
  ``register counts differ, 110 paths through 2, 1 path through 3``
- the limit set to 2: ``3 clk cycles, limit 2``
- an exchange register clocked from ``hclk``: ``is clocked from port hclk,
  not clk``
- a load enable taken from ``test_mode``: ``is driven from outside its link,
  by port test_mode``
- a ``tx_data`` pin cut from its loads: ``does not reach``
- the tie cell of an outer ``rx_`` pin made a tie-high cell: ``not tied low``
- a data register bypassed, which closes its hold loop: ``combinational loop
  through net``
- a routing point with one coordinate, a connection after the routing, a
  component line without its semicolon: ``unparsed line``
- the DEF cut short: ``section NETS has no END NETS``, and a missing DEF:
  ``missing file``

Not checked
~~~~~~~~~~~

- The partitions' own edge registers. Each ``tx_`` pin is taken to come from
  an output register and each ``rx_`` pin to go to an input register, as the
  interface states for every partition port. The partition's layout is not
  walked.
- The timing of the exchange paths, which sign-off judges. The check counts
  cycles only.
- The reset and scan pins of the registers, and whether the scan chains
  through them are whole, which the scan check covers.

SRAM models
-----------

``tb/sram/irc_sram_1p_core.sv`` and ``tb/sram/irc_sram_2p_core.sv`` are the
project's own cores ``SRAM_1P_behavioral_bm_bist`` and
``SRAM_2P_behavioral_bm_bist``, with the kit's module names, parameters and
ports, written from the datasheets of the two macros (Macro Interface Signal
List, Operation Tables, Timing Diagrams). The kit's macro files, unchanged,
instantiate them with ``FUNCTIONAL`` defined. A bench can plant one stuck cell
through ``irc_sram_fault_pkg``. The model whose path, without backslashes
and spaces, holds ``.<path>.`` then reads that bit of that word through that
port as the stuck value, on every read and write-through, while the array and
the other port stay intact. Each model reads the package again only when its
``serial`` moves, and prints its path when it arms a cell.

``make sram-model-check`` (``checks/sram_model.mk``) builds
``checks/sram_model_tb.sv`` twice with Verilator on two build jobs, under the
kit's macro files, once with the kit's cores and once with the project's. The
bench drives one 512x64 and one 512x32 two-port macro with the same seeded
random stimulus for 1,000,000 cycles of 10 ns, with reads, writes,
write-throughs, bit masks and idle cycles on all three ports, 85% of the addresses on eight
hot words, the BIST pins random all the time, and each ``BIST_EN`` changing
in runs of 1 to 400 cycles 1.25 ns after a ``clk`` or a ``bist_clk`` edge, the
two clocks in opposite phases, so that half of the changes make an edge of
the selected clock. Every output is dumped twice a cycle, after each clock's
edge. The project's dump must equal the kit's bit for bit. Three runs of the
project's build then plant a stuck cell on a hot word at cycle 1,000, clear
it at 500,000 and plant it again at 600,000. Each must differ from the kit's
dump at that bit alone, in exactly the samples where the port holds a read
of the stuck word and the kit's bit differs from the stuck value, and in at
least one. ``checks/sram_model.py`` judges each dump. A run that fails, ends
early or leaves a short dump fails. A lint run with every warning of Verilator
but file names (the cores carry the kit's module names) and the missing last
newline of the kit's two-port macro file must be clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Run time
   * - ``lint``
     - PASS
     -
   * - builds, kit and project
     -
     - 8.6 s, 8.5 s
   * - ``kit``
     - PASS, the reference dump
     - 2.2 s
   * - ``project``
     - PASS, 2,000,000 samples equal to the kit's
     - 2.8 s
   * - ``stuck_sp``, ``u_sp`` port A, word 300 bit 45 at 1
     - PASS, 95,605 samples differ, of 190,765 holding a read of the word
     - 2.7 s
   * - ``stuck_tp_a``, ``u_blk.u_tp`` port A, word 77 bit 12 at 0
     - PASS, 95,425 of 190,781
     - 3.6 s
   * - ``stuck_tp_b``, ``u_blk.u_tp`` port B, word 511 bit 31 at 1
     - PASS, 96,134 of 190,585
     - 2.3 s

The whole target took 33.1 s from an empty build folder on a loaded
machine, and 30.0 to 35.7 s in earlier runs. Each port saw about 1,013,000
edges, 13,000 of them made by ``BIST_EN``, 403,000 to 410,000 operations on
the BIST pins and about 526,000 reads and write-throughs, all but 285 to 509
of them of written words. The two ports of the two-port macro met on one
word on one edge 29,331 times, 4,793 reads with reads, 14,137 reads with
writes and 10,401 writes with writes. Seeds 2 and 7 passed the same way.

The two-port model has no conflict handling, as the datasheet states. Two
writes to one word on one edge leave the word of the process that runs last,
and Verilator runs port B's last in the kit's model as in the project's,
whose port blocks keep that order. A copy of the project's core with the two
blocks swapped, run by hand and not kept as a target, differed from the
kit's in 77,419 samples. A copy that ignored the edges made by ``BIST_EN``
differed in 65,394.

Runs on bad inputs
~~~~~~~~~~~~~~~~~~

``make sram-model-check-planted`` builds a copy of the two-port core, made by
``sed`` in the build folder, whose port B write-through returns the word as
it was before the write, and runs a stuck cell of port B while the comparison
expects none. It fails on both::

   FAIL old_write_through: 671474 of 2000000 samples differ from the kit's
     first difference at cycle 4 sample 1 (57.0 ns)
       B_DOUT of u_blk.u_tp: kit 6fa61fb0, run 00000000, bits 6fa61fb0
   FAIL unexpected_fault: 96134 of 2000000 samples differ from the kit's
     first difference at cycle 1001 sample 0 (10022.0 ns)
       B_DOUT of u_blk.u_tp: kit 1b34de6a, run 9b34de6a, bits 80000000

``make sram-model-check-bad`` runs it and passes only when it fails, with the
kit's reference passing and both planted runs failing on a first difference.
It passed in 33.4 s. The lint run failed once on a copy of the single-port
core without its waiver for the unused ``A_DLY``, and the check with it.

The top-level bench
~~~~~~~~~~~~~~~~~~~

``tb/irc_tb.f`` with the kit's two core files replaced by the project's,
built by Verilator with a clock-gate model, passes ``bist`` and ``workload``
as with the kit's cores. ``bist_fail`` plants stuck cells and passes with the
project's cores only, the kit's having none::

   irc_tb.dut.u_part1.u_blk1.u_macro.i_SRAM_1P_behavioral_bm_bist: stuck cell, word 300 bit 41 reads 1 through port A

.. list-table::
   :header-rows: 1

   * - Run
     - Kit's cores
     - Project's cores
   * - ``bist``
     - PASS, 3.9 to 5.9 s
     - PASS, 3.7 to 5.2 s
   * - ``workload``
     - PASS, 2.1 to 2.8 s
     - PASS, 2.1 to 2.6 s
   * - ``bist_fail``
     - FAIL, no cell planted
     - PASS, 8.8 s

The times are wall times of four runs each on a loaded machine, without the
builds of 50 to 65 s.

Not checked
~~~~~~~~~~~

- A ``BIST_EN`` change on a clock edge itself. It races with the edge in any
  simulator, so the bench makes none.
- Unknown values. Verilator starts every array and register at zero in both
  builds. A run of 100,000 cycles in the four-state simulator gave equal
  dumps for the two cores and passed the port B stuck cell, but the dump
  writes an unknown bit as 0.
- The collision order is Verilator's. Another simulator may run the two port
  processes in another order, for the kit's model as for the project's.
- Other macro sizes than the two of the design.
- The dumps take 40 MB a run, 200 MB under ``build/checks/sram_model`` and
  120 MB under ``build/checks/sram_model_planted``.
