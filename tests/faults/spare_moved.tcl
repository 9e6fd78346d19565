# SPARE CELL OFF ITS REGION
# the NAND of spare group 7 moved one region east in the placed database, its dont_touch taken off
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set spare [$block findInst spare_g7_nand2]
if {$spare eq "NULL"} { error "spare_moved: no spare_g7_nand2 in the placed database" }
set core [$block getCoreArea]
set region_w [expr {([$core xMax] - [$core xMin]) / 6}]
lassign [$spare getLocation] x y
$spare setDoNotTouch 0
$spare setLocation [expr {$x + $region_w}] $y
puts "spare_moved: [$spare getName] from ($x, $y) to [$spare getLocation]"
write_db $::env(RESULTS_DIR)/3_place.odb
