# Holds the placed design and the flow's settings to the floorplan and scan targets of the architecture's
# first floorplan and test plan. Prints each figure; exits 1 on any miss.
# CHECK_ODB and CHECK_SDC name another database; CHECK_NETLIST the synthesized netlist.

global block dbu misses
set misses 0
set missed {}
proc figure {name value verdict} {
  puts [format "CHECK %-34s %-40s %s" $name $value [expr {$verdict ? "ok" : "MISS"}]]
  if {!$verdict} {
    incr ::misses
    lappend ::missed $name
  }
}

# DESIGN
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(RESULTS_DIR)/3_place.sdc"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : $::env(SYNTH_NETLIST_FILES)}]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# UTILIZATION AT THE START
# the synthesized netlist's cells, every flip-flop at sg13g2_sdfrbp_1's area, clock gates in, plus the macros
set twin [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set twin_area [expr {double([$twin getWidth]) * [$twin getHeight]}]
set cell_area 0.0
set cells 0
set fh [open $netlist r]
while {[gets $fh line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "check_floorplan: no master $cell in the database" }
  if {[$master isBlock]} continue
  incr cells
  if {[regexp {^sg13g2_s?df} $cell]} {
    set cell_area [expr {$cell_area + $twin_area}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
close $fh
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure "utilization at the start" [format "%.2f%% (%d cells)" $start $cells] [expr {$start >= 52.5 && $start <= 53.05}]
set aspect [expr {double([$core dx]) / [$core dy]}]
figure "core outline" [format "%.2f x %.2f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect] [expr {abs($aspect - 1.5) < 0.01}]

# MACRO ORIENTATION
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} { lappend bad "[$inst getName] [$inst getOrient]" }
}
figure "macro orientation R0 or MX" "[expr {[llength $macros] - [llength $bad]}] of [llength $macros]" [expr {![llength $bad]}]
foreach item $bad { puts "  $item" }

# CHANNELS
# between two macros that do not touch, at least 40 um each way that they are apart
set narrowest 1e9
set pairs {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [expr {max($dx, $dy)}]
    if {$gap < $narrowest} { set narrowest $gap }
  }
}
figure "narrowest channel between macros" [format "%.2f um" [um $narrowest]] [expr {$narrowest >= 40 * $dbu}]

# KEEP-OUTS
# a hard halo of 10 um round each macro inside the core; soft blockages in the channels; no cell in a halo
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft } else { lappend hard [$blockage getBBox] }
}
set unhaloed {}
foreach inst $macros {
  set box [$inst getBBox]
  set want [list [expr {max([$core xMin], [$box xMin] - 10 * $dbu)}] [expr {max([$core yMin], [$box yMin] - 10 * $dbu)}] \
                 [expr {min([$core xMax], [$box xMax] + 10 * $dbu)}] [expr {min([$core yMax], [$box yMax] + 10 * $dbu)}]]
  set found 0
  foreach halo $hard {
    if {[$halo xMin] <= [lindex $want 0] && [$halo yMin] <= [lindex $want 1] &&
        [$halo xMax] >= [lindex $want 2] && [$halo yMax] >= [lindex $want 3]} { set found 1 }
  }
  if {!$found} { lappend unhaloed [$inst getName] }
}
figure "macros with a 10 um halo" "[expr {[llength $macros] - [llength $unhaloed]}] of [llength $macros]" [expr {![llength $unhaloed]}]
# six channels and mouths of the grid store and the south pairs, one mouth per facing reference-store pair
set facing_pairs 0
foreach inst $macros {
  if {[regexp {g_rs\\?\[([0-9]+)\\?\]} [$inst getName] -> index] && $index % 2} { incr facing_pairs }
}
figure "soft blockages in channels" "$soft of [expr {6 + $facing_pairs}]" [expr {$soft >= 6 + $facing_pairs}]
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach halo $hard {
    if {[$box xMin] < [$halo xMax] && [$box xMax] > [$halo xMin] && [$box yMin] < [$halo yMax] && [$box yMax] > [$halo yMin]} {
      incr inside
      break
    }
  }
}
figure "cells in halos" $inside [expr {$inside == 0}]

