# RESET FALL INTO THE OTHER DOMAIN
# The fall of each reset pin reaches the other domain's first synchroniser stage only through the asynchronous clear
# arcs of its reset synchroniser's registers, which the timer leaves out unless told, so sign-off's timing never
# sees these paths. Each is held to the bound as a max delay that ignores clock latency, as the func SDC's
# crossings are, so the first stage's setup time counts. Exits 1 on a miss and 2 when an input, a register or a
# path cannot be found.

set misses 0
set missed {}
proc cannot {text} {
  puts "CHECK-RESET-FALL CANNOT RUN: $text"
  exit 2
}
proc need_file {path} {
  if {![file isfile $path]} { cannot "no file $path" }
  return $path
}
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_BOUND_NS CHECK_RESET_PATHS SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot "$name is not set" }
}
set bound $::env(CHECK_BOUND_NS)
if {![string is double -strict $bound]} { cannot "bound '$bound' is not a number" }
set paths $::env(CHECK_RESET_PATHS)
if {[llength $paths] % 3 != 0} { cannot "CHECK_RESET_PATHS is not a list of reset, clock and register pattern" }

# DESIGN
# slow corner alone
set odb [need_file $::env(CHECK_ODB)]
foreach lib $::env(SLOW_LIB_FILES) { read_liberty [need_file $lib] }
read_db $odb

# PARASITICS
set spef [need_file $::env(CHECK_SPEF)]
read_spef $spef
puts "CHECK-RESET-FALL parasitics: $spef"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need_file $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]
puts "CHECK-RESET-FALL constraints: $::env(CHECK_SDC)"

# clear and preset arcs are off by default
set sta_preset_clear_arcs_enabled 1

# unannotated drivers, to hold against each path's pins
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { cannot "report_parasitic_annotation gave no count" }
set bare {}
foreach line [split $annotation \n] { dict set bare [string trim $line] 1 }

# PATHS
# the latest fall of the reset pin into each matching register's D pin, under the check's own bound
set timed 0
foreach {reset clock pattern} $paths {
  set port [get_ports -quiet $reset]
  if {$port eq ""} { cannot "no port $reset" }
  if {[get_clocks -quiet $clock] eq ""} { cannot "no clock $clock" }
  set ends [get_pins -quiet $pattern/D]
  if {$ends eq ""} { cannot "no register D pin matches $pattern/D" }

  foreach end_pin $ends {
    set end_name [get_full_name $end_pin]
    set_max_delay $bound -ignore_clock_latency -from $port -to $end_pin
    set found [find_timing_paths -fall_from $port -to $end_pin -path_delay max]
    if {![llength $found]} { cannot "no timed path from the fall of $reset to $end_name" }
    set path [lindex $found 0]
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    set required [sta::time_sta_ui [$path data_required_time]]
    set slack [sta::time_sta_ui [$path slack]]
    foreach figure [list $arrival $required $slack] {
      if {![string is double -strict $figure] || abs($figure) > 1e6} { cannot "no timed figures at $end_name from $reset" }
    }

    # the capturing register's clock
    set capture [get_property $path endpoint_clock]
    set capture_name [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]

    # clear arcs and unannotated drivers on the way
    set clears {}
    set unannotated {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[dict exists $bare $name]} { lappend unannotated $name }
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "RESET_B"} {
        lappend clears $name
      }
    }
    if {[llength $unannotated]} { cannot "drivers without parasitics on the path to $end_name: $unannotated" }

    set verdict [expr {$slack >= 0 && [llength $clears] && $capture_name eq $clock}]
    puts [format "CHECK-RESET-FALL %-8s -> %-44s arrival %6.3f ns  required %6.3f ns  slack %6.3f ns  bound %s ns  %s" \
      $reset $end_name $arrival $required $slack $bound [expr {$verdict ? "ok" : "MISS"}]]
    puts "CHECK-RESET-FALL   captured by $capture_name (expected $clock), clear arcs at [expr {[llength $clears] ? [join $clears {, }] : {none}}]"
    if {!$verdict} {
      incr misses
      lappend missed "$reset -> $end_name"
    }
    incr timed

    # the whole path for the log
    report_checks -fall_from $port -to $end_pin -path_delay max -format full -fields {net cap slew} \
      -digits 3
  }
}

# VERDICT
foreach name $missed { puts "CHECK-RESET-FALL MISS: $name" }
if {$misses} {
  puts "CHECK-RESET-FALL FAIL: $misses of $timed paths miss the $bound ns bound"
  exit 1
}
puts "CHECK-RESET-FALL PASS: $timed paths within the $bound ns bound"
exit 0
