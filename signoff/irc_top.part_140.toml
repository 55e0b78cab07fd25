# The partition as the top's 140 MHz configurations read it: the same
# abstract, GDS and timing views, and its own sign-off at 140 MHz.
[[macro]]
name = "irc_part"
lef = "build/irc_part/views/irc_part.lef"
gds = "build/irc_part/final.gds"
lib = { slow = "build/irc_part/views/irc_part_slow.lib", typical = "build/irc_part/views/irc_part_typ.lib", fast = "build/irc_part/views/irc_part_fast.lib" }
report = "build/signoff/irc_part_140/report.json"
