# SPARE CELLS
# One group on each region of a 6 x 4 grid over the core, at the free spot nearest the region's centre,
# for later metal-only ECOs (plan, section Spare cells). Gates and tie cells are dont_touch; the flip-flop
# stays free, since the clock tree builder connects its clock pin. Detailed placement legalises them.

global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_columns 6
set spare_rows 4
# halo of the floorplan's hard keep-out around a macro, and a margin for the group's width
set keep_out [expr {int(25 * $dbu)}]
set step [expr {int(10 * $dbu)}]

# GROUP
# kind, cell, and the input pins tied low and high
set group {
  inv   sg13g2_inv_1    {A}           {}
  nand2 sg13g2_nand2_1  {A B}         {}
  nor2  sg13g2_nor2_1   {A B}         {}
  and2  sg13g2_and2_1   {A B}         {}
  or2   sg13g2_or2_1    {A B}         {}
  xor2  sg13g2_xor2_1   {A B}         {}
  a21oi sg13g2_a21oi_1  {A1 A2 B1}    {}
  mux2  sg13g2_mux2_1   {A0 A1 S}     {}
  buf   sg13g2_buf_2    {A}           {}
  flop  sg13g2_sdfrbp_1 {D SCD SCE}   {RESET_B}
}
set ties_per_net 8

# FREE SPOTS
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc spot_is_free {x y} {
  upvar macro_boxes macro_boxes keep_out keep_out
  foreach box $macro_boxes {
    if {$x > [$box xMin] - $keep_out && $x < [$box xMax] + $keep_out &&
        $y > [$box yMin] - $keep_out && $y < [$box yMax] + $keep_out} {
      return 0
    }
  }
  return 1
}
# the free spot of the region nearest its centre, on a 10 um grid
proc region_spot {x0 y0 x1 y1} {
  upvar step step
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set best {}
  set best_d 0
  for {set x [expr {$x0 + $step}]} {$x < $x1 - $step} {incr x $step} {
    for {set y [expr {$y0 + $step}]} {$y < $y1 - $step} {incr y $step} {
      if {![uplevel 1 [list spot_is_free $x $y]]} continue
      set d [expr {hypot($x - $cx, $y - $cy)}]
      if {$best eq "" || $d < $best_d} {
        set best [list $x $y]
        set best_d $d
      }
    }
  }
  return $best
}

# NETS
set smp_clock [[$block findBTerm clk_smp] getNet]
set held {}

# GROUPS
set region_w [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set region_h [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
set made 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set index [expr {$row * $spare_columns + $column}]
    set x0 [expr {[$core xMin] + $column * $region_w}]
    set y0 [expr {[$core yMin] + $row * $region_h}]
    set spot [region_spot $x0 $y0 [expr {$x0 + $region_w}] [expr {$y0 + $region_h}]]
    if {$spot eq ""} {
      error "spares: region $column,$row has no free spot"
    }
    lassign $spot x y
    set prefix spare_g$index

    # cells side by side from the spot
    set low_pins {}
    set high_pins {}
    set at $x
    foreach {kind cell lows highs} $group {
      set master [[ord::get_db] findMaster $cell]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setLocation $at $y
      $inst setPlacementStatus PLACED
      set at [expr {$at + [$master getWidth]}]
      foreach pin $lows { lappend low_pins [$inst findITerm $pin] }
      foreach pin $highs { lappend high_pins [$inst findITerm $pin] }
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $smp_clock
      } else {
        lappend held $inst
      }
      incr made
    }

    # tie cells, at most eight pins each
    set ties {}
    for {set first 0} {$first < [llength $low_pins]} {incr first $ties_per_net} {
      lappend ties tielo [lrange $low_pins $first [expr {$first + $ties_per_net - 1}]]
    }
    lappend ties tiehi $high_pins
    set count 0
    foreach {level pins} $ties {
      set master [[ord::get_db] findMaster sg13g2_$level]
      set inst [odb::dbInst_create $block $master ${prefix}_${level}$count]
      $inst setLocation $at [expr {$y + [$master getHeight]}]
      $inst setPlacementStatus PLACED
      set at [expr {$at + [$master getWidth]}]
      set net [odb::dbNet_create $block ${prefix}_tie_net$count]
      [$inst findITerm [expr {$level eq "tielo" ? "L_LO" : "L_HI"}]] connect $net
      foreach pin $pins { $pin connect $net }
      lappend held $inst $net
      incr count
      incr made
    }
    puts [format "SPARE GROUP %d at %.1f %.1f: %d tie cells" $index [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $count]
  }
}

# dont_touch once every pin is connected, since odb refuses a connection to a held cell
foreach object $held { $object setDoNotTouch 1 }
global_connect
puts "SPARES: $made cells in [expr {$spare_columns * $spare_rows}] groups"
