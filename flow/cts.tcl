# MACRO LEAVES
# Each macro's clock pins share one leaf of clk_smp with the interface registers nearest its clock pin, so
# that their clock paths are common down to that leaf (plan, section Clocking). The tree builder keeps each
# leaf as a gate, balances it with the rest and builds the tree above it. Sourced before clock_tree_synthesis.

set block [ord::get_db_block]
set clock_net [$block findNet clk_smp]
set leaf_size $::env(CTS_CLUSTER_SIZE)

proc is_register {inst} { return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] }
proc is_repeater {inst} { return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] }
proc centre {box} { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] }

# register that drives a net, through buffers and inverters; "" for logic, ports and ties
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    if {[is_register $driver]} { return $driver }
    if {![is_repeater $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# registers that a net reaches, through buffers and inverters
proc loading_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # clock pins: *_CLK and *_BIST_CLK, one net in the wrappers
  set clock_pins {}
  set registers {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *CLK $pin]} {
      if {[$iterm getNet] ne $clock_net} { error "cts: [$inst getName]/$pin is not on clk_smp" }
      lappend clock_pins $iterm
    } elseif {[$iterm isInputSignal]} {
      set register [driving_register [$iterm getNet]]
      if {$register ne ""} { dict set registers [$register getName] $register }
    } elseif {[$iterm isOutputSignal]} {
      foreach register [loading_registers [$iterm getNet]] { dict set registers [$register getName] $register }
    }
  }
  # interface registers on clk_smp, nearest the first clock pin first
  lassign [centre [[lindex $clock_pins 0] getBBox]] pin_x pin_y
  set ranked {}
  dict for {name register} $registers {
    set clock_pin [$register findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} continue
    lassign [centre [$register getBBox]] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $clock_pin]
  }
  set room [expr {$leaf_size - [llength $clock_pins]}]
  set chosen [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$room - 1}]] { lindex $entry 1 }]

  # the leaf: one buffer at the centre of its sinks
  # buffer and net get different names: a netlist reader refuses a cell named as a net
  set name macro_leaf_buf_[llength $leaves]
  set leaf [odb::dbInst_create $block $buffer $name]
  set net [odb::dbNet_create $block macro_leaf_[llength $leaves]]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $clock_net
  [$leaf findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm [concat $clock_pins $chosen] {
    lassign [centre [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  set sinks [expr {[llength $clock_pins] + [llength $chosen]}]
  $leaf setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $leaf setPlacementStatus PLACED
  lappend leaves $name
  puts [format "MACRO LEAF %s: %s, %d clock pins and %d of %d interface registers" \
    $name [$inst getName] [llength $clock_pins] [llength $chosen] [llength $ranked]]
}
global_connect
detailed_placement
set_cts_config -leaf_gates [get_cells $leaves]
