# RESET RELEASE ECO
# Release 1.0's routed database takes the release counters of both reset synchronisers, copied from the
# synthesis of the patched RTL, on free sites beside the synchronisers. No start cell moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source $::env(HOLYOKE_CORNER_RC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_limit 8
set chain_spread 2
set first_stage_pattern {*sync.meta*}

# START STATE
# Every start cell with its place, to show afterwards that none moved. The fillers go and the other start cells
# are locked while the new cells find sites; the edits are routed in one incremental session.
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# DOMAINS
# each synchroniser's second stage and the test-mode mux that it drives, found from the second stage
proc domain_mux {held} {
  set net [[$held findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      return $inst
    }
  }
  error "reset_release: no test-mode mux on [$held getName]"
}
set domains {}
foreach {module clock other_sync} {
  u_smp_reset_sync clk_smp u_ahb.u_sample_running_sync.meta$_DFF_P_
  u_bus_reset_sync hclk u_ahb.u_bus_running_sync.meta$_DFF_P_
} {
  set held [$block findInst $module.held\$_DFF_PN0_]
  if {$held eq "NULL"} { error "reset_release: no $module.held in the start database" }
  set mux [domain_mux $held]
  dict set domains $module [dict create clock $clock held $held mux $mux \
    other_sync [$block findInst $other_sync] \
    held_q [[$held findITerm Q] getNet] \
    reset_pin [[$mux findITerm A1] getNet] \
    test_mode [[$mux findITerm S] getNet] \
    domain_reset [[$mux findITerm X] getNet]]
  puts "ECO domain $module: held [$held getName], mux [$mux getName] ([[$mux getMaster] getName]),\
        domain reset net [[dict get $domains $module domain_reset] getName]"
}

# PATCHED NETLIST
# the cells of both synchronisers in the synthesis of the patched RTL; a name with [] is kept escaped, as the
# flow's database keeps it
proc db_name {verilog_name} {
  set name [string trim $verilog_name]
  if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
  return [string map {[ \\[ ] \\]} $name]
}
set fh [open $::env(ECO_SYNTH_NETLIST)]
set text [read $fh]
close $fh
set patch_cells {}
foreach {all master name body} [regexp -all -inline {\n\s+(sg13g2_\w+)\s+(\\u_(?:smp|bus)_reset_sync\.\S+)\s+\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [db_name $net]
  }
  dict set patch_cells [db_name $name] [dict create master $master pins $pins]
}
if {[dict size $patch_cells] == 0} { error "reset_release: no synchroniser cells in $::env(ECO_SYNTH_NETLIST)" }

# NET MAP
# nets of the new cells that leave the module stand for start nets of the same role: the pin's reset,
# test_mode and the clock; done's output is the net on the mux's A0, which held drove until now
dict for {name cell} $patch_cells {
  if {[$block findInst $name] ne "NULL"} { dict unset patch_cells $name }
}
set net_map {}
dict for {name cell} $patch_cells {
  set module [lindex [split $name .] 0]
  set domain [dict get $domains $module]
  dict for {pin net} [dict get $cell pins] {
    if {[string match "$module.*" $net]} continue
    if {[string match "$module.done*" $name] && $pin eq "Q"} {
      set role held_q
    } elseif {$net eq [dict get $domain clock]} {
      set role clock
    } elseif {$net eq "test_mode"} {
      set role test_mode
    } elseif {$net eq "rst_n" || $net eq "hresetn"} {
      set role reset_pin
    } else {
      continue
    }
    dict set net_map $module $net $role
  }
}
dict for {name cell} $patch_cells {
  set module [lindex [split $name .] 0]
  dict for {pin net} [dict get $cell pins] {
    if {[string match "$module.*" $net] || [dict exists $net_map $module $net]} continue
    error "reset_release: $name/$pin is on $net, which has no role in the start database"
  }
}

