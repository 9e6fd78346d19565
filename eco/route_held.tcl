# HELD ROUTE OF THE TOUCHED NETS
# Scratch session from the patched DEF: every net but the touched ones becomes special, its wires and vias special
# wires, so that the router sees them as fixed and routes the touched nets alone. Its DEF goes back to the ECO.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(ECO_PATCHED_DEF)

set block [ord::get_db_block]
set fh [open $::env(ECO_TOUCHED_NETS)]
set touched [split [string trim [read $fh]] \n]
close $fh
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} { error "route_held: no net $name in the patched DEF" }
}

# PINS UNDER HELD WIRES
# The spare gates' outputs had no net until now, so other wires may run over them. A held wire on Metal2 over such
# a pin leaves the router no way into it; its net is routed anew with the touched ones.
set shape [odb::dbShape]
set pin_boxes {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_g* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]] &&
        [$iterm isOutputSignal]} {
      lappend pin_boxes [$iterm getBBox]
    }
  }
}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched || [$net getWire] eq "NULL"} continue
  set itr [odb::dbWireShapeItr]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} continue
    foreach box $pin_boxes {
      if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        lappend released [$net getName]
      }
    }
  }
}
set released [lsort -unique $released]
foreach name $released {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  puts "ROUTE HELD: $name runs over a spare output on Metal2 and is routed anew"
}
set fh [open $::env(ECO_RELEASED_NETS) w]
foreach name $released { puts $fh $name }
close $fh

# HELD NETS
set held 0
set held_shapes 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        set via [$shape getVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "ROUTE HELD: $held nets held with $held_shapes shapes; [expr {[llength $touched] + [llength $released]}] nets to route"

# ROUTE
# The new wiring keeps to the layers up to ECO_TOP_LAYER, the lowest on which it routes clean.
source $::env(ECO_ROUTE_TOOLS)
eco_route_held [concat $touched $released] Metal1 $::env(ECO_TOP_LAYER) $::env(ECO_DRC_REPORT)
set fh [open $::env(ECO_DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type} [read $fh]]
close $fh
puts "ROUTE HELD: $markers violations"
if {$markers != 0} { error "route_held: $markers violations left, see $::env(ECO_DRC_REPORT)" }

# OUTPUT
# The held wiring goes before the DEF is written, since some of its patches have no form as a special path;
# the ECO takes only the routed nets from this file.
foreach net $held_nets {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
