# INPUTS
# HANDOFF_SIDE: netlist or model; HANDOFF_SDC: func mode without set_driving_cell; HANDOFF_FIGURES: output table
# netlist: HANDOFF_LIBS, HANDOFF_SPEF, HANDOFF_PORTS (output port list)
# model: HANDOFF_TECH_LEF, HANDOFF_ABSTRACT, HANDOFF_LIB and HANDOFF_MIN_LIB (views for max and min delays),
# HANDOFF_WRAPPER

source [file join [file dirname [info script]] layout.tcl]
need_env HANDOFF_SIDE HANDOFF_SDC HANDOFF_FIGURES
need_files $::env(HANDOFF_SDC)

# DESIGN
switch $::env(HANDOFF_SIDE) {
  netlist {
    need_env HANDOFF_SPEF HANDOFF_PORTS
    need_files $::env(HANDOFF_SPEF)
    read_corner_libs
    read_layout
    read_spef $::env(HANDOFF_SPEF)
  }
  model {
    need_env HANDOFF_TECH_LEF HANDOFF_ABSTRACT HANDOFF_LIB HANDOFF_MIN_LIB HANDOFF_WRAPPER
    need_files $::env(HANDOFF_TECH_LEF) $::env(HANDOFF_ABSTRACT) $::env(HANDOFF_LIB) $::env(HANDOFF_MIN_LIB) \
      $::env(HANDOFF_WRAPPER)
    read_lef $::env(HANDOFF_TECH_LEF)
    read_lef $::env(HANDOFF_ABSTRACT)
    read_liberty -max $::env(HANDOFF_LIB)
    read_liberty -min $::env(HANDOFF_MIN_LIB)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design holyoke_rgm_wrapper
    set block [get_cells u_block]
    if {[get_property [get_lib_cells -of_objects $block] name] ne "holyoke_rgm"} { handoff_fail "u_block is no holyoke_rgm" }
  }
  default { handoff_fail "HANDOFF_SIDE is $::env(HANDOFF_SIDE)" }
}

# CONSTRAINTS
# Budgets count from the clock's edge at the block's clock port in both designs: without the tree flag sign-off's
# sdc.tcl adds no reference pin. No derates: write_timing_model leaves them out. In the wrapper the statements that
# name the block's inner pins match nothing and are left out with a warning.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {$::env(HANDOFF_SIDE) eq "netlist"} {
  set stream [open $::env(HANDOFF_PORTS) w]
  foreach name $ports { puts $stream [join [list $name [get_property [get_ports $name] direction]] \t] }
  close $stream
}

# FIGURES
# Per port and clock, what write_timing_model puts into an arc (setup: data delay - clock latency + setup time,
# hold: clock latency - data delay + hold time, the worst over the port's paths), and each output's arrival after
# the launching edge. ns.
proc ns {seconds} { sta::time_sta_ui $seconds }
proc keep {key value side} {
  upvar #0 figures figures
  if {![dict exists $figures $key]} {
    dict set figures $key $value
  } elseif {$side eq "max"} {
    dict set figures $key [expr {max([dict get $figures $key], $value)}]
  } else {
    dict set figures $key [expr {min([dict get $figures $key], $value)}]
  }
}
set figures {}
set slacks {}
set bounds {}
foreach name $ports {
  if {$name in $clock_ports} continue
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      # one end a clock at each endpoint: the view's checks of all clocks sit on one pin
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 10]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100000 -endpoint_path_count 100 \
                  -unique_paths_to_endpoint]
    }
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set slack [ns [$end slack]]
      set arrival [ns [$end data_arrival_time]]
      if {$direction eq "input"} {
        set capture [$end target_clk]
        if {$capture in {"" NULL}} {
          # a max-delay bound that ends where case analysis stops the path: no clock, so no Liberty arc
          if {![$end is_path_delay]} { handoff_fail "$name: a path to [get_full_name [get_property $end endpoint]] has no clock" }
          puts "HANDOFF unclocked bound: $name to [get_full_name [get_property $end endpoint]], $side"
          continue
        }
        set clock [get_name $capture]
        set start [get_property [lindex [get_property $end points] 0] arrival]
        if {[$end is_output_delay]} {
          set kind through_$side
          set value [expr {$arrival - $start}]
        } elseif {$side eq "max"} {
          set kind setup
          set value [expr {$arrival - $start - [ns [$end target_clk_delay]] + [ns [$end margin]]}]
        } else {
          set kind hold
          set value [expr {[ns [$end target_clk_delay]] - ($arrival - $start) + [ns [$end margin]]}]
        }
        set worst max
        if {$kind eq "through_min"} { set worst min }
      } else {
        set launch [get_property $end startpoint_clock]
        if {$launch in {"" NULL}} { handoff_fail "$name: a path from [get_full_name [get_property $end startpoint]] has no clock" }
        set clock [get_name $launch]
        set kind output_$side
        set value [expr {$arrival - [ns [lindex [$launch waveform] 0]]}]
        set worst $side
      }
      keep [list $kind $name $clock] $value $worst
      set key [list $kind $name $clock]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} { dict set slacks $key $slack }
      # a set_max_delay bound: it ignores clock latency here, which an arc of the view cannot
      if {[$end is_path_delay]} { dict set bounds $key max_delay } elseif {![dict exists $bounds $key]} { dict set bounds $key clock }
    }
  }
}
if {![dict size $figures]} { handoff_fail "no constrained path at any port" }
set stream [open $::env(HANDOFF_FIGURES) w]
puts $stream [join {kind port clock figure_ns slack_ns bound} \t]
foreach key [lsort [dict keys $figures]] {
  puts $stream [join [list {*}$key [format %.5f [dict get $figures $key]] [format %.5f [dict get $slacks $key]] \
    [dict get $bounds $key]] \t]
}
close $stream
puts "HANDOFF [dict size $figures] interface figures of the $::env(HANDOFF_SIDE) in $::env(HANDOFF_FIGURES)"
