# SCAN SWAP
# every flip-flop becomes sg13g2_sdfrbp_1 under its own name, before the grid is built; SCE on scan_en,
# SCD on the flop's own output until the chains are stitched after global placement

set block [ord::get_db_block]
set twin [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_s?df} [$master getName]] || $master eq $twin} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $pins Q] && ![dict exists $pins Q_N]} {
    error "scan_swap: $name drives nothing"
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SCE] connect $scan_en
  set own [expr {[dict exists $pins Q] ? [dict get $pins Q] : [dict get $pins Q_N]}]
  [$new findITerm SCD] connect $own
  incr swapped
}
global_connect
puts "SCAN SWAP: $swapped flip-flops to sg13g2_sdfrbp_1"

# the timer dropped the exceptions on the replaced flip-flops: read the constraints again
read_sdc $::env(HOLYOKE_SDC)