# NEW CELLS
# flip-flops are placed as their scan twins; new cells start on the second stage's place
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbp_1}
set new_cells {}
set new_flops {}
dict for {name cell} $patch_cells {
  set master_name [dict get $cell master]
  if {[dict exists $scan_twin $master_name]} { set master_name [dict get $scan_twin $master_name] }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "reset_release: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  set module [lindex [split $name .] 0]
  lassign [[dict get $domains $module held] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  if {[string match sg13g2_sdfrbp_* $master_name]} { lappend new_flops $inst }
}
puts "ECO new cells: [llength $new_cells], of them flip-flops: [llength $new_flops]"

# CONNECTIONS
# held's output leaves the mux for a net of its own, with its scan successor; the clock pins wait for their leaves
proc module_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}
# a pin or port onto a net; both nets count as touched
set ::touched {}
proc attach {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] 1
}
dict for {module domain} $domains {
  set held [dict get $domain held]
  set held_q [dict get $domain held_q]
  set held_net [module_net $module.held]
  foreach iterm [$held_q getITerms] {
    if {[[$iterm getInst] getName] eq [[dict get $domain mux] getName]} continue
    attach $iterm $held_net
  }
}
foreach inst $new_cells {
  set name [$inst getName]
  set module [lindex [split $name .] 0]
  set domain [dict get $domains $module]
  dict for {pin net_name} [dict get $patch_cells $name pins] {
    if {[dict exists $net_map $module $net_name]} {
      set role [dict get $net_map $module $net_name]
      if {$role eq "clock"} continue
      set net [dict get $domain $role]
    } else {
      set net [module_net $net_name]
    }
    attach [$inst findITerm $pin] $net
  }
}

# OTHER DOMAIN'S SYNCHRONISER
# its first stage takes this domain's reset in place of the pin; a buffer that fed it alone is fed anew
dict for {module domain} $domains {
  set sync_d [[dict get $domain other_sync] findITerm D]
  set old [$sync_d getNet]
  set driver NULL
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$driver ne "NULL" && $loads == 1 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    attach $input [dict get $domain domain_reset]
    puts "ECO [[$sync_d getInst] getName] D: buffer [$driver getName] now fed from [[dict get $domain domain_reset] getName]"
  } else {
    attach $sync_d [dict get $domain domain_reset]
    puts "ECO [[$sync_d getInst] getName] D: now on [[dict get $domain domain_reset] getName]"
  }
}

# PLACEMENT
# the new cells take the nearest free sites beside the synchronisers
detailed_placement
check_placement
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts "ECO placed: [$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

# CLOCK LEAVES
# each new flip-flop joins the nearest leaf of its domain's tree that has room under the fanout limit
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(\S+)$} [$inst getName] -> clock]} continue
  dict lappend leaves $clock $inst
}
foreach flop $new_flops {
  set module [lindex [split [$flop getName] .] 0]
  set clock [dict get $domains $module clock]
  set here [centre $flop]
  set best NULL
  set best_distance 0
  foreach leaf [dict get $leaves $clock] {
    set net [[$leaf findITerm X] getNet]
    if {[sink_count $net] >= $leaf_limit} continue
    set d [distance $here [centre $leaf]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$best eq "NULL"} { error "reset_release: no $clock leaf with room for [$flop getName]" }
  attach [$flop findITerm CLK] [[$best findITerm X] getNet]
  puts "ECO clock: [$flop getName] on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um"
}

# SCAN ENABLE
# the nearest scan-enable net with room under the fanout limit
foreach flop $new_flops {
  set here [centre $flop]
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] || $inst in $new_flops} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [sink_count $net] >= $leaf_limit} continue
    set d [distance $here [centre $inst]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  attach [$flop findITerm SCE] $best
  puts "ECO scan enable: [$flop getName] on [$best getName]"
}

