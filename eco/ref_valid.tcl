# REFERENCE VALID ECO
# Release 2.0's routed database takes the reference-valid fix on its spare cells: ref_ok clears on a slot load or
# a track clear, a counted missed marker restarts started from the slot start, and ended_error also rises on a
# slot end without valid references. Only pins are reconnected; no cell is added, removed, resized or moved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set hold_others [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD) ne "0"}]

# START STATE
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
if {!$hold_others} {
  global_route -start_incremental
}

# QUERIES
proc one_inst {pattern} {
  set hits {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend hits $inst }
  }
  if {[llength $hits] != 1} {
    error "ref_valid: $pattern matches [llength $hits] instances: [lmap inst $hits { $inst getName }]"
  }
  return [lindex $hits 0]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ref_valid: [$inst getName]/$pin is not connected" }
  return $net
}
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc um {value} { return [format %.1f [expr {$value / double($::dbu)}]] }
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
# the flop's Q net and every net behind buffers from it
proc copies {flop} {
  set nets [list [pin_net $flop Q]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && $out ni $nets} { lappend nets $out }
    }
  }
  return $nets
}
# a net's wire shapes as layer and box
proc wire_shapes {net} {
  set result {}
  if {[$net getWire] eq "NULL"} { return $result }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer [lsort -unique $layers] {
      lappend result [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $result
}
# nearest and farthest pin of a net from a place, leaving out one pin
proc reach {net place {skip NULL}} {
  set near -1
  set far 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} continue
    set d [distance $place [pin_xy $iterm]]
    if {$near < 0 || $d < $near} { set near $d }
    if {$d > $far} { set far $d }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set d [distance $place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$near < 0 || $d < $near} { set near $d }
    if {$d > $far} { set far $d }
  }
  return [list $near $far]
}

# FLOPS
set ref_ok [one_inst {u_gold.ref_ok$*}]
set started [one_inst {u_gold.started$*}]
set ended_error [one_inst {u_numerology.ended_error$*}]
set slot_load [one_inst {u_ahb.cfg_slot_load$*}]
set track_clear [one_inst {u_ahb.cfg_track_clear$*}]
set slot_start [one_inst {u_frontend.fe_slot_start$*}]
set timer_due [one_inst {u_numerology.timer_due$*}]
set slot_end [one_inst {u_frontend.fe_slot_end$*}]
foreach flop [list $ref_ok $started $ended_error $slot_load $track_clear $slot_start $timer_due $slot_end] {
  puts "ECO flop [$flop getName] ([[$flop getMaster] getName]) at ([um [lindex [pin_xy [$flop findITerm Q]] 0]],\
        [um [lindex [pin_xy [$flop findITerm Q]] 1]])"
}
if {[[$ref_ok findITerm Q_N] getNet] ne "NULL"} { error "ref_valid: [$ref_ok getName]/Q_N is already connected" }

# CONNECTIONS
# Each function's spare pins with what they take: copy (any net of a flop's buffer tree), net (an old D net, whose
# flop pin leaves it), pin (a flop pin on a new net) or spare (another spare of the same group on a new net).
set functions [dict create \
  A [list \
    {nor2 A} [list copy $slot_load] \
    {nor2 B} [list copy $track_clear] \
    {nor2 Y} [list spare {and2 B} ref_valid_keep] \
    {and2 A} [list net [pin_net $ref_ok D] [$ref_ok findITerm D]] \
    {and2 X} [list pin [$ref_ok findITerm D] ref_valid_ref_ok_next]] \
  B [list \
    {mux2 A0} [list net [pin_net $started D] [$started findITerm D]] \
    {mux2 A1} [list copy $slot_start] \
    {mux2 S} [list copy $timer_due] \
    {mux2 X} [list pin [$started findITerm D] ref_valid_started_next]] \
  C [list \
    {a21oi A1} [list copy $slot_end] \
    {a21oi A2} [list pin [$ref_ok findITerm Q_N] ref_valid_ref_ok_n] \
    {a21oi B1} [list net [pin_net $ended_error D] [$ended_error findITerm D]] \
    {a21oi Y} [list spare {inv A} ref_valid_skip_n] \
    {inv Y} [list pin [$ended_error findITerm D] ref_valid_ended_error_next]]]

# SPARE GROUPS
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_inv$} [$inst getName] -> index]} { lappend groups $index }
}
set groups [lsort -integer $groups]
if {[llength $groups] == 0} { error "ref_valid: no spare groups" }
proc spare {group kind} { return [one_inst spare_g${group}_$kind] }

