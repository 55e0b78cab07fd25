Power by unit and kind
======================

Excerpts of ``make power-table`` and ``make frame-power`` on the builds of
release 1.4 (power-14, on release-14's layouts) and release 1.5 (release-15
and frame-15). Power is at the typical corner, 1.20 V and 25 C, in mW. The
workload rows are sign-off's power check over the whole bench ``workload``
run; shift and memory test are the IR check's load cases; the frame windows
come from gate-level runs of the workload on the routed netlists. Leakage is
in uW and is part of each total. The full tables are
``build/checks/power/power_table.rst`` and ``frame_power.rst`` of each build.

Savings by unit
---------------

Each unit's registers, clock gates and the clock tree that reaches it alone
(the "to" rows of the tables below), over the workload run, in mW. The
gates that do it are those of the specification, Clocking.

=====================================  ===========  ===========  =======
unit and its gates                     release 1.4  release 1.5  saved
=====================================  ===========  ===========  =======
u_solver: ghost rows, lanes, control          8.86         1.91     6.95
u_load_est: tables, stages, read              9.41         3.08     6.33
u_gain_apply: slopes, records, fetch          7.35         3.54     3.81
SRAM wrappers: read data, five                2.31         0.88     1.43
u_gain_upd: ports, walk, data path            1.86         0.65     1.21
u_moment_acc: port, pending, line             1.69         1.03     0.66
partition total                              35.14        14.04    21.10
top's own cells                               7.26         5.99     1.27
=====================================  ===========  ===========  =======

The partition's remaining 14.04 mW is 8.03 mW of registers, most of them the
ungated pixel path and exchange and the gated banks' residue, 4.73 mW of
clock tree, 0.59 mW of the 287 gates and their copies, and 0.69 mW of logic
and SRAMs.

Partition by kind
-----------------

Release 1.4:

============  =========  ===========  ==========  =====  =====  =====  ==========
case          registers  clock gates  clock tree  logic  SRAMs  total  leakage uW
============  =========  ===========  ==========  =====  =====  =====  ==========
workload          24.98         0.00        9.44   0.46   0.25  35.14        10.9
shift             14.36         0.00        2.25  13.15   2.79  32.56        11.2
memtest           20.00         0.00        9.33   0.09  36.05  65.46        11.2
memtest idle      20.00         0.00        9.33   0.00   0.17  29.50        11.2
============  =========  ===========  ==========  =====  =====  =====  ==========

Release 1.5:

============  =========  ===========  ==========  =====  =====  =====  ==========
case          registers  clock gates  clock tree  logic  SRAMs  total  leakage uW
============  =========  ===========  ==========  =====  =====  =====  ==========
workload           8.03         0.59        4.73   0.44   0.25  14.04        11.0
shift             13.84         0.32        2.11  13.02   2.80  32.09        11.2
memtest            5.40         0.57        4.48   0.28  36.07  46.79        11.3
memtest idle       4.10         0.50        3.91   0.00   0.16   8.69        11.3
============  =========  ===========  ==========  =====  =====  =====  ==========

Top by kind
-----------

Release 1.4:

======================  =========  ===========  ==========  =====  =====  ==========  ======  ==========
case                    registers  clock gates  clock tree  logic  SRAMs  partitions   total  leakage uW
======================  =========  ===========  ==========  =====  =====  ==========  ======  ==========
workload, irc_top            4.24         0.00        2.92   0.10   0.00      140.57  147.82        46.4
workload, irc_top_eco        4.25         0.00        2.93   0.10   0.00      140.57  147.85        46.5
workload, irc_top_eco2       4.25         0.00        2.94   0.10   0.00      140.57  147.86        46.5
shift                        1.67         0.00        0.67   2.32   0.00      130.24  134.91        47.3
memtest                      3.56         0.00        2.93   0.00   0.00      153.95  160.44        47.6
======================  =========  ===========  ==========  =====  =====  ==========  ======  ==========

Release 1.5:

