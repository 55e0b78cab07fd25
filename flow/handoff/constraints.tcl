source [file join [file dirname [info script]] setup.tcl]

set role $::env(ROLE)
set corners {slow typ fast}

# The level with every corner, so that the register that a budget counts from
# is the one nearest the mean clock arrival at all of them.
read_level $corners
set ::clock_tree_built 1

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

if {$role eq "resolve"} {
  # COMMON CONSTRAINTS IN PLACE
  # The mode's file with the common file that it sources put in its place.
  set sdc $::env(SDC)
  set pattern {(?n)^source \[file join \[file dirname \[info script\]\] (\S+)\]$}
  set text [read_text $sdc]
  while {[regexp $pattern $text line name]} {
    set common [string trimright [read_text [file join [file dirname $sdc] $name]] \n]
    set at [string first $line $text]
    set text [string replace $text $at [expr {$at + [string length $line] - 1}] $common]
  }
  set inlined $out/inlined.sdc
  write_lines $inlined [list [string trimright $text \n]]
  read_level_constraints $inlined
  write_sdc $out/timed.sdc

  # BUDGET REFERENCES
  # Each clock's register is written out by name, and the helper that found it
  # is no longer sourced. The helper also propagated the clocks through the
  # built trees, which the file now does itself.
  set helper {(?n)^source /opt/signoff/sdc\.tcl$}
  if {![regexp $helper $text]} {
    error "$sdc does not source the budget helper"
  }
  set text [regsub $helper $text [join [list \
    "# The clocks run through the built trees, and the budgets count from the register nearest" \
    "# the mean clock arrival of the routed layout at every corner." \
    "set_propagated_clock \[all_clocks\]"] \n]]
  set references {}
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    if {[dict exists $references $clock]} {
      continue
    }
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "no register for the budgets of $clock"
    }
    set pin [get_full_name [lindex $words [expr {$at + 1}]]]
    dict set references $clock $pin
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {[escape $pin]}\]\]"] $text]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    error "budget helper calls left in the resolved constraints"
  }
  write_lines $::env(RESOLVED) [list [string trimright $text \n]]
  dict for {clock pin} $references {
    puts "$clock budgets from $pin"
  }
} else {
  read_level_constraints $::env(RESOLVED)
  write_sdc $out/timed.sdc
}
