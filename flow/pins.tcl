# PIN SIDES
# west: elements, sideband and clk_smp; east: tags and records; north: AHB; south: test pins.
# Each side keeps clear of the macros that meet it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# macros that meet each edge of the core, as spans along that edge
set spans [dict create left {} right {} top {} bottom {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set across [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  set along [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[$box xMin] == [$core xMin]} { dict lappend spans left $along }
  if {[$box xMax] == [$core xMax]} { dict lappend spans right $along }
  if {[$box yMax] == [$core yMax]} { dict lappend spans top $across }
  if {[$box yMin] == [$core yMin]} { dict lappend spans bottom $across }
}
# widest stretch of an edge, within the core, that no macro meets
proc widest_gap {spans start end} {
  set best [list $start $start]
  set from $start
  foreach span [concat [lsort -real -index 0 $spans] [list [list $end $end]]] {
    lassign $span x0 x1
    if {$x0 - $from > [lindex $best 1] - [lindex $best 0]} { set best [list $from $x0] }
    set from [expr {max($from, $x1)}]
  }
  return $best
}
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
foreach side {left right} { set gap($side) [widest_gap [dict get $spans $side] $core_y0 $core_y1] }
foreach side {top bottom} { set gap($side) [widest_gap [dict get $spans $side] $core_x0 $core_x1] }
set keep 20
puts "PINS: free stretches west $gap(left), east $gap(right), north $gap(top), south $gap(bottom)"

# clk_smp at the centre of the west edge
place_pin -pin_name clk_smp -layer $::env(IO_PLACER_H) -location [list 0 [expr {$die_h / 2}]] \
  -pin_size {0.6 0.4} -force_to_die_boundary

proc region {side} {
  upvar gap gap keep keep
  lassign $gap($side) from to
  return $side:[expr {$from + $keep}]-[expr {$to - $keep}]
}
set_io_pin_constraint -pin_names [get_ports {re_* nsb_*}] -region [region left]
set_io_pin_constraint -pin_names [get_ports {tag_* rec_*}] -region [region right]
set_io_pin_constraint -pin_names [get_ports {h*}] -region [region top]
set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_en scan_in* scan_out* mbist_*}] -region [region bottom]