# SCAN CHAINS
# Each new flip-flop follows the nearest member of the nearest chain of its clock that keeps the clk_smp chains
# within two flip-flops of each other; never a synchroniser's first stage, whose output feeds its second stage
# alone.
set chain_file [open $::env(ECO_START_CHAINS)]
set chain_header {}
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} { lappend chain_header $line; continue }
  if {[llength $line] == 0} continue
  lassign $line chain position name clock
  set so_far [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$position != $so_far} { error "reset_release: chain $chain out of order at $name" }
  dict lappend chains $chain [list $name $clock]
}
close $chain_file
proc chain_lengths {clock} {
  set lengths {}
  dict for {chain members} $::chains {
    if {[lindex $members 0 1] eq $clock} { lappend lengths [llength $members] }
  }
  return $lengths
}
foreach flop $new_flops {
  set module [lindex [split [$flop getName] .] 0]
  set clock [dict get $domains $module clock]
  set here [centre $flop]
  set best {}
  dict for {chain members} $chains {
    if {[lindex $members 0 1] ne $clock} continue
    set lengths [chain_lengths $clock]
    set longest [expr {max([tcl::mathfunc::max {*}$lengths], [llength $members] + 1)}]
    set others [lreplace $lengths [lsearch $lengths [llength $members]] [lsearch $lengths [llength $members]]]
    set shortest [expr {[llength $others] ? min([tcl::mathfunc::min {*}$others], [llength $members] + 1) : [llength $members] + 1}]
    if {$clock eq "clk_smp" && $longest - $shortest > $chain_spread} continue
    set position 0
    foreach member $members {
      set name [lindex $member 0]
      if {![string match $first_stage_pattern $name]} {
        set d [distance $here [centre [$block findInst $name]]]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $chain $position] }
      }
      incr position
    }
  }
  if {$best eq ""} { error "reset_release: no chain for [$flop getName]" }
  lassign $best d chain position
  set members [dict get $chains $chain]
  set before [$block findInst [lindex $members $position 0]]
  set before_q [[$before findITerm Q] getNet]
  if {$position == [llength $members] - 1} {
    set after [$block findBTerm scan_out\[$chain\]]
  } else {
    set after [[$block findInst [lindex $members [expr {$position + 1}] 0]] findITerm SCD]
    if {[$after getNet] ne $before_q} { error "reset_release: chain $chain breaks after [$before getName]" }
  }
  attach [$flop findITerm SCD] $before_q
  attach $after [[$flop findITerm Q] getNet]
  dict set chains $chain [linsert $members [expr {$position + 1}] [list [$flop getName] $clock]]
  puts "ECO scan: [$flop getName] in chain $chain after [$before getName], [format %.1f [expr {$d / double($dbu)}]] um"
}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $chain_header { puts $chain_file $line }
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $chain_file "$chain $position [lindex $member 0] [lindex $member 1]"
    incr position
  }
}
close $chain_file
puts "ECO scan chain lengths: [dict map {chain members} $chains {llength $members}]"

puts "ECO nets with changed pins: [dict size $::touched]"
set fh [open $::env(RESULTS_DIR)/touched_nets.txt w]
foreach name [lsort [dict keys $::touched]] { puts $fh $name }
close $fh

# ROUTING
# the touched nets are routed globally at the session's end, then in detail with the flow's settings; wires that
# are already sound stay
source $::env(FASTROUTE_TCL)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# FILL
# fillers again in the gaps that the new cells left
filler_placement $::env(FILL_CELLS)
check_placement

# START CELLS HELD
# No start cell but a filler may move, change or go. The refill takes the start's fillers back wherever the rows
# are as they were; those under and beside the new cells differ, and are listed for the record.
set moved {}
set replaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} continue
  $inst setPlacementStatus [dict get $start_status $name]
  lassign [dict get $start_places $name] x y master
  if {[list {*}[$inst getLocation]] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
    if {[string match sg13g2_fill* $master]} { lappend replaced $name } else { lappend moved $name }
  }
}
dict for {name place} $start_places {
  if {[$block findInst $name] ne "NULL"} continue
  if {[string match sg13g2_fill* [lindex $place 2]]} { lappend replaced $name } else { lappend moved $name }
}
set added_fillers 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [string match sg13g2_fill* [[$inst getMaster] getName]]} { incr added_fillers }
}
puts "ECO fillers replaced: [llength $replaced]; new fillers: $added_fillers"
set fh [open $::env(RESULTS_DIR)/replaced_fillers.txt w]
foreach name [lsort $replaced] { puts $fh $name }
close $fh
foreach name $moved { puts "ECO start cell moved, changed or removed: $name" }
if {[llength $moved]} { error "reset_release: [llength $moved] start cells moved, changed or removed" }

# CHECKS AND SAVE
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_FINAL_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
