# TopMetal2 lines beside a wide one: the kit's rule TM2.bR (design rules,
# TopMetal2): where at least one of two TopMetal2 lines is wider than 5.0 um
# and they run side by side over more than 50.0 um, they keep at least 5.0 um
# apart. A line is wide where it survives a shrink by half of 5.0 um and the
# growth back. The check is transparent: the line itself lies on the edge of
# its wide part and would otherwise shield every pair. One category, TM2.bR,
# holds each pair of facing edges closer than 5.0 um over a projected run of
# more than 50.0 um.
#
# Variables: input (GDS), topcell, report (the lyrdb it writes), threads.
source($input, $topcell)
report("TopMetal2 lines beside a line wider than 5.0 um", $report)
deep
threads(($threads || 1).to_i)

topmetal2 = polygons(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
close = topmetal2.separation(wide, 5.0.um, projection, transparent, projection_limits(50.001.um, nil))
close.output("TM2.bR", "TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a parallel run of more than 50.0 um")