# MACRO PINS
# every signal pin on Metal2 on one long edge, which faces the core's inside with no macro within 40 um
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set edges {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal2"} { lappend wrong "[$inst getName] [$mterm getName] not on Metal2" }
        # R0 keeps the master's bottom edge south, MX turns it north
        if {[$shape yMin] == 0} {
          dict set edges [expr {[$inst getOrient] eq "MX" ? "north" : "south"}] 1
        } elseif {[$shape yMax] == $height} {
          dict set edges [expr {[$inst getOrient] eq "MX" ? "south" : "north"}] 1
        } else {
          dict set edges other 1
        }
      }
    }
  }
  if {[dict size $edges] != 1 || [dict exists $edges other]} {
    lappend wrong "[$inst getName] pins on [dict keys $edges]"
    continue
  }
  set edge [dict keys $edges]
  if {$edge eq "south"} {
    set front [list [$box xMin] [expr {[$box yMin] - 40 * $dbu}] [$box xMax] [$box yMin]]
  } else {
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + 40 * $dbu}]]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fy0 < [$core yMin] || $fy1 > [$core yMax]} { lappend wrong "[$inst getName] pins face the core edge" }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {$fx0 < [$o xMax] && $fx1 > [$o xMin] && $fy0 < [$o yMax] && $fy1 > [$o yMin]} {
      lappend wrong "[$inst getName] pins face [$other getName]"
    }
  }
}
figure "macro pins facing the logic" "[llength $wrong] faults" [expr {![llength $wrong]}]
foreach item [lrange $wrong 0 9] { puts "  $item" }

# PIN SIDES
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    re_* - nsb_* - clk_smp { set want west }
    tag_* - rec_* { set want east }
    h* { set want north }
    default { set want south }
  }
  incr ports
  set side [side_of $bterm]
  if {$side ne $want} { lappend wrong "$name on $side, not $want" }
}
figure "ports on their sides" "[expr {$ports - [llength $wrong]}] of $ports" [expr {![llength $wrong]}]
foreach item [lrange $wrong 0 9] { puts "  $item" }
set clock_pin [[$block findBTerm clk_smp] getBBox]
set off [expr {abs(([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
figure "clk_smp from the west edge's centre" [format "%.2f um" [um $off]] [expr {[side_of [$block findBTerm clk_smp]] eq "west" && $off <= 5 * $dbu}]

# SCAN CHAINS
# traced from scan_in[i] through SCD and Q to scan_out[i], through the buffers that repair put in
proc clock_names {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set names [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $names
}
proc is_buffer {inst} { return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] }
# SCD pins and ports that a net reaches, itself or through buffers
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net eq ""} continue
    foreach bterm [$net getBTerms] { lappend found port:[$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
set on(clk_smp) [clock_names clk_smp]
set on(hclk) [clock_names hclk]
# the spare flip-flops join no chain (plan, section Spare cells)
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} continue
  if {[regexp {^sg13g2_sdfrbp_[12]$} [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set targets [reached [[$block findBTerm scan_in\[$chain\]] getNet]]
  set members {}
  set clocks {}
  set ends_at ""
  while 1 {
    set next [lsearch -all -inline -not -glob $targets {port:*}]
    set ports [lsearch -all -inline -glob $targets {port:scan_out*}]
    if {[llength $ports]} { set ends_at [lindex $ports 0] }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} { lappend chain_faults "chain $chain forks after [lindex $members end]" }
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {[dict get $flops $name]} { lappend chain_faults "$name twice"; break }
    dict set flops $name 1
    lappend members $name
    foreach clock {clk_smp hclk} {
      if {[dict exists $on($clock) $name]} { dict set clocks $clock 1 }
    }
    set targets [reached [[$inst findITerm Q] getNet]]
  }
  if {$ends_at ne "port:scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$ends_at', not scan_out\[$chain\]" }
  if {[string match {*meta$_DFF*} [lindex $members end]]} { lappend chain_faults "chain $chain ends on a first stage" }
  set want [expr {$chain == 7 ? "hclk" : "clk_smp"}]
  if {[dict keys $clocks] ne $want} { lappend chain_faults "chain $chain on [dict keys $clocks], not $want" }
  lappend lengths [llength $members]
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
figure "scan chains" "8, lengths $lengths" [expr {![llength $chain_faults]}]
foreach item [lrange $chain_faults 0 9] { puts "  $item" }
figure "flip-flops outside the chains" $unchained [expr {$unchained == 0}]
set smp_lengths [lrange $lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$smp_lengths] - [tcl::mathfunc::min {*}$smp_lengths]}]
figure "clk_smp chain spread" "$spread flip-flops" [expr {$spread <= 2}]

# SCAN_EN TREE
# every SCE reaches scan_en through buffers; no net of the tree has more than 8 loads
set overloaded {}
set unreached 0
foreach name [dict keys $flops] {
  set net [[[$block findInst $name] findITerm SCE] getNet]
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    if {[$net getITermCount] > 9} { dict set overloaded [$net getName] 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [$net getBTermCount] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} { incr unreached }
}
figure "SCE pins not reached from scan_en" $unreached [expr {$unreached == 0}]
figure "scan_en tree nets over 8 loads" [dict size $overloaded] [expr {[dict size $overloaded] == 0}]

# SPARE CELLS
# 24 groups of 14 cells, each in its own region of a 6 x 4 grid over the core; every spare but the
# flip-flop dont_touch; the flip-flop on clk_smp with its scan enable tied low
set columns 6
set rows 4
set region_w [expr {double([$core xMax] - [$core xMin]) / $columns}]
set region_h [expr {double([$core yMax] - [$core yMin]) / $rows}]
set spare_faults {}
set spare_count 0
for {set index 0} {$index < $columns * $rows} {incr index} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match spare_g${index}_* [$inst getName]]} { lappend members $inst }
  }
  incr spare_count [llength $members]
  if {[llength $members] != 14} { lappend spare_faults "group $index has [llength $members] cells" }
  set column [expr {$index % $columns}]
  set row [expr {$index / $columns}]
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
    if {int($x / $region_w) != $column || int($y / $region_h) != $row} {
      lappend spare_faults "[$inst getName] outside its region"
    }
    set is_flop [regexp {^sg13g2_sdfrbp_1$} [[$inst getMaster] getName]]
    if {$is_flop == [$inst isDoNotTouch]} { lappend spare_faults "[$inst getName] dont_touch [$inst isDoNotTouch]" }
    if {$is_flop} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [$clock getName] ne [[[$block findBTerm clk_smp] getNet] getName]} {
        lappend spare_faults "[$inst getName] not on clk_smp"
      }
      set enable [[$inst findITerm SCE] getNet]
      set driver [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
      if {$driver eq "NULL" || $driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        lappend spare_faults "[$inst getName] scan enable not tied low"
      }
    }
  }
}
figure "spare cells in 24 regions" "$spare_count cells" [expr {![llength $spare_faults]}]
foreach item [lrange $spare_faults 0 9] { puts "  $item" }

