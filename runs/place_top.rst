Top placement
=============

The first top placement ran with the partition's abstract and timing views
written from the placed partition, on an L-shaped die polygon (six corners):
bounding box 5672.16 x 3046.68 um, notch 3831.36 x 1493.10 um. All four
partitions are R0, with 40 um channels and strips. Clocks ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, slow corner
     - +0.943 ns
   * - total negative slack
     - 0
   * - worst hold slack, slow corner
     - +0.196 ns
   * - top cells after placement
     - 6,305, of which 3,425 buffers
   * - scan flops (TAP kept plain)
     - 825 (52)

A global route after placement measured the load of each strip against its
tracks:

.. list-table::
   :header-rows: 1

   * - Strip
     - Nets crossing
     - Tracks
   * - notch strip, south
     - 218
     - 196
   * - notch strip, west
     - 219
     - 177
   * - channel ``u_part2`` / ``u_part3``
     - 177
     - 178
   * - channel ``u_part1`` / ``u_part2``
     - 168
     - 177
   * - channel ``u_part0`` / ``u_part1``
     - 162
     - 176

The channels between partitions fit, as review finding R10 expected. Both
notch strips were over, because they carry the broadcast buses, the returns
of three partitions and 32 scan wires a partition. The fix (R12) widens both
notch strips to 60 um; they are not channels between partitions. A strip of
40 um under ``u_part3`` was added so that its 63 outputs can turn west.

.. image:: irc_top_place.png
