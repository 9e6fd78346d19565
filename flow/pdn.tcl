# POWER GRID
# Supply enters at five TopMetal2 taps a rail: three north, two south. TopMetal1 straps carry it
# north-south, TopMetal2 spreads it east-west; Metal5 only over the macros.

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# ring: TopMetal2 sides heavy along north and south, where the taps are
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {5.0 20.0} -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 stripes across the macros' Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# SUPPLY TAPS
# centre lines of the ring's north and south sides: pdngen puts VSS inside, VDD outside
# (the floorplan check finds each tap on its net's TopMetal2 wire)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_w [expr {double([[$block getDieArea] xMax]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu}]
set south [expr {double([$core yMin]) / $dbu}]
set centre(VSS,north) [expr {$north + 4.5 + 10.0}]
set centre(VDD,north) [expr {$north + 4.5 + 20.0 + 2.0 + 10.0}]
set centre(VSS,south) [expr {$south - 4.5 - 10.0}]
set centre(VDD,south) [expr {$south - 4.5 - 20.0 - 2.0 - 10.0}]
set fh [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $fh "# Supply taps on the TopMetal2 ring: north at 1/6, 1/2 and 5/6 of the width, south at 1/3 and 2/3"
foreach net {VDD VSS} {
  set taps {}
  foreach share {1/6. 1/2. 5/6.} {
    lappend taps [format {["TopMetal2", %.2f, %.2f]} [expr "$die_w * $share"] $centre($net,north)]
  }
  foreach share {1/3. 2/3.} {
    lappend taps [format {["TopMetal2", %.2f, %.2f]} [expr "$die_w * $share"] $centre($net,south)]
  }
  puts $fh "sources.$net = \[[join $taps {, }]\]"
}
close $fh