# SUPPLY TAPS
# each power source that the grid step wrote lies on its own net's TopMetal2 wire
set sources [expr {[info exists ::env(CHECK_SOURCES)] ? $::env(CHECK_SOURCES) : "$::env(REPORTS_DIR)/power_sources.toml"}]
set fh [open $sources r]
set taps 0
set off_wire {}
while {[gets $fh line] >= 0} {
  if {![regexp {^sources\.(\S+) = \[(.*)\]$} $line -> net points]} continue
  foreach {layer x y} [regsub -all {[][,"]} $points " "] {
    incr taps
    set tx [expr {round($x * $dbu)}]
    set ty [expr {round($y * $dbu)}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer &&
            [$box xMin] <= $tx && $tx <= [$box xMax] && [$box yMin] <= $ty && $ty <= [$box yMax]} { set found 1 }
      }
    }
    if {!$found} { lappend off_wire "$net $layer $x $y" }
  }
}
close $fh
figure "supply taps on their net's wire" "[expr {$taps - [llength $off_wire]}] of $taps" [expr {$taps == 10 && ![llength $off_wire]}]
foreach item $off_wire { puts "  $item" }

# ROUTING LAYERS
set layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
figure "signal routing layers" $layers [expr {$layers eq "Metal1-Metal5"}]

if {$misses} {
  # one line a missed figure, by name
  foreach name $missed { puts "CHECK FLOORPLAN MISS: $name" }
  puts "CHECK FLOORPLAN FAIL: $misses misses"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
