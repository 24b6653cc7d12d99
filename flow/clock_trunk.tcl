# The top's core-clock tree, drawn by hand above its strips' own trees
# The filter bank stands from 63.6 um above the south edge to the north edge and the top
# routes only M7 over it, so every clock branch between the west and east halves runs
# round its south end. Left to itself the tree builder put its root in the east channel and
# clocked the west strip 240 ps late (run 021). Here the clock enters at the mouth of the
# channel between slices 0 and 1, a trunk of buffers runs along that channel and down the
# west channel to a root south of the filter bank, and from the root one chain of buffers
# runs to each strip's registers and to each partition's clock pin along the channels. The
# tree builder then builds only the strips' own trees, below the chains' last buffers, and
# balance_clock_trunk adds delay at the head of each chain until every group's mean
# register latency meets the latest one.

proc trunk_um {value} { return [ord::microns_to_dbu $value] }

proc trunk_legalize {} {
  if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  } else {
    detailed_placement
  }
}

proc trunk_new_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} { $iterm connect [$block findNet VDD] }
    if {$type eq "GROUND"} { $iterm connect [$block findNet VSS] }
  }
  return $inst
}

# points every spacing along a path of corners, the last corner included
proc trunk_points {corners spacing} {
  set points {}
  set carry 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along [expr {$spacing - $carry}]
    while {$along < $length} {
      set share [expr {double($along) / $length}]
      lappend points [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
      set along [expr {$along + $spacing}]
    }
    set carry [expr {$length - ($along - $spacing)}]
  }
  lappend points [lindex $corners end]
  return $points
}

# a chain of buffers from the net source along corners, ending on a new net
proc trunk_chain {name source corners} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  if {$master eq "NULL"} { error "clock trunk: no master $::env(CTS_TRUNK_BUFFER)" }
  set net $source
  set index 0
  set insts {}
  foreach point [trunk_points $corners [trunk_um $::env(CTS_TRUNK_SPACING)]] {
    set output [odb::dbNet_create $block ${name}_$index]
    $output setSigType CLOCK
    lappend insts [trunk_new_buffer ${name}_buf_$index $master {*}$point $net $output]
    set net $output
    incr index
  }
  return [list $net $insts]
}

proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set port [$block findBTerm $::env(CTS_TRUNK_PORT)]
  if {$port eq "NULL"} { error "clock trunk: no port $::env(CTS_TRUNK_PORT)" }
  set clock [$port getNet]
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_fbank} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock trunk: no partition $name" }
    set box($name) [$inst getBBox]
  }

  # channels and the root
  set west_x [expr {([$box(u_slice0) xMax] + [$box(u_fbank) xMin]) / 2}]
  set east_x [expr {([$box(u_fbank) xMax] + [$box(u_slice2) xMin]) / 2}]
  set west_y [expr {([$box(u_slice1) yMax] + [$box(u_slice0) yMin]) / 2}]
  set east_y [expr {([$box(u_slice3) yMax] + [$box(u_slice2) yMin]) / 2}]
  set root_x [expr {([$box(u_fbank) xMin] + [$box(u_fbank) xMax]) / 2}]
  set root_y [expr {[$box(u_fbank) yMin] / 2}]
  set inset [trunk_um 4.0]
  set west_end [expr {[$box(u_slice0) xMin] - $inset}]
  set east_end [expr {[$box(u_slice2) xMax] + $inset}]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {abs($port_y - $west_y) > [trunk_um 5.0]} {
    error "clock trunk: $::env(CTS_TRUNK_PORT) at y [ord::dbu_to_microns $port_y] um is not at the channel between slices 0 and 1"
  }

  # The reset stage beside a partition's rst_n pin (STAGE_REGIONS, area pin:INSTANCE/PIN)
  # stands up to 190 um up a channel from the strips. In the south group its leaf hung
  # on a branch of the tree builder that ran there round the filter bank, and the east
  # mouth stage's registers on the same branch were clocked 410 ps late (944 ps edge,
  # global route, run 023). Each such stage gets a chain of its own beside its partition's.
  set pin_stages [dict create]
  foreach entry $::env(STAGE_REGIONS) {
    lassign [split $entry =] prefix area
    if {[string match pin:* $area]} {
      dict set pin_stages $prefix [lindex [split [string range $area 4 end] /] 0]
    }
  }

  # sinks by group
  set sinks [dict create]
  foreach iterm [$clock getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists box($name)]} {
      dict lappend sinks $name $iterm
      continue
    }
    set staged 0
    dict for {prefix partition} $pin_stages {
      if {[string first $prefix $name] == 0} {
        dict lappend sinks "stage_[string map {u_ {}} $partition]" $iterm
        set staged 1
      }
    }
    if {$staged} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "clock trunk: $name has no placed clock pin" }
    if {$x < [$box(u_slice0) xMin] || ($x < [$box(u_slice0) xMax] && $y > [$box(u_slice1) yMax] && $y < [$box(u_slice0) yMin])} {
      dict lappend sinks west $iterm
    } elseif {$x > [$box(u_slice2) xMax] || ($x > [$box(u_slice2) xMin] && $y > [$box(u_slice3) yMax] && $y < [$box(u_slice2) yMin])} {
      dict lappend sinks east $iterm
    } else {
      dict lappend sinks south $iterm
    }
  }
  foreach group {west south east u_slice0 u_slice1 u_slice2 u_slice3 u_fbank} {
    if {![dict exists $sinks $group]} { error "clock trunk: no clock sink in group $group" }
  }
  dict for {prefix partition} $pin_stages {
    if {![dict exists $sinks "stage_[string map {u_ {}} $partition]"]} { error "clock trunk: no clock sink of the stage $prefix" }
  }

  # trunk to the root
  lassign [trunk_chain clk_trunk $clock [list [list [expr {$port_x + $inset}] $west_y] [list $west_x $west_y] \
    [list $west_x $root_y] [list $root_x $root_y]]] root trunk
  set ::clock_trunk_root $root
  set ::clock_trunk_buffers $trunk

  # branches
  set paths [dict create \
    west [list [list $root_x $root_y] [list $west_x $root_y] [list $west_x $west_y] [list $west_end $west_y]] \
    east [list [list $root_x $root_y] [list $east_x $root_y] [list $east_x $east_y] [list $east_end $east_y]] \
    south [list [list $root_x $root_y] [list $root_x $root_y]]]
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_fbank} {
    lassign [[lindex [dict get $sinks $name] 0] getAvgXY] found x y
    if {$name eq "u_fbank"} {
      dict set paths $name [list [list $root_x $root_y] [list $x $root_y] [list $x [expr {[$box(u_fbank) yMin] - $inset}]]]
    } else {
      set channel_x [expr {$name in {u_slice0 u_slice1} ? $west_x : $east_x}]
      dict set paths $name [list [list $root_x $root_y] [list $channel_x $root_y] [list $channel_x $y]]
    }
  }
  # a pin stage's chain follows its partition's to the stage's own register
  dict for {prefix partition} $pin_stages {
    set group "stage_[string map {u_ {}} $partition]"
    lassign [[lindex [dict get $sinks $group] 0] getAvgXY] found x y
    set corners [lrange [dict get $paths $partition] 0 end-1]
    lassign [lindex $corners end] last_x last_y
    if {$partition eq "u_fbank"} {
      lappend corners [list $x $last_y] [list $x $y]
    } else {
      lappend corners [list $last_x $y]
    }
    dict set paths $group $corners
  }
  set ::clock_trunk_groups [dict create]
  set ::clock_trunk_tree_nets {}
  dict for {group corners} $paths {
    lassign [trunk_chain clk_branch_[string map {u_ {}} $group] $root $corners] net insts
    foreach iterm [dict get $sinks $group] {
      $iterm disconnect
      $iterm connect $net
    }
    set names {}
    foreach iterm [dict get $sinks $group] {
      lappend names [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    dict set ::clock_trunk_groups $group [list [lindex $insts 0] $names]
    lappend ::clock_trunk_buffers {*}$insts
    if {$group in {west south east}} { lappend ::clock_trunk_tree_nets [$net getName] }
    puts "clock trunk: $group, [llength [dict get $sinks $group]] sinks, [llength $insts] buffers"
  }
  puts "clock trunk: [llength $trunk] buffers from $::env(CTS_TRUNK_PORT) to the root at ([ord::dbu_to_microns $root_x], [ord::dbu_to_microns $root_y]) um"

  trunk_legalize
  foreach inst $::clock_trunk_buffers { $inst setPlacementStatus FIRM }

  # the tree builder builds the strips' trees and the other clocks' own
  set others {}
  foreach clock_port $::env(CTS_TRUNK_OTHER_CLOCKS) { lappend others [[[$block findBTerm $clock_port] getNet] getName] }
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [concat $::clock_trunk_tree_nets $others]]
}

# partition insertion delay, the middle of the view's shortest and longest clock paths
proc trunk_partition_insertion {master} {
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    if {[file tail $path] ne "${master}_slow.lib"} continue
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "clock trunk: $path is not in ps" }
    set values {}
    foreach kind {min max} {
      if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        error "clock trunk: no ${kind}_clock_tree_path in $path"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "clock trunk: no slow view of $master"
}

