# CLOCK TREE CELLS
# Lists the buffers, inverters and clock gates of the clk_smp and hclk trees, and every SRAM clock pin with its
# place, for the clock drop check (signoff/checks/clock_drop.py). Exits 2 when it cannot read the database.
# Inputs: CHECK_ODB; CHECK_CLOCK_CELLS, the table that it writes (kind, instance, cell, pin, x um, y um).

proc cannot {text} {
  puts "CLOCK-CELLS CANNOT RUN: $text"
  exit 2
}
foreach name {CHECK_ODB CHECK_CLOCK_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot "$name is not set" }
}
if {![file isfile $::env(CHECK_ODB)]} { cannot "no database $::env(CHECK_ODB)" }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc plain {name} { return [string map {\\ {}} $name] }
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# TREES
# from each clock port through buffers, inverters and clock gates, by connectivity
set rows {}
set seen {}
set macro_pins 0
foreach clock {clk_smp hclk} {
  set root [$block findNet $clock]
  if {$root eq "NULL"} { cannot "no net $clock" }
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set output ""
      if {[$master isBlock]} {
        if {[string match *CLK $pin]} {
          lappend rows [list sram_clock_pin [plain [$inst getName]] [$master getName] $pin {*}[centre [$iterm getBBox]]]
          incr macro_pins
        }
      } elseif {[regexp {^sg13g2_buf_} [$master getName]] && $pin eq "A"} {
        set kind clock_buffer
        set output X
      } elseif {[regexp {^sg13g2_inv_} [$master getName]] && $pin eq "A"} {
        set kind clock_buffer
        set output Y
      } elseif {[regexp {^sg13g2_s?lgcp_} [$master getName]] && $pin eq "CLK"} {
        set kind clock_gate
        set output GCLK
      }
      if {$output eq "" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      lappend rows [list $kind [plain [$inst getName]] [$master getName] $pin {*}[centre [$inst getBBox]]]
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} { lappend nets $next }
    }
  }
}
if {!$macro_pins} { cannot "no SRAM clock pin on clk_smp" }

set stream [open $::env(CHECK_CLOCK_CELLS) w]
puts $stream [join {kind instance cell pin x_um y_um} \t]
foreach row $rows { puts $stream [join $row \t] }
close $stream
puts "CLOCK-CELLS [llength $rows] rows, $macro_pins SRAM clock pins, in $::env(CHECK_CLOCK_CELLS)"