======================  =========  ===========  ==========  =====  =====  ==========  ======  ==========
case                    registers  clock gates  clock tree  logic  SRAMs  partitions   total  leakage uW
======================  =========  ===========  ==========  =====  =====  ==========  ======  ==========
workload, irc_top            3.25         0.01        2.63   0.10   0.00       56.14   62.13        46.8
workload, irc_top_eco        3.26         0.01        2.63   0.10   0.00       56.14   62.14        46.8
workload, irc_top_eco2       3.26         0.01        2.64   0.11   0.00       56.14   62.16        46.8
shift                        1.58         0.01        0.64   2.33   0.00      128.37  132.94        47.5
memtest                      2.91         0.02        2.72   0.00   0.00       72.85   78.50        47.9
======================  =========  ===========  ==========  =====  =====  ==========  ======  ==========

Partition workload by unit
--------------------------

Release 1.4:

==================  =========  ===========  ==========  =====  =====  =====  =======
unit                registers  clock gates  clock tree  logic  SRAMs  total  leakage
==================  =========  ===========  ==========  =====  =====  =====  =======
u_load_est               6.71         0.00        0.00   0.00   0.00   6.71     0.00
u_moment_acc             1.28         0.00        0.00   0.00   0.00   1.28     0.00
u_gain_upd               1.40         0.00        0.00   0.00   0.00   1.40     0.00
u_solver                 6.57         0.00        0.00   0.00   0.00   6.57     0.00
u_gain_apply             5.55         0.00        0.00   0.00   0.00   5.55     0.00
u_blk0                   0.33         0.00        0.00   0.00   0.02   0.35     0.00
u_blk1                   0.32         0.00        0.00   0.00   0.02   0.34     0.00
u_blk2                   0.32         0.00        0.00   0.00   0.03   0.35     0.00
u_red                    0.34         0.00        0.00   0.00   0.09   0.43     0.00
u_black                  0.34         0.00        0.00   0.00   0.09   0.42     0.00
(top level)              1.85         0.00        9.44   0.46   0.00  11.75     0.01
  to u_load_est          0.17         0.00        2.49   0.04   0.00   2.70     0.00
  to u_moment_acc        0.02         0.00        0.27   0.11   0.00   0.41     0.00
  to u_gain_upd          0.10         0.00        0.35   0.02   0.00   0.46     0.00
  to u_solver            0.28         0.00        1.84   0.17   0.00   2.29     0.00
  to u_gain_apply        0.02         0.00        1.75   0.03   0.00   1.80     0.00
  to u_blk0              0.00         0.00        0.04   0.01   0.00   0.05     0.00
  to u_blk1              0.00         0.00        0.08   0.01   0.00   0.09     0.00
  to u_blk2              0.00         0.00        0.03   0.02   0.00   0.05     0.00
  to u_red               0.00         0.00        0.07   0.02   0.00   0.09     0.00
  to u_black             0.00         0.00        0.13   0.02   0.00   0.14     0.00
  to several units       0.60         0.00        2.22   0.01   0.00   2.83     0.00
  to no unit             0.65         0.00        0.18   0.01   0.00   0.84     0.00
total                   24.98         0.00        9.44   0.46   0.25  35.14     0.01
==================  =========  ===========  ==========  =====  =====  =====  =======

Release 1.5:

==================  =========  ===========  ==========  =====  =====  =====  =======
unit                registers  clock gates  clock tree  logic  SRAMs  total  leakage
==================  =========  ===========  ==========  =====  =====  =====  =======
u_load_est               1.85         0.19        0.00   0.00   0.00   2.04     0.00
u_moment_acc             0.69         0.02        0.00   0.00   0.00   0.70     0.00
u_gain_upd               0.36         0.06        0.00   0.00   0.00   0.42     0.00
u_solver                 0.99         0.19        0.00   0.00   0.00   1.18     0.00
u_gain_apply             2.43         0.08        0.00   0.00   0.00   2.51     0.00
u_blk0                   0.04         0.01        0.00   0.00   0.02   0.07     0.00
u_blk1                   0.04         0.01        0.00   0.00   0.02   0.07     0.00
u_blk2                   0.05         0.01        0.00   0.00   0.03   0.09     0.00
u_red                    0.09         0.01        0.00   0.00   0.09   0.19     0.00
u_black                  0.09         0.01        0.00   0.00   0.09   0.19     0.00
u_config_gate            0.00         0.00        0.00   0.00   0.00   0.00     0.00
u_read_gate              0.00         0.00        0.00   0.00   0.00   0.00     0.00
u_start_gate             0.00         0.00        0.00   0.00   0.00   0.00     0.00
(top level)              1.40         0.00        4.73   0.44   0.00   6.56     0.01
  to u_load_est          0.12         0.00        0.89   0.04   0.00   1.04     0.00
  to u_moment_acc        0.05         0.00        0.20   0.09   0.00   0.33     0.00
  to u_gain_upd          0.04         0.00        0.17   0.02   0.00   0.23     0.00
  to u_solver            0.20         0.00        0.37   0.16   0.00   0.73     0.00
  to u_gain_apply        0.03         0.00        0.98   0.03   0.00   1.03     0.00
  to u_blk0              0.00         0.00        0.04   0.01   0.00   0.06     0.00
  to u_blk1              0.00         0.00        0.04   0.01   0.00   0.05     0.00
  to u_blk2              0.00         0.00        0.04   0.02   0.00   0.05     0.00
  to u_red               0.00         0.00        0.04   0.01   0.00   0.05     0.00
  to u_black             0.00         0.00        0.04   0.02   0.00   0.06     0.00
  to u_config_gate       0.00         0.00        0.00   0.00   0.00   0.00     0.00
  to u_read_gate         0.00         0.00        0.00   0.00   0.00   0.00     0.00
  to u_start_gate        0.00         0.00        0.00   0.00   0.00   0.00     0.00
  to several units       0.58         0.00        1.48   0.01   0.00   2.07     0.00
  to no unit             0.39         0.00        0.45   0.01   0.00   0.85     0.00
