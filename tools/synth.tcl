# gatesyn synthesis of holyoke_rgm.
# Words: file list, func SDC, output folder, threads, tech LEF, dont-use cells as one word, then the
# slow Liberty files, cells first and macros last (the first sets the time unit).

lassign $argv file_list sdc_file out_dir threads tech_lef dont_use
set libs [lrange $argv 6 end]
set top holyoke_rgm

set_thread_count $threads

# LIBRARIES
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
set_dont_use $dont_use

# SOURCES
# A list line is a source file or an include folder (-I DIR, +incdir+DIR); paths count from the project's root.
set list_dir [file dirname [file dirname [file normalize [info script]]]]
set sources {}
set includes {}
set fh [open $file_list r]
foreach line [split [read $fh] "\n"] {
  regsub {(//|#).*$} $line {} line
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.+?)\+?$} $line -> dir] || [regexp {^-I\s*(\S+)$} $line -> dir]} {
    lappend includes [file join $list_dir $dir]
  } elseif {[string index $line 0] eq "-" || [string index $line 0] eq "+"} {
    error "synth.tcl: unread line in $file_list: $line"
  } else {
    lappend sources [file join $list_dir $line]
  }
}
close $fh
foreach dir $includes {
  read_rtl -include $dir
}
read_rtl -top $top $sources

# HIERARCHY
# optimised across the module borders, then grouped into the modules so that cells keep their unit's path
set_keep_hierarchy -all -across

# REGISTERS
# registers keep their names and polarity for the rtl and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# CLOCK GATES
# instantiated gates stay, also one that is always enabled
set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]

# the inner stages guide the equivalence check of the placed netlist; they do not change the netlist
synthesize -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.txt

# COUNTS BY UNIT
# units of the units note, section Files and modules, by the path at the head of each instance name in
# the written netlist; the top's own cells count under top. Flip-flops are the kit's sg13g2_*df* cells.
set units {u_frontend u_gold u_gridwriter u_labeler u_clusterer u_numerology u_ahb u_tac u_mbist}
foreach unit [concat $units top total] {
  foreach field {cells flops area macros} { dict set count $unit $field 0 }
}
set fh [open $out_dir/$top.v r]
while {[gets $fh line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  set lib_cell [get_lib_cells -quiet */$cell]
  if {$lib_cell eq ""} { error "synth.tcl: no library cell $cell for $name" }
  set unit top
  foreach candidate $units {
    if {[string match $candidate.* $name]} { set unit $candidate }
  }
  foreach key [list $unit total] {
    if {[string match RM_* $cell]} {
      dict set count $key macros [expr {[dict get $count $key macros] + 1}]
      continue
    }
    dict set count $key cells [expr {[dict get $count $key cells] + 1}]
    dict set count $key area [expr {[dict get $count $key area] + [get_property $lib_cell area]}]
    if {[regexp {^sg13g2_s?df} $cell]} { dict set count $key flops [expr {[dict get $count $key flops] + 1}] }
  }
}
close $fh
set fh [open $out_dir/counts.txt w]
puts $fh "# Standard cells, flip-flops, standard-cell area and macros by unit of the synthesized netlist"
puts $fh [format "%-14s %8s %8s %12s %7s" unit cells flops area_um2 macros]
foreach unit [concat $units top total] {
  puts $fh [format "%-14s %8d %8d %12.1f %7d" $unit [dict get $count $unit cells] [dict get $count $unit flops] [dict get $count $unit area] [dict get $count $unit macros]]
}
close $fh