# one connection from a spare pin: its distance to the nearest pin that it joins, and the net it joins
proc connection {group kind pin what} {
  set place [pin_xy [[spare $group $kind] findITerm $pin]]
  switch [lindex $what 0] {
    copy {
      set best {}
      foreach net [copies [lindex $what 1]] {
        if {[load_count $net] >= $::fanout_limit} continue
        lassign [reach $net $place] near far
        if {$best eq "" || $near < [lindex $best 0]} { set best [list $near $far $net] }
      }
      if {$best eq ""} { error "ref_valid: no copy of [[lindex $what 1] getName] with room under the fanout limit" }
      return $best
    }
    net {
      lassign [reach [lindex $what 1] $place [lindex $what 2]] near far
      return [list $near $far [lindex $what 1]]
    }
    pin {
      set d [distance $place [pin_xy [lindex $what 1]]]
      return [list $d $d [lindex $what 2]]
    }
    spare {
      lassign [lindex $what 1] other_kind other_pin
      set d [distance $place [pin_xy [[spare $group $other_kind] findITerm $other_pin]]]
      return [list $d $d [lindex $what 2]]
    }
  }
}

# CHOICE OF GROUP
# summed distance of every connection of a function, for each group whose cells of its kinds are still free
set used {}
set choice {}
dict for {function links} $functions {
  set kinds [lsort -unique [lmap {key what} $links { lindex $key 0 }]]
  set ranked {}
  foreach group $groups {
    if {[llength [lmap kind $kinds { if {[dict exists $used $group $kind]} { set kind } else continue }]]} continue
    set sum 0
    foreach {key what} $links {
      incr sum [lindex [connection $group {*}$key $what] 0]
    }
    lappend ranked [list $sum $group]
  }
  set ranked [lsort -integer -index 0 $ranked]
  puts "ECO function $function ([join $kinds {, }]): [join [lmap entry [lrange $ranked 0 3] { format {g%d %s um} [lindex $entry 1] [um [lindex $entry 0]] }] {; }]"
  set group [lindex $ranked 0 1]
  dict set choice $function $group
  foreach kind $kinds { dict set used $group $kind 1 }
}

# EDITS
# A held spare or tie net refuses new connections, so each is freed while its pins change and held again after.
set touched {}
set lost {}
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}
set report_lines {}
set held_again {}
dict for {function links} $functions {
  set group [dict get $choice $function]
  # every choice first, then the edits, since an edit changes the pins that later choices count
  set plan {}
  foreach {key what} $links {
    lassign $key kind pin
    lappend plan $kind $pin $what [connection $group $kind $pin $what]
  }
  foreach kind [lsort -unique [lmap {key what} $links { lindex $key 0 }]] {
    set inst [spare $group $kind]
    foreach object [concat [list $inst] [lmap iterm [$inst getITerms] { $iterm getNet }]] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held_again $object
      }
    }
  }
  foreach {kind pin what measured} $plan {
    lassign $measured near far net
    set inst [spare $group $kind]
    set iterm [$inst findITerm $pin]
    if {[lindex $what 0] in {copy net}} {
      attach $iterm $net
      set net_name [$net getName]
    } else {
      set net [new_net $net]
      attach $iterm $net
      set net_name [$net getName]
      switch [lindex $what 0] {
        pin { attach [lindex $what 1] $net }
        spare { attach [[spare $group [lindex $what 1 0]] findITerm [lindex $what 1 1]] $net }
      }
    }
    set line [format "%s %-18s %-5s %-4s %-40s %8s %8s" $function [$inst getName] $kind $pin $net_name [um $near] [um $far]]
    puts "ECO $line"
    lappend report_lines $line
  }
}
foreach object $held_again { $object setDoNotTouch 1 }

# CHECKS OF THE EDIT
# each new net has one driver; a tie net left without load keeps its tie cell, since no cell may go
foreach {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  if {$drivers != 1} { error "ref_valid: $name has $drivers drivers" }
  if {[load_count $net] == 0} { puts "ECO $name has no load left" }
  if {[load_count $net] > $fanout_limit} { error "ref_valid: $name has [load_count $net] loads" }
}
puts "ECO nets with changed pins: [dict size $touched]"
set fh [open $::env(RESULTS_DIR)/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $fh $name }
close $fh

