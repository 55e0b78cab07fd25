Top strips and channels
=======================

Review finding R12 widened both notch strips from 40 to 60 um (60.00 um
across, 16 rows or 60.48 um up). The floorplan derives them, like every other
coordinate, from the partition's size and one table of widths; the control
column stays at 300 um, the channels at 39.84 x 37.80 um and the strips along
the north edge, east of ``u_part2`` and under ``u_part3`` at 40 um. The die
grows to 5670.72 x 3046.68 um, with a notch of 3810.24 x 1474.20 um, and the
notch's inner corner now lies 20 um under the east end of ``u_part1``.

Both runs below read the routed partition's views and count, for each strip,
the most nets whose global-route guides cross one gcell boundary across it,
against the on-track tracks of its signal layers.

.. list-table::
   :header-rows: 1

   * - Strip or channel
     - 40 um strips, nets / tracks
     - Final, nets / tracks
   * - notch strip, south
     - 228 / 196
     - 216 / 286
   * - notch strip, west
     - 221 / 176
     - 144 / 266
   * - channel ``u_part0``, ``u_part1``
     - 167 / 176
     - 170 / 176
   * - channel ``u_part1``, ``u_part2``
     - 176 / 176
     - 175 / 176
   * - channel ``u_part2``, ``u_part3``
     - 179 / 178
     - 90 / 178
   * - north strip
     - 124 / 196
     - 115 / 196
   * - east strip
     - 86 / 177
     - 108 / 177
   * - strip under ``u_part3``
     - not counted
     - 108 / 196
   * - gcell edges over capacity (of them over partitions)
     - 1,973 (1,756)
     - 7 (6)
   * - wires over their tracks
     - 2,187
     - 8

Widening alone did not close the route. With 60 um strips the west strip
carried 273 nets on 266 tracks and the channel between ``u_part1`` and
``u_part2`` 183 on 176 (cuts at gcell centres then), and 730 gcell edges
stayed over capacity. The causes, net by net:

- The fence of the exchange registers in the west strip held the registers
  alone. Their load gates (an a22oi and an inverter a bit) were pushed out of
  it and drew 78 nets along the strip. The fences now take in the gates that
  feed only their registers.
- The exchange between ``u_part2`` and ``u_part3`` ran along the channel
  above ``u_part3`` and up the west strip, 46 nets in each. It now runs down
  the east strip and along the strip under ``u_part3``, which leaves the
  channel to the 63 outputs of ``u_part2`` and the inputs of ``u_part3``
  (179 nets across it before, 87 now).
- Up to 16 of the 64 stripe 3 inputs went west along the north strip and down
  the channel west of ``u_part2``, the shorter way to the west end of
  ``u_part3``'s inputs. Their registers now stand at the top of the east
  strip, from where the east strip is the shorter way.
- The exchange registers of the links between ``u_part0``, ``u_part1`` and
  ``u_part2`` were spread by the placer from the notch strip to 600 um up the
  channels. They are now fenced between the sender's ``xe_`` and the
  receiver's ``xw_`` pins, half of the rows left free, and the buffers of the
  trees and repairs that serve them stand among them.
- ``test_mode``, held in every mode and so never buffered, was routed
  straight across ``u_part0`` and ``u_part1`` (486 edges of no capacity), and
  the core reset and ``scan_en`` sent dozens of branches up the channels.
  These three now get trees by free area, along a spine in the southern notch
  strip.
- The grid's stacked vias from the Metal1 rails to the TopMetal1 straps were
  five cuts wide and closed about five tracks of each of Metal2 to Metal5 at
  every strap, about 14 of the 178 vertical tracks of a channel. They are now one
  cut wide and on the tracks.

The channels between the partitions stay the tightest places. Between the
receiver's ``xw_`` pins, 142 to 180 um above the partition's south edge, and
the sender's ``xe_`` pins, 128 um higher, every exchange bit runs along the
channel beside the some 100 bus wires that climb from the notch strip to the
receiver's west pins, and the global route reads the stretch at 144% of what
detailed routing can fill. Before the grid was strengthened the count above
the tracks (180 on 176 in the channel west of ``u_part2``) was taken by the
global router with no edge over capacity, partly off the design's tracks on
the upper layers, and the detailed route closed it with no marker. The channels keep their 40 um. The partition's pin plan, not the
top, sets this load: ``xw_`` and ``xe_`` at one height would take 46 wires off
each channel.

The supply grid was strengthened afterwards to meet the drop limit
(``irc_top_route.rst``): TopMetal1 straps of 4 um every 16 um where they
were 2.2 um every 30 um, two or three of each net in a channel. That took
channel tracks: the global route of the placement now reads 7 gcell edges
over capacity with 8 wires over their tracks, at the exchange pins in and
beside the channel west of ``u_part2`` (6 of the edges lie on gcells that
straddle ``u_part1``'s east edge), at most 31 wires on 29 tracks, and the detailed route closes them with no
marker. The net counts across the strips stayed within a few nets of the run
before.

Excerpt of the final placement stage (``place_timing.txt``)::

  global route, crowded gcell edges        7
    of them over the partitions            6
    wires over their tracks                8
    most crowded                           31 wires on 29 tracks at (3866.4, 1720.8) um
    tightest area                          (3830.4, 1728.0) (3859.2, 1756.8) um: 144% of what detailed routing can fill; 0.3% of the die is above 100%.
    across the notch strip, south           216 nets,  286 tracks
    across the north strip                  115 nets,  196 tracks
    across the channel u_part2, u_part3      90 nets,  178 tracks
    across the channel u_part0, u_part1     170 nets,  176 tracks
    across the channel u_part1, u_part2     175 nets,  176 tracks
    across the east strip                   108 nets,  177 tracks
    across the notch strip, west            144 nets,  266 tracks
    across the strip under u_part3          108 nets,  196 tracks

Not checked here: the count of tracks ignores the off-track routes that the
global router allows on the upper layers, and counts no track of a gcell that
straddles a partition's edge.
