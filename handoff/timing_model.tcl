# INPUTS
# HANDOFF_LIBS: one corner's views alone; HANDOFF_SPEF: its parasitics; HANDOFF_SDC: func mode without
# set_driving_cell and set_load; HANDOFF_CORNER: its name; HANDOFF_LIB, HANDOFF_MIN_LIB: the views for max and min
# delays

source [file join [file dirname [info script]] layout.tcl]
need_env HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIB HANDOFF_MIN_LIB
need_files $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)
read_corner_libs
read_layout
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# after the tree: propagated clocks; port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# MEAN CLOCK ARRIVAL
# the port budgets' reference, which a Liberty arc cannot carry: it goes into the generator line
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  lappend arrivals "$clock [format %.4f [mean_clock_arrival $clock]] ns"
}

# MODEL
# port delays and derates are set aside by write_timing_model itself
write_timing_model -library_name holyoke_rgm_$::env(HANDOFF_CORNER) -cell_name holyoke_rgm $::env(HANDOFF_LIB)

# MIN VIEW
# An edge arc holds one delay, which write_timing_model takes from the latest path. Where an output's earliest path
# from a clock is more than 10 ps shorter (hreadyout and hresp, whose first-edge ERROR adds gates beside their
# registers), a model is written for each such edge with the side inputs of that path's gates disabled. The min
# view is the main one with those edges' tables taken from them; a reader loads it for min delays.
unset_timing_derate

# per launching clock, the latest or earliest arrival and that path's pins after the register; a path
# object lasts only until the next search, so its pins are read here
proc output_arrivals {port transition side} {
  set arrivals {}
  set ends {}
  foreach end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 100000 \
                 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    if {[$end is_unconstrained]} continue
    set launch [get_property $end startpoint_clock]
    if {$launch in {"" NULL}} continue
    set clock [get_name $launch]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {![dict exists $arrivals $clock]
        || ($side eq "max" ? $arrival > [dict get $arrivals $clock] : $arrival < [dict get $arrivals $clock])} {
      dict set arrivals $clock $arrival
      dict set ends $clock $end
    }
  }
  set result {}
  dict for {clock end} $ends {
    set start [get_full_name [get_property $end startpoint]]
    set register [file dirname $start]
    set pins {}
    set after 0
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {$after && [file dirname $pin] ne $register} { lappend pins $pin }
      if {$pin eq $start} { set after 1 }
    }
    if {!$after} { handoff_fail "no startpoint $start on the path to [get_full_name $port]" }
    dict set result $clock [list [dict get $arrivals $clock] $pins]
  }
  return $result
}

# the other inputs of each gate on a path, to the gate's output on it
proc side_inputs {pins} {
  set cuts {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $input] in $pins} continue
      lappend cuts [list [get_property $input lib_pin_name] [get_property $pin lib_pin_name] $cell]
    }
  }
  return $cuts
}

set edges {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set latest [output_arrivals $port $transition max]
    dict for {clock figures} [output_arrivals $port $transition min] {
      if {![dict exists $latest $clock]} continue
      set early [lindex $figures 0]
      set late [lindex [dict get $latest $clock] 0]
      if {$late - $early > 0.010} {
        puts "HANDOFF min view: $name $transition from $clock, [format %.4f $early] ns against [format %.4f $late] ns"
        lappend edges [list $name $clock $transition [lindex $figures 1]]
      }
    }
  }
}

set arguments {}
foreach edge $edges {
  lassign $edge name clock transition pins
  set cuts [side_inputs $pins]
  foreach cut $cuts { set_disable_timing -from [lindex $cut 0] -to [lindex $cut 1] [lindex $cut 2] }
  set model $::env(HANDOFF_MIN_LIB).$name.$transition
  write_timing_model -library_name holyoke_rgm_$::env(HANDOFF_CORNER) -cell_name holyoke_rgm $model
  foreach cut $cuts { unset_disable_timing -from [lindex $cut 0] -to [lindex $cut 1] [lindex $cut 2] }
  puts "HANDOFF min view: $name $transition, [llength $cuts] side inputs cut"
  lappend arguments --edge $name $clock $transition $model
}
if {[catch {exec python3 [file join [file dirname [info script]] min_view.py] $::env(HANDOFF_LIB) \
       $::env(HANDOFF_MIN_LIB) --library holyoke_rgm_$::env(HANDOFF_CORNER)_min {*}$arguments} result]} {
  handoff_fail $result
}
puts $result

foreach {flag name clock transition model} $arguments { file delete $model }
set early_ports [lsort -unique [lmap edge $edges { lindex $edge 0 }]]

# DIE AREA
# write_timing_model gives the cell the area of its instances; the views carry the die's, from the routed DEF
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

# GENERATOR LINES
set source "write_timing_model in handoff/timing_model.tcl, from the routed DEF and the hand-off SPEF, SDC without\
 set_driving_cell and set_load; mean clock arrival at the registers: [join $arrivals {, }]"
set early [expr {[llength $early_ports] ? "earliest paths alone at [join $early_ports {, }]" : "no output has a shorter path"}]
foreach {path line} [list $::env(HANDOFF_LIB) "for max delays" $::env(HANDOFF_MIN_LIB) "for min delays, $early"] {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regsub {(\n[ \t]*cell[ \t]*\([ \t]*"?holyoke_rgm"?[ \t]*\)[ \t]*\{[ \t]*\n[ \t]*area[ \t]*:[ \t]*)[0-9.]+[ \t]*;?} \
         $text "\\1$die_area;" text]} {
    handoff_fail "$path: no area line at the head of cell holyoke_rgm"
  }
  set stream [open $path w]
  puts $stream "/* holyoke_rgm, mode func, corner $::env(HANDOFF_CORNER), $line: $source */"
  puts -nonewline $stream $text
  close $stream
}
