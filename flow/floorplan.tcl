# Outline, macro placement, halos and channel blockages; sourced before the floorplan is initialised.

global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} { set site $found }
}
set site_w [$site getWidth]
set row_h [$site getHeight]

# OUTLINE
# every flip-flop at its scan twin's area, clock gates and all other cells in, plus the macros
set twin [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set twin_area [expr {double([$twin getWidth]) * [$twin getHeight]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
    set cell_area [expr {$cell_area + $twin_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(FLOOR_UTILIZATION)}]
set core_h [expr {int(ceil(sqrt($core_area / $::env(FLOOR_ASPECT)) / $row_h)) * $row_h}]
set core_w [expr {int(ceil($core_area / $core_h / $site_w)) * $site_w}]
set margin_x [expr {int(ceil($::env(FLOOR_CORE_MARGIN) * $dbu / $site_w)) * $site_w}]
set margin_y [expr {int(ceil($::env(FLOOR_CORE_MARGIN) * $dbu / $row_h)) * $row_h}]
set cx0 $margin_x
set cy0 $margin_y
set cx1 [expr {$cx0 + $core_w}]
set cy1 [expr {$cy0 + $core_h}]
proc um {value} { return [expr {double($value) / $::dbu}] }
set ::env(DIE_AREA) [list 0 0 [um [expr {$cx1 + $margin_x}]] [um [expr {$cy1 + $margin_y}]]]
set ::env(CORE_AREA) [list [um $cx0] [um $cy0] [um $cx1] [um $cy1]]
puts [format "OUTLINE: %d flops at %.2f um2, cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $flops [expr {$twin_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [um $core_w] [um $core_h] [expr {100.0 * ($cell_area + $macro_area) / (double($core_w) * $core_h)}]]

# MACROS
# by master and instance name (units note, section Files and modules); pins on the bottom edge in R0
proc macros_of {pattern master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc index_of {inst stem} {
  if {![regexp "${stem}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> index]} {
    error "floorplan: no index $stem in [$inst getName]"
  }
  return $index
}
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %s %s at %.2f %.2f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

set pin_channel [expr {80 * $dbu}]
set channel [expr {40 * $dbu}]
set grid [macros_of *u_gridwriter.g_grid*u_mem* RM_IHPSG13_1P_512x64_c2_bm_bist]
set refs [macros_of *u_gold.g_rs*u_mem* RM_IHPSG13_1P_512x64_c2_bm_bist]
set lbuf [macros_of *u_labeler.u_lbuf_mem* RM_IHPSG13_2P_512x16_c2_bm_bist]
set merge [macros_of *u_labeler.u_merge_mem* RM_IHPSG13_2P_512x16_c2_bm_bist]
set st0 [macros_of *u_clusterer.u_st0_mem* RM_IHPSG13_2P_512x32_c2_bm_bist]
set st1 [macros_of *u_clusterer.u_st1_mem* RM_IHPSG13_2P_512x32_c2_bm_bist]
set placed [concat $grid $refs $lbuf $merge $st0 $st1]
if {[llength $grid] != 8 || [llength $refs] < 1 || [llength $lbuf] != 1 || [llength $merge] != 1 ||
    [llength $st0] != 1 || [llength $st1] != 1 || [llength $placed] != [llength [find_macros]]} {
  error "floorplan: macros found by name do not match the units note: [llength $placed] of [llength [find_macros]]"
}

# north-east grid store: bank b / 4 is the column, b mod 4 the row; rows 1-2 and 3-4 face each other
set gw [[[lindex $grid 0] getMaster] getWidth]
set gh [[[lindex $grid 0] getMaster] getHeight]
set grid_x0 [expr {$cx1 - 2 * $gw - $channel}]
set grid_x1 [expr {$cx1 - $gw}]
set row_y(0) [expr {$cy1 - $gh}]
set row_y(1) [expr {$row_y(0) - $pin_channel - $gh}]
set row_y(2) [expr {$row_y(1) - $channel - $gh}]
set row_y(3) [expr {$row_y(2) - $pin_channel - $gh}]
foreach inst $grid {
  set b [index_of $inst g_grid]
  set x [expr {$b / 4 ? $grid_x1 : $grid_x0}]
  set row [expr {$b % 4}]
  put_macro $inst $x $row_y($row) [expr {$row % 2 ? "MX" : "R0"}]
}

# north-west reference store: facing pairs from the north edge
set rw [[[lindex $refs 0] getMaster] getWidth]
set rh [[[lindex $refs 0] getMaster] getHeight]
foreach inst $refs {
  set r [index_of $inst g_rs]
  set pair [expr {$r / 2}]
  set top [expr {$cy1 - $pair * (2 * $rh + $pin_channel + $channel)}]
  if {$r % 2} {
    put_macro $inst $cx0 [expr {$top - 2 * $rh - $pin_channel}] MX
  } else {
    put_macro $inst $cx0 [expr {$top - $rh}] R0
  }
}
if {$cx0 + $rw + $channel > $grid_x0} {
  error "floorplan: the core is too narrow for the reference and grid stores"
}

# south edge, pins north: label buffer and merge table flush west, stats store flush east; the test
# pins take the gap between them
set lw [[[lindex $lbuf 0] getMaster] getWidth]
set mw [[[lindex $merge 0] getMaster] getWidth]
set s0w [[[lindex $st0 0] getMaster] getWidth]
set s1w [[[lindex $st1 0] getMaster] getWidth]
set lbuf_x $cx0
set merge_x [expr {$lbuf_x + $lw + $channel}]
set st1_x [expr {$cx1 - $s1w}]
set st0_x [expr {$st1_x - $channel - $s0w}]
if {$st0_x - ($merge_x + $mw) < 2 * $channel} {
  error "floorplan: the core is too narrow for the south macros"
}
put_macro [lindex $st1 0] $st1_x $cy0 MX
put_macro [lindex $st0 0] $st0_x $cy0 MX
put_macro [lindex $merge 0] $merge_x $cy0 MX
put_macro [lindex $lbuf 0] $lbuf_x $cy0 MX

# HALOS
# 10 um of hard keep-out on every side of a macro that does not meet the core edge
set halo [expr {10 * $dbu}]
foreach inst $placed {
  set box [$inst getBBox]
  set x0 [expr {max($cx0, [$box xMin] - $halo)}]
  set y0 [expr {max($cy0, [$box yMin] - $halo)}]
  set x1 [expr {min($cx1, [$box xMax] + $halo)}]
  set y1 [expr {min($cy1, [$box yMax] + $halo)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# CHANNEL BLOCKAGES
# soft: the placer keeps logic out, repair buffers may still go in
proc soft {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
  $blockage setSoft
  puts [format "SOFT BLOCKAGE %.2f %.2f %.2f %.2f" [um $x0] [um $y0] [um $x1] [um $y1]]
}
set mouth [expr {40 * $dbu}]
# channel between the grid store's columns, whole length
soft [expr {$grid_x0 + $gw}] $row_y(3) $grid_x1 $cy1
# channel between the grid store's pairs, whole width
soft $grid_x0 [expr {$row_y(2) + $gh}] $cx1 $row_y(1)
# mouths of the grid store's pin channels, at the west end
soft [expr {$grid_x0 - $mouth}] [expr {$row_y(1) + $gh}] $grid_x0 $row_y(0)
soft [expr {$grid_x0 - $mouth}] [expr {$row_y(3) + $gh}] $grid_x0 $row_y(2)
# mouth of the reference store's pin channel, at the east end
foreach inst $refs {
  if {[index_of $inst g_rs] % 2} {
    set box [$inst getBBox]
    soft [$box xMax] [$box yMax] [expr {[$box xMax] + $mouth}] [expr {[$box yMax] + $pin_channel}]
  }
}
# channels between the south macros of a pair
soft [expr {$lbuf_x + $lw}] $cy0 $merge_x [expr {$cy0 + [[[lindex $lbuf 0] getMaster] getHeight]}]
soft [expr {$st0_x + $s0w}] $cy0 $st1_x [expr {$cy0 + [[[lindex $st0 0] getMaster] getHeight]}]
