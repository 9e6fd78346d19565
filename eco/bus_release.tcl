# BUS-SIDE RELEASE ECO
# Release 1.1's routed database takes the changed cones of the AHB slave from the synthesis of the patched RTL,
# as the plan lists them, on free sites beside the logic they serve. No start cell moves; start gates that the
# new cones leave without a load are removed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source $::env(HOLYOKE_CORNER_RC)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_limit 8
set first_stage_pattern {*sync.meta*}
set clock_name hclk

# START STATE
# every start cell with its place and master; fillers go and the rest is locked while the new cells find sites
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# NAMES
# registers by their RTL name, without the synthesis suffix and with brackets unescaped
proc plain_name {name} {
  regsub {\$_[A-Z0-9_]+$} [string map {\\[ [ \\] ]} $name] {} name
  return $name
}
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  dict set registers [plain_name [$inst getName]] $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "bus_release: no register $name in the start database" }
  return [dict get $::registers $name]
}

# a pin or port onto a net; both nets count as touched, and the old one is kept for the sweep
set ::touched {}
set ::left_nets {}
proc attach {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    lappend ::left_nets $old
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] 1
}
proc new_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block [db_name $name]] }
  return $net
}

# an input port's net as the flow buffered it; a port that drives logic of the flow's repair gets a buffer of its
# own for the new cells, since sign-off wants a buffer between every port and its logic
set ::port_buffers {}
proc input_net {port} {
  if {[dict exists $::port_buffers $port]} { return [dict get $::port_buffers $port] }
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "bus_release: no port $port" }
  set net [$bterm getNet]
  set buffers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_antennanp* $master]} continue
    if {[string match sg13g2_buf_* $master]} { lappend buffers [$iterm getInst] } else { incr others }
  }
  if {[llength $buffers] == 1 && $others == 0} {
    set result [[[lindex $buffers 0] findITerm X] getNet]
  } elseif {[llength $buffers] == 0 && $others == 0} {
    set result $net
  } else {
    set name [string map {[ _ ] _} $port]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] bus_eco_input_$name]
    set result [new_net bus_eco_input_net_$name]
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm X] $result
    dict set ::new_cells [$buffer getName] $buffer
    puts "ECO input: $port drives the flow's [join [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }] {, }]; new cells take [$buffer getName]"
  }
  dict set ::port_buffers $port $result
  return $result
}

proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    net { return [new_net $name] }
    register { return [[[register $name] findITerm $pin] getNet] }
    port { return [input_net $name] }
    default { error "bus_release: no net for $reference" }
  }
}

# BUS SIDE RESET
# The start's test-mode mux of the hclk reset drives the bus side's reset tree from done; it now takes held,
# and the crossing end gets a mux of its own from the plan.
set done_q [[[register u_bus_reset_sync.done] findITerm Q] getNet]
set held_q [[[register u_bus_reset_sync.held] findITerm Q] getNet]
set bus_mux NULL
foreach iterm [$done_q getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} { set bus_mux $inst }
}
if {$bus_mux eq "NULL"} { error "bus_release: no test-mode mux on u_bus_reset_sync.done" }
attach [$bus_mux findITerm A0] $held_q
puts "ECO bus side reset: [$bus_mux getName] takes [$held_q getName], driving [[[$bus_mux findITerm X] getNet] getName]"

# NEW CELLS
# flip-flops are placed as their scan twins
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbp_1}
set new_cells {}
set new_flops {}
foreach cell $plan_cells {
  lassign $cell name master_name pins
  if {[dict exists $scan_twin $master_name]} { set master_name [dict get $scan_twin $master_name] }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "bus_release: no master $master_name" }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} { error "bus_release: cannot create $name" }
  dict set new_cells $name $inst
  if {[string match sg13g2_sdfrbp_* $master_name]} {
    lappend new_flops $inst
    dict set registers [plain_name $name] $inst
  }
}
# the new flip-flops' outputs first, since cone cells may read them
foreach cell $plan_cells {
  lassign $cell name master_name pins
  foreach {pin reference} [concat {*}$pins] {
    if {[lindex $reference 0] eq "register" && [lindex $reference 1] eq [plain_name $name]} {
      attach [[dict get $new_cells $name] findITerm $pin] [new_net [plain_name $name]]
    }
  }
}
foreach cell $plan_cells {
  lassign $cell name master_name pins
  set inst [dict get $new_cells $name]
  foreach {pin reference} [concat {*}$pins] {
    if {[lindex $reference 0] eq "clock"} continue
    if {[lindex $reference 0] eq "register" && [lindex $reference 1] eq [plain_name $name]} continue
    attach [$inst findITerm $pin] [resolve $reference]
  }
}
puts "ECO new cells: [dict size $new_cells], of them flip-flops: [llength $new_flops]"

