# Supply taps of the top on TopMetal2, six for each net along the north and
# east edges, written by the top's grid stage (flow/top/grid.tcl) into
# build/irc_top/power_sources.toml and copied here for the sign-off runs.
[power]
sources.VDD = [["TopMetal2", 157.68, 3025.56], ["TopMetal2", 2072.88, 3025.56], ["TopMetal2", 3858.00, 3025.56], ["TopMetal2", 5667.97, 2273.56], ["TopMetal2", 5667.97, 1521.56], ["TopMetal2", 5667.97, 769.56]]
sources.VSS = [["TopMetal2", 157.68, 3033.56], ["TopMetal2", 2072.88, 3033.56], ["TopMetal2", 3858.00, 3033.56], ["TopMetal2", 5667.97, 2265.56], ["TopMetal2", 5667.97, 1529.56], ["TopMetal2", 5667.97, 777.56]]
