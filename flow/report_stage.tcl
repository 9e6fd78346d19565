# STAGE REPORT
# Setup and hold at the slow and the fast corner, the clk_smp tree over every sink with the macros' clock
# pins, and the hold cells, for one stage of the flow. REPORT_STAGE: cts, grt, route or final.
# The SDC is read as sign-off reads it: after the tree, with the port budgets at the mean clock arrival.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
set database [dict get {cts 4_cts.odb grt 5_1_grt.odb route 5_route.odb final 6_final.odb} $stage]
read_db $::env(RESULTS_DIR)/$database
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# the tree's and the repair's estimates up to global routing, extraction once routed
switch $stage {
  cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  default {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  }
}
set ::clock_tree_built 1
read_sdc $::env(HOLYOKE_SDC)
set_propagated_clock [all_clocks]

# SLACK
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set fh [open $report w]
close $fh
foreach corner $::env(CORNERS) {
  foreach {side word} {max setup min hold} {
    puts [format "%s %s %s: worst %.3f ns, total %.3f ns" [string toupper $stage] $word $corner \
      [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -format end -digits 3 >> $report
    report_checks -path_delay $side -scenes $corner -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $report
  }
}

# CLOCK TREE
# latency of a sink: midway between early and late arrival of the rising clock edge, as sign-off takes it;
# empty where the mode stops the clock (the BIST engine's gate in func)
proc sink_latency {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}
proc pin_name {iterm} { return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} { lappend macro_pins $iterm }
  }
}
foreach corner $::env(CORNERS) {
  set latency {}
  set stopped 0
  foreach pin [concat [all_registers -rise_clock clk_smp -edge_triggered -clock_pins] \
                 [lmap iterm $macro_pins { get_pins [pin_name $iterm] }]] {
    set time [sink_latency $pin $corner clk_smp]
    if {$time eq ""} { incr stopped; continue }
    dict set latency [get_full_name $pin] $time
  }
  set ranked [lsort -real -stride 2 -index 1 $latency]
  lassign [lrange $ranked 0 1] first_pin first
  lassign [lrange $ranked end-1 end] last_pin last
  puts [format "%s CLK_SMP %s: %d sinks with %d macro clock pins (%d stopped), insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    [string toupper $stage] $corner [dict size $latency] [llength $macro_pins] $stopped $last $last_pin $first $first_pin [expr {$last - $first}]]
  set at($corner) $latency
  set bus {}
  foreach pin [all_registers -rise_clock hclk -edge_triggered -clock_pins] {
    lappend bus {*}[sink_latency $pin $corner hclk]
  }
  puts [format "%s HCLK %s: %d sinks, insertion %.3f ns, skew %.3f ns" [string toupper $stage] $corner [llength $bus] \
    [tcl::mathfunc::max {*}$bus] [expr {[tcl::mathfunc::max {*}$bus] - [tcl::mathfunc::min {*}$bus]}]]
}

# MACRO LEAVES
# a macro's clock pins against the registers on their leaf, at the slow corner; advance is the registers' mean
# latency less the macro pins' earliest
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    lappend pins [dict get $at(slow) [pin_name $iterm]]
    dict set leaves [$iterm getNet] 1
  }
  set registers {}
  foreach net [dict keys $leaves] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
      set key [pin_name $iterm]
      if {[dict exists $at(slow) $key]} { lappend registers [dict get $at(slow) $key] }
    }
  }
  if {[llength $registers]} {
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set advance [format "%.3f ns" [expr {$mean - [tcl::mathfunc::min {*}$pins]}]]
  } else {
    set advance "no register on the leaf"
  }
  puts [format "%s MACRO %s: %d clock pins on %d leaf, %d registers on it, advance %s" [string toupper $stage] \
    [string map {\\ {}} [$inst getName]] [llength $pins] [dict size $leaves] [llength $registers] $advance]
}

# GATED BRANCHES
# registers behind each clock gate against the free ones, at the slow corner
set gated {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set behind {}
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only] {
    set key [get_full_name $pin]
    if {[dict exists $at(slow) $key]} {
      lappend behind [dict get $at(slow) $key]
      dict set gated $key 1
    }
  }
  if {[llength $behind]} {
    puts [format "%s GATED %s: %d sinks, %.3f to %.3f ns" [string toupper $stage] [get_full_name $gate] [llength $behind] \
      [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind]]
  }
}
set free [lmap {key value} $at(slow) { if {[dict exists $gated $key]} continue; set value }]
puts [format "%s FREE: %d sinks, %.3f to %.3f ns" [string toupper $stage] [llength $free] \
  [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]
# the BIST engine's branch runs only in mbist mode (Modes table: mbist_en 1)
unset_case_analysis [get_ports mbist_en]
set_case_analysis 1 [get_ports mbist_en]
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set behind {}
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only] {
    if {![get_property $pin is_register_clock]} continue
    lappend behind {*}[sink_latency $pin slow clk_smp]
  }
  if {[llength $behind]} {
    puts [format "%s GATED IN MBIST %s: %d sinks, %.3f to %.3f ns" [string toupper $stage] [get_full_name $gate] [llength $behind] \
      [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind]]
  }
}

# HOLD CELLS
# cells that hold repair put in (named hold*), against the standard cells' area without fill
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_cells [$master getName]
  }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
puts [format "%s HOLD CELLS: %d, %.1f um2, %.2f%% of %.0f um2 of cells; %s" [string toupper $stage] $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area [lsort -stride 2 $hold_cells]]

# hold cells in front of each macro's inputs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set count 0
  set area 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "NULL" || ![string match hold* [$driver getName]]} break
      incr count
      set master [$driver getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set net [[lindex [lmap pin [$driver getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0] getNet]
    }
  }
  puts [format "%s HOLD CELLS AT %s: %d, %.1f um2" [string toupper $stage] [string map {\\ {}} [$inst getName]] $count $area]
}