# TARGETS
# each changed register pin and output takes its new cone; an output keeps the buffer that the flow gave it
set target_insts {}
foreach target $plan_targets {
  lassign $target kind name pin reference
  set net [resolve $reference]
  if {$kind eq "register"} {
    set inst [register $name]
    attach [$inst findITerm $pin] $net
    lappend target_insts $inst
    continue
  }
  set bterm [$block findBTerm $name]
  set driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    attach [$driver findITerm A] $net
    lappend target_insts $driver
  } else {
    attach $bterm $net
  }
}
puts "ECO targets: [llength $plan_targets]"

# FANOUT
# A net that the cones load past the Liberty fanout limit moves its new loads behind a buffer of their own, and
# start pins after them where the new loads are too few.
set fanout_master [$db findMaster sg13g2_buf_2]
set fanout_buffers 0
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[dict exists $new_cells [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]]} { lappend new_loads $iterm }
  }
  set excess [expr {[llength $loads] + [llength [$net getBTerms]] - $leaf_limit}]
  if {$excess <= 0} continue
  set new_loads [concat $new_loads [lmap iterm $loads { if {$iterm in $new_loads} continue; set iterm }]]
  set moving [lrange $new_loads 0 $excess]
  set module [expr {[string match u_ahb.* $name] ? "u_ahb." : ""}]
  set buffer [odb::dbInst_create $block $fanout_master ${module}bus_eco_fanout_$fanout_buffers]
  set buffered [new_net ${module}bus_eco_fanout_net_$fanout_buffers]
  incr fanout_buffers
  attach [$buffer findITerm A] $net
  attach [$buffer findITerm X] $buffered
  foreach iterm $moving { attach $iterm $buffered }
  dict set new_cells [$buffer getName] $buffer
  puts "ECO fanout: $name had [llength $loads] loads; [llength $moving] of them now behind [$buffer getName]"
}

# SWEEP
# start gates whose outputs have lost every load go, and their inputs are looked at in turn
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
set removed {}
set work [lsort -unique [lmap net $::left_nets { $net getName }]]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [load_count $net] > 0} continue
  set driver NULL
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "NULL"} continue
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_sdfrbp_* $master] || [string match RM_* $master] || [string match *lgcp* $master]} continue
  if {![dict exists $start_places [$driver getName]]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend work [$input getName]
      dict set ::touched [$input getName] 1
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO start cells removed: [llength $removed]"
set fh [open $::env(RESULTS_DIR)/removed_cells.txt w]
foreach name [lsort $removed] { puts $fh $name }
close $fh

# PLACEMENT
# each new cell starts at the mean place of what it connects to, found by a few rounds of averaging; the
# detailed placer then gives it the nearest free site
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set places {}
dict for {name inst} $new_cells { dict set places $name [centre [register u_ahb.bus_state\[0\]]] }
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set neighbour_name [$neighbour getName]
        if {[dict exists $new_cells [string map {\\[ [ \\] ]} $neighbour_name]]} {
          lassign [dict get $places [string map {\\[ [ \\] ]} $neighbour_name]] x y
        } else {
          lassign [centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} { dict set places $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]] }
  }
}
# CLOCK LEAF AND SCAN ENABLE
# Each new flip-flop joins the nearest hclk leaf with room under the fanout limit. When every leaf is at the limit,
# a new leaf of the leaves' own cell hangs on the nearest branch net with room, one level below it as the others are.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
proc nearest_net {here candidates} {
  set best NULL
  set best_distance 0
  foreach {net place} $candidates {
    if {[sink_count $net] >= $::leaf_limit} continue
    set d [distance $here $place]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}
set leaves {}
set branches {}
set leaf_master ""
set leaf_count 0
set enables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^clkbuf_leaf_\\d+_$clock_name\$" $name]} {
    lappend leaves [[$inst findITerm X] getNet] [centre $inst]
    set leaf_master [$inst getMaster]
    incr leaf_count
  } elseif {[regexp "^clkbuf_\\d+_\\d+__f_$clock_name\$" $name]} {
    lappend branches [[$inst findITerm X] getNet] [centre $inst]
  }
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} { lappend enables $net [centre $inst] }
  }
}
set new_leaves {}
foreach flop $new_flops {
  set here [dict get $places [string map {\\[ [ \\] ]} [$flop getName]]]
  lassign [nearest_net $here $leaves] leaf d
  if {$leaf eq "NULL"} {
    lassign [nearest_net $here $branches] branch d
    if {$branch eq "NULL" || $leaf_master eq ""} { error "bus_release: no $clock_name leaf or branch with room for [$flop getName]" }
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_leaf_${leaf_count}_$clock_name]
    set leaf [odb::dbNet_create $block clknet_leaf_${leaf_count}_$clock_name]
    $leaf setSigType CLOCK
    incr leaf_count
    attach [$buffer findITerm A] $branch
    attach [$buffer findITerm X] $leaf
    $buffer setLocation {*}$here
    $buffer setPlacementStatus PLACED
    lappend new_leaves $buffer
    dict set new_cells [$buffer getName] $buffer
    dict set places [$buffer getName] $here
    puts "ECO clock: every $clock_name leaf is full; new leaf [$buffer getName] on [$branch getName],\
          [format %.1f [expr {$d / double($dbu)}]] um from the branch driver"
    lappend leaves $leaf $here
  }
  attach [$flop findITerm CLK] $leaf
  puts "ECO clock: [$flop getName] on [$leaf getName], [format %.1f [expr {$d / double($dbu)}]] um"
  lassign [nearest_net $here $enables] enable d
  attach [$flop findITerm SCE] $enable
  puts "ECO scan enable: [$flop getName] on [$enable getName]"
}

dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
set displacement 0.0
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x0 y0
  lassign [centre $inst] x y
  set displacement [expr {max($displacement, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
}
puts "ECO placed [dict size $new_cells] new cells, largest move from the mean place [format %.1f $displacement] um"

# SCAN CHAIN
# each new flip-flop follows the nearest member of the hclk chain, never a synchroniser's first stage
set chain_file [open $::env(ECO_START_CHAINS)]
set chain_header {}
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} { lappend chain_header $line; continue }
  if {[llength $line] == 0} continue
  lassign $line chain position name clock
  set so_far [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$position != $so_far} { error "bus_release: chain $chain out of order at $name" }
  dict lappend chains $chain [list $name $clock]
}
close $chain_file
foreach flop $new_flops {
  set here [centre $flop]
  set best {}
  dict for {chain members} $chains {
    if {[lindex $members 0 1] ne $clock_name} continue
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
  if {$best eq ""} { error "bus_release: no chain for [$flop getName]" }
  lassign $best d chain position
  set members [dict get $chains $chain]
  set before [$block findInst [lindex $members $position 0]]
  set before_q [[$before findITerm Q] getNet]
  if {$position == [llength $members] - 1} {
    set after [$block findBTerm scan_out\[$chain\]]
  } else {
    set after [[$block findInst [lindex $members [expr {$position + 1}] 0]] findITerm SCD]
    if {[$after getNet] ne $before_q} { error "bus_release: chain $chain breaks after [$before getName]" }
  }
  attach [$flop findITerm SCD] $before_q
  attach $after [[$flop findITerm Q] getNet]
  dict set chains $chain [linsert $members [expr {$position + 1}] [list [$flop getName] $clock_name]]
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
foreach name [lsort [dict keys $::touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $fh $name }
}
close $fh

# TIMING OF THE TOUCHED LOGIC
# the new cones at the flow's estimate, before routing; the sign-off run times the routed result
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_ahb.bus_eco_*]] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins -of_objects [get_cells u_ahb.bus_eco_*]] -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min

# ROUTING
source $::env(FASTROUTE_TCL)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
check_placement

# START CELLS HELD
# no start cell but a filler may move or change; removed start gates are listed apart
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
  if {[$block findInst $name] ne "NULL" || $name in $removed} continue
  if {[string match sg13g2_fill* [lindex $place 2]]} { lappend replaced $name } else { lappend moved $name }
}
puts "ECO fillers replaced: [llength $replaced]"
set fh [open $::env(RESULTS_DIR)/replaced_fillers.txt w]
foreach name [lsort $replaced] { puts $fh $name }
close $fh
foreach name $moved { puts "ECO start cell moved or changed: $name" }
if {[llength $moved]} { error "bus_release: [llength $moved] start cells moved or changed" }

# CHECKS AND SAVE
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_FINAL_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