total                    8.03         0.59        4.73   0.44   0.25  14.04     0.01
==================  =========  ===========  ==========  =====  =====  =====  =======

Frame average
-------------

Release 1.4, windows:

========  ========  =========  ========  ==========  ==========  ==========  ==========  ==========  ======
window     from ns      to ns    cycles  u_part0 mW  u_part1 mW  u_part2 mW  u_part3 mW  top own mW  die mW
========  ========  =========  ========  ==========  ==========  ==========  ==========  ==========  ======
idle         747.9     1443.5      80.0       39.45       39.50       39.54       39.48       11.42  169.39
stream    834268.2  1084643.4  28,792.0       34.39       34.39       34.35       34.39        7.50  145.01
solve     544936.3   831866.3  32,995.6       38.62       38.55       38.56       38.63        7.42  161.78
========  ========  =========  ========  ==========  ==========  ==========  ==========  ==========  ======

Release 1.4, phases:

==================================  =========  =======  ============  ==========  ======
phase                                  cycles    share  partition mW  top own mW  die mW
==================================  =========  =======  ============  ==========  ======
beats, solve running                  114,152    5.96%         38.54        7.36  161.37
beats                                 922,648   48.13%         34.30        7.44  144.61
horizontal blanking, solve running     88,448    4.61%         43.68       11.34  186.16
horizontal blanking                   714,890   37.30%         39.45       11.42  169.39
vertical blanking                      76,672    4.00%         39.45       11.42  169.39
frame average                       1,916,810  100.00%         37.11        9.26  157.76
==================================  =========  =======  ============  ==========  ======

Release 1.5, windows:

========  ========  =========  ========  ==========  ==========  ==========  ==========  ==========  ======
window     from ns      to ns    cycles  u_part0 mW  u_part1 mW  u_part2 mW  u_part3 mW  top own mW  die mW
========  ========  =========  ========  ==========  ==========  ==========  ==========  ==========  ======
idle         747.9     1443.5      80.0       13.96       14.00       14.03       13.98        9.98   65.96
stream    834268.2  1084643.4  28,792.0       12.65       12.65       12.65       12.65        6.17   56.76
solve     544936.3   831866.3  32,995.6       17.59       17.68       17.69       17.59        6.15   76.69
========  ========  =========  ========  ==========  ==========  ==========  ==========  ==========  ======

Release 1.5, phases:

==================================  =========  =======  ============  ==========  ======
phase                                  cycles    share  partition mW  top own mW  die mW
==================================  =========  =======  ============  ==========  ======
beats, solve running                  114,152    5.96%         17.56        6.09   76.54
beats                                 922,648   48.13%         12.62        6.11   56.60
horizontal blanking, solve running     88,448    4.61%         18.90        9.96   85.89
horizontal blanking                   714,890   37.30%         13.96        9.98   65.96
vertical blanking                      76,672    4.00%         13.96        9.98   65.96
frame average                       1,916,810  100.00%         13.76        7.88   63.00
==================================  =========  =======  ============  ==========  ======
