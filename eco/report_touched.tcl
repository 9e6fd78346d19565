# PATHS THROUGH THE ECO
# The worst setup paths at the slow corner or hold paths at the fast corner of one mode that run through a net
# whose pins the ECO changed, on the ECO's final database with that corner's parasitics, in the table of the
# worst-path report. PATHS_MODE, PATHS_SDC, PATHS_CORNER (slow or fast), PATHS_SPEF, PATHS_COUNT, PATHS_REPORT
# and ECO_TOUCHED_NETS.

set corner $::env(PATHS_CORNER)
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set fh [open $::env(ECO_TOUCHED_NETS)]
set names [split [string trim [read $fh]] \n]
close $fh
set nets [get_nets $names]
if {[llength $nets] != [llength $names]} { error "report_touched: [llength $names] nets listed, [llength $nets] found" }

# PATH TABLE
set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-5s %-6s %-5s %8s %8s %8s %8s %8s  %s" mode corner check slack start data capture skew \
  "startpoint -> endpoint"]
set count 0
foreach end [sta::find_timing_paths -through $nets -path_delay $side -group_path_count $::env(PATHS_COUNT) \
               -endpoint_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$end slack]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set start [sta::path_property [lindex [sta::path_end_property $end points] 0] arrival]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set skew [sta::time_sta_ui [$end clk_skew]]
  set from [sta::get_full_name [sta::path_end_property $end startpoint]]
  set to [sta::get_full_name [sta::path_end_property $end endpoint]]
  puts $report [format "%-5s %-6s %-5s %8.3f %8.3f %8.3f %8.3f %8.3f  %s -> %s" $::env(PATHS_MODE) $corner $check \
    $slack $start [expr {$arrival - $start}] $capture $skew $from $to]
  incr count
}

# OUTPUTS
# and the worst path to each port that PATHS_PORTS names, whatever its rank above
if {[info exists ::env(PATHS_PORTS)]} {
  foreach port $::env(PATHS_PORTS) {
    set ends [sta::find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "report_touched: no timed path to $port" }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set start [sta::path_property [lindex [sta::path_end_property $end points] 0] arrival]
    set from [sta::get_full_name [sta::path_end_property $end startpoint]]
    puts $report [format "%-5s %-6s %-5s %8.3f %8.3f %8.3f %8s %8s  %s -> %s (output)" $::env(PATHS_MODE) $corner $check \
      $slack $start [expr {$arrival - $start}] - - $from $port]
  }
}

# THROUGH THE SPARES
# the same table for the touched nets that a spare gate drives, which carry every new path
set spare_nets {}
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[string match spare_g* [get_full_name $cell]] && ![string match sg13g2_tie* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend spare_nets $net
    }
  }
}
if {[llength $spare_nets] == 0} { error "report_touched: no touched net is driven by a spare gate" }
puts $report "\nthrough the [llength $spare_nets] nets that spare gates drive"
set spare_count 0
foreach end [sta::find_timing_paths -through $spare_nets -path_delay $side -group_path_count $::env(PATHS_COUNT) \
               -endpoint_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$end slack]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set start [sta::path_property [lindex [sta::path_end_property $end points] 0] arrival]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set skew [sta::time_sta_ui [$end clk_skew]]
  set from [sta::get_full_name [sta::path_end_property $end startpoint]]
  set to [sta::get_full_name [sta::path_end_property $end endpoint]]
  puts $report [format "%-5s %-6s %-5s %8.3f %8.3f %8.3f %8.3f %8.3f  %s -> %s" $::env(PATHS_MODE) $corner $check \
    $slack $start [expr {$arrival - $start}] $capture $skew $from $to]
  incr spare_count
}
close $report
if {$count == 0} { error "report_touched: no timed path through the [llength $nets] touched nets" }
if {$spare_count == 0} { error "report_touched: no timed path through the spare gates" }
