# SCAN STITCH
# Eight chains by location after global placement: chain 7 on hclk, chains 0-6 on clk_smp, balanced.
# A synchroniser's first stage is always followed by its own second stage, so no chain ends on it
# and its output feeds only the next flip-flop. scan_en reaches every SCE through a buffer tree.

global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_stage_pattern {*sync.meta*}

# FLOPS BY CLOCK
proc register_names {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set names [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $names
}
set on_smp [register_names clk_smp]
set on_bus [register_names hclk]
set flops {}
# scan twins; timing-driven placement may have sized some up
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp_[12]$} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set smp [dict exists $on_smp $name]
  set bus [dict exists $on_bus $name]
  if {$smp == $bus} {
    error "scan_stitch: $name is on [expr {$smp ? {both clocks} : {no clock}}]"
  }
  dict set flops $name [expr {$bus ? "hclk" : "clk_smp"}]
}

# UNITS
# a first stage and the flop that its output feeds travel together
proc flop_loads {inst} {
  set loads {}
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" &&
        [regexp {^sg13g2_sdfrbp_[12]$} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
set second {}
dict for {name clock} $flops {
  if {![string match $first_stage_pattern $name]} continue
  set loads [flop_loads [$block findInst $name]]
  if {[llength $loads] != 1} {
    error "scan_stitch: first stage $name feeds [llength $loads] flip-flops"
  }
  dict set second $name [[lindex $loads 0] getName]
}
set followers [dict values $second]
set units {}
dict for {name clock} $flops {
  if {$name in $followers} continue
  set members [list $name]
  if {[dict exists $second $name]} { lappend members [dict get $second $name] }
  set box [[$block findInst $name] getBBox]
  lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock $members]
}

# ORDER BY LOCATION
# up the west half of a group in bands, down the east half, so that both ends lie south
proc serpentine {units upward} {
  set band [expr {20 * $::dbu}]
  set rows {}
  foreach unit $units { dict lappend rows [expr {[lindex $unit 1] / $band}] $unit }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} { set keys [lreverse $keys] }
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$east} { set row [lreverse $row] }
    set east [expr {!$east}]
    lappend order {*}$row
  }
  return $order
}
proc loop_order {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  return [concat [serpentine [lrange $units 0 [expr {$half - 1}]] 1] \
                 [serpentine [lrange $units $half end] 0]]
}
proc size_of {units} {
  set size 0
  foreach unit $units { incr size [llength [lindex $unit 3]] }
  return $size
}

set smp_units [lsort -integer -index 0 [lsearch -all -inline -index 2 $units clk_smp]]
set bus_units [lsearch -all -inline -index 2 $units hclk]
set smp_chains [expr {$chain_count - 1}]
set total [size_of $smp_units]
set groups {}
set group {}
set done 0
foreach unit $smp_units {
  lappend group $unit
  incr done [llength [lindex $unit 3]]
  if {[llength $groups] < $smp_chains - 1 && $done >= $total * ([llength $groups] + 1) / $smp_chains} {
    lappend groups $group
    set group {}
  }
}
lappend groups $group
lappend groups $bus_units

# STITCH
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}
# remove a driver chain left with no load: buffers and tie cells only
proc sweep {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} return
    set cell [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|tie)} $cell]} return
    set upstream NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# a chain ends on a flop with a live reset, so scan_out is known after reset in func mode
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
proc reset_last {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set last [lindex [lindex $order $i] 3 end]
    if {[has_reset [$::block findInst $last]]} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "scan_stitch: no flop with a reset in a chain"
}

set chains {}
set index 0
foreach group $groups {
  set order [reset_last [loop_order $group]]
  set previous [port_net scan_in\[$index\]]
  set members {}
  foreach unit $order {
    foreach name [lindex $unit 3] {
      set inst [$block findInst $name]
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [output_net $inst]
      lappend members $name
    }
  }
  if {[string match $first_stage_pattern [lindex $members end]]} {
    error "scan_stitch: chain $index ends on a first stage"
  }
  set out [$block findBTerm scan_out\[$index\]]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  sweep $old
  lappend chains $members
  incr index
}

# SCAN_EN BUFFER TREE
# groups of eight loads in chain order, one buffer at each group's centre, level by level
set scan_en [[$block findBTerm scan_en] getNet]
set loads {}
foreach members $chains {
  foreach name $members { lappend loads [[$block findInst $name] findITerm SCE] }
}
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set level 0
set made 0
while {[llength $loads] > 8} {
  set next {}
  for {set i 0} {$i < [llength $loads]} {incr i 8} {
    set group [lrange $loads $i [expr {$i + 7}]]
    set inst [odb::dbInst_create $block $buffer scan_en_buf_${level}_[expr {$i / 8}]]
    set net [odb::dbNet_create $block scan_en_tree_${level}_[expr {$i / 8}]]
    [$inst findITerm X] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    lappend next [$inst findITerm A]
    incr made
  }
  set loads $next
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_en
}
global_connect

# REPORT
set fh [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $fh "# chain position instance clock: scan_in\[chain\] feeds position 0, the last position drives scan_out\[chain\]"
set index 0
foreach members $chains {
  set position 0
  foreach name $members {
    puts $fh "$index $position $name [dict get $flops $name]"
    incr position
  }
  puts [format "SCAN CHAIN %d: %d flip-flops on %s, from %s to %s" $index [llength $members] \
    [dict get $flops [lindex $members 0]] [lindex $members 0] [lindex $members end]]
  incr index
}
close $fh
puts "SCAN_EN TREE: $made buffers in $level levels"
