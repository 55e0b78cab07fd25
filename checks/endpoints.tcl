# Setup endpoints of one mode at the slow corner, with their worst path's
# startpoint and slack, for the table of failing endpoints by unit and cause
# (checks/endpoints.py). Inputs in the environment: LIBS (slow corner
# Liberty), ODB, SPEF, SDC, LIMIT (list endpoints with less slack, ns), OUT.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set out [open $::env(OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(LIMIT) -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.4f\t%s\t%s" $slack $start $end]
  incr count
}
close $out
puts "endpoints: $count"