# mean late clock arrival of each group's sinks, a partition's with its insertion delay
proc trunk_latencies {} {
  set owner [dict create]
  dict for {group entry} $::clock_trunk_groups {
    foreach name [lindex $entry 1] { dict set owner $name $group }
  }
  set total [dict create]
  set count [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $owner $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set group [dict get $owner $name]
    dict incr count $group
    if {![dict exists $total $group]} { dict set total $group 0.0 }
    dict set total $group [expr {[dict get $total $group] + $arrival}]
  }
  set latency [dict create]
  dict for {group entry} $::clock_trunk_groups {
    if {![dict exists $count $group]} { error "clock trunk: no clock arrival in group $group" }
    set mean [expr {[dict get $total $group] / [dict get $count $group]}]
    if {$group eq "u_fbank"} {
      set mean [expr {$mean + $::clock_trunk_insertion(pimc_fbank)}]
    } elseif {[string match u_slice* $group]} {
      set mean [expr {$mean + $::clock_trunk_insertion(pimc_slice)}]
    }
    dict set latency $group $mean
  }
  return $latency
}

proc trunk_add_delay {group} {
  set block [ord::get_db_block]
  set head [lindex [dict get $::clock_trunk_groups $group] 0]
  set delays [dict get $::clock_trunk_delays $group]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_DELAY_BUFFER)]
  if {$master eq "NULL"} { error "clock trunk: no master $::env(CTS_TRUNK_DELAY_BUFFER)" }
  set name [$head getName]_delay_[llength $delays]
  set input [[$head findITerm A] getNet]
  # a net named as its driver stops the netlist's reader (Yosys: a cell and a signal of
  # one name, run 025)
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$head findITerm A] disconnect
  lassign [$head getLocation] x y
  set buffer [trunk_new_buffer $name $master $x [expr {$y + [trunk_um 1.0]}] $input $output]
  [$head findITerm A] connect $output
  dict lappend ::clock_trunk_delays $group $buffer
}

proc trunk_remove_delay {group} {
  set delays [dict get $::clock_trunk_delays $group]
  set buffer [lindex $delays end]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict set ::clock_trunk_delays $group [lrange $delays 0 end-1]
}

# Delay cells at each chain's head bring every group's mean latency to within
# CTS_TRUNK_TOLERANCE of the latest group's, as first measured.
proc balance_clock_trunk {} {
  foreach name {pimc_slice pimc_fbank} {
    set ::clock_trunk_insertion($name) [trunk_partition_insertion $name]
    puts "clock trunk: $name insertion [format %.1f $::clock_trunk_insertion($name)]"
  }
  set tolerance $::env(CTS_TRUNK_TOLERANCE)
  set ::clock_trunk_delays [dict create]
  set step [dict create]
  dict for {group entry} $::clock_trunk_groups {
    dict set ::clock_trunk_delays $group {}
    dict set step $group 25.0
  }
  set target ""
  set previous [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set latency [trunk_latencies]
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $latency]] }
    set report {}
    dict for {group value} $latency { lappend report "$group [format %.1f $value]" }
    puts "clock trunk: round $round, target [format %.1f $target], mean latency [join $report {, }]"
    set changed 0
    dict for {group value} $latency {
      set count [llength [dict get $::clock_trunk_delays $group]]
      if {[dict exists $previous $group] && $count != [lindex [dict get $previous $group] 1]} {
        lassign [dict get $previous $group] before before_count
        set measured [expr {($value - $before) / ($count - $before_count)}]
        if {$measured > 5.0} { dict set step $group $measured }
      }
      dict set previous $group [list $value $count]
      set deficit [expr {$target - $value}]
      if {$deficit > $tolerance} {
        set add [expr {max(1, int(floor($deficit / [dict get $step $group] + 0.5)))}]
        for {set index 0} {$index < $add} {incr index} { trunk_add_delay $group }
        incr changed
      } elseif {$deficit < -$tolerance} {
        if {$count} {
          trunk_remove_delay $group
          incr changed
        } else {
          set target $value
          puts "clock trunk: target raised to [format %.1f $target] by $group"
          incr changed
        }
      }
    }
    if {!$changed} {
      puts "clock trunk: every group within $tolerance of [format %.1f $target]"
      return
    }
    set buffers [concat $::clock_trunk_buffers {*}[dict values $::clock_trunk_delays]]
    foreach inst $buffers { $inst setPlacementStatus PLACED }
    trunk_legalize
    foreach inst $buffers { $inst setPlacementStatus FIRM }
  }
  error "clock trunk: groups not balanced after 10 rounds"
}
