# RESET ASSERTION INTO THE OTHER DOMAIN
# The fall of each reset pin reaches the other domain's first synchroniser stage through the clear arcs of held and
# done, which the timer leaves out unless told. With them in, each path is held to the 8.0 ns bound of the
# asynchronous inputs in the func SDC, at the slow corner on the given parasitics. PATHS_SDC, PATHS_REPORT, and
# either the database RESET_ODB with PATHS_SPEF, or a netlist RESET_NETLIST, timed without wires.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(RESET_NETLIST)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_verilog $::env(RESET_NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(RESET_ODB)
  read_spef $::env(PATHS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

set report [open $::env(PATHS_REPORT) w]
set misses 0
foreach {pin sync} {rst_n u_ahb.u_sample_running_sync.meta$_DFF_P_ hresetn u_ahb.u_bus_running_sync.meta$_DFF_P_} {
  set ends [sta::find_timing_paths -from [get_ports $pin] -to [get_pins $sync/D] -path_delay max -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $report "RESET ASSERTION MISS: no timed path from $pin to $sync/D"
    incr misses
    continue
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set verdict [expr {$slack >= 0 ? "ok" : "MISS"}]
  if {$slack < 0} { incr misses }
  puts $report [format "RESET ASSERTION %-8s -> %-42s arrival %6.3f ns  slack %6.3f ns  %s" $pin $sync/D $arrival $slack $verdict]
}
puts $report [expr {$misses ? "RESET ASSERTION FAIL: $misses paths" : "RESET ASSERTION PASS: 2 paths within the bound"}]
close $report
report_checks -from [get_ports {rst_n hresetn}] -to [get_pins {u_ahb.u_*_running_sync.meta$_DFF_P_/D}] \
  -path_delay max -format full -digits 3 >> $::env(PATHS_REPORT)
if {$misses} { error "report_reset_assertion: $misses paths miss the bound" }
