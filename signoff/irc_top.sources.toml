# Supply taps of the top on TopMetal2, six for each net along the north and
# east edges, written by the top's grid stage (flow/top/grid.tcl) into
# build/irc_top/power_sources.toml and copied here for the sign-off runs.
[power]
sources.VDD = [["TopMetal2", 889.44, 3025.56], ["TopMetal2", 2072.88, 3025.56], ["TopMetal2", 3256.32, 3025.56], ["TopMetal2", 5041.44, 3025.56], ["TopMetal2", 5668.72, 1521.56], ["TopMetal2", 5668.72, 529.56]]
sources.VSS = [["TopMetal2", 889.44, 3033.56], ["TopMetal2", 2072.88, 3033.56], ["TopMetal2", 3256.32, 3033.56], ["TopMetal2", 5041.44, 3033.56], ["TopMetal2", 5668.72, 1529.56], ["TopMetal2", 5668.72, 537.56]]