# ROUTING
set start_shapes {}
foreach {name net} $touched { dict set start_shapes $name [wire_shapes $net] }
# A net that lost a pin loses its wires and is routed anew. A net that only gained a spare input keeps its wires,
# and the router adds the branch; two of them have Metal4 that would otherwise be redrawn.
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $lost $name]} { odb::dbWire_destroy $wire }
}
if {$hold_others} {
  # Every other net is held as special wiring in a scratch session from the patched DEF, since the router moves
  # neighbours and clock trunks on the routed database whatever their wire type. The new wires come back here.
  set patched_def $::env(RESULTS_DIR)/6_0_eco_patched.def
  set routed_def $::env(RESULTS_DIR)/6_0_eco_routed.def
  write_def $patched_def
  exec env ECO_PATCHED_DEF=$patched_def ECO_ROUTED_DEF=$routed_def ECO_TOUCHED_NETS=$::env(RESULTS_DIR)/touched_nets.txt \
    ECO_DRC_REPORT=$::env(REPORTS_DIR)/6_0_eco_drc.rpt ECO_TOP_LAYER=$::env(ECO_TOP_LAYER) \
    ECO_RELEASED_NETS=$::env(RESULTS_DIR)/released_nets.txt \
    $::env(OPENROAD_EXE) -no_splash -exit $::env(ECO_ROUTE_SCRIPT) >@ stdout 2>@ stderr

  # nets that the scratch session routed anew beside the touched ones
  set fh [open $::env(RESULTS_DIR)/released_nets.txt]
  set rerouted $touched
  foreach name [split [string trim [read $fh]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    dict set start_shapes $name [wire_shapes $net]
    odb::dbWire_destroy [$net getWire]
    dict set rerouted $name $net
  }
  close $fh

  # ROUTED WIRES
  # each rerouted net's DEF path, taken into the database as the DEF reader does
  set fh [open $routed_def]
  set text [read $fh]
  close $fh
  set start [string first "\nNETS " $text]
  set stop [string first "\nEND NETS" $text]
  if {$start < 0 || $stop < 0} { error "ref_valid: no NETS section in $routed_def" }
  set entries {}
  foreach entry [regexp -all -inline {\n\s+- [^;]*;} [string range $text $start $stop]] {
    set words [regexp -all -inline {\S+} $entry]
    dict set entries [lindex $words 1] $words
  }
  foreach name [dict keys $rerouted] {
    set net [dict get $rerouted $name]
    if {![dict exists $entries $name]} { error "ref_valid: $name is not in the routed DEF" }
    set words [dict get $entries $name]
    set at [lsearch -exact $words ROUTED]
    if {$at < 0} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "ref_valid: $name was not routed" }
      continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tech [$db getTech]
    set x 0
    set y 0
    set index [expr {$at + 1}]
    while {$index < [llength $words]} {
      set word [lindex $words $index]
      if {$word eq ";" || $word eq "+"} break
      if {$word eq "NEW"} { incr index; continue }
      if {$word eq "("} {
        lassign [lrange $words [expr {$index + 1}] [expr {$index + 3}]] px py third
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        if {$third eq ")"} {
          $encoder addPoint $x $y
          incr index 4
        } else {
          $encoder addPoint $x $y $third
          incr index 5
        }
        continue
      }
      if {$word eq "RECT"} {
        lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
        continue
      }
      set layer [$tech findLayer $word]
      if {$layer ne "NULL"} {
        $encoder newPath $layer ROUTED
        incr index
        continue
      }
      set via [$tech findVia $word]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
        incr index
        continue
      }
      error "ref_valid: $name: cannot read '$word' in the routed DEF"
    }
    $encoder end
  }
} else {
  # the router left alone, as a probe of what it moves
  set rerouted $touched
  source $::env(ECO_ROUTE_TOOLS)
  eco_route_in_place $::env(REPORTS_DIR)/6_0_eco_drc.rpt
}

# LAYERS OF THE NEW WIRING
# the layers of each rerouted net's shapes that release 2.0 does not have
set layer_lines {}
foreach name [lsort [dict keys $rerouted]] {
  set net [dict get $rerouted $name]
  set layers {}
  foreach item [wire_shapes $net] {
    if {$item ni [dict get $start_shapes $name]} { dict set layers [lindex $item 0] 1 }
  }
  set line [format "%-40s %s" $name [expr {[dict size $layers] ? [join [lsort [dict keys $layers]] " "] : "none"}]]
  puts "ECO new wiring $line"
  lappend layer_lines $line
}

# START CELLS HELD
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    lappend moved $name
    continue
  }
  if {[list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne [dict get $start_places $name]} {
    lappend moved $name
  }
}
if {[llength [$block getInsts]] != [dict size $start_places]} {
  lappend moved "cell count [llength [$block getInsts]] against [dict size $start_places]"
}
if {[llength $moved]} { error "ref_valid: cells added, moved or changed: [lrange $moved 0 20]" }

# REPORT
set fh [open $::env(REPORTS_DIR)/eco_ref_valid.txt w]
puts $fh "spares: function, cell, kind, pin, net, nearest and farthest pin of the net (um)"
foreach line $report_lines { puts $fh $line }
puts $fh "\ngroups: function and group"
dict for {function group} $choice { puts $fh "$function spare_g$group" }
puts $fh "\nnew wiring: rerouted net and the layers of its new shapes"
foreach line $layer_lines { puts $fh $line }
close $fh

# CHECKS AND SAVE
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
if {!$hold_others} { write_def $::env(RESULTS_DIR)/6_1_fill.def }
