# Stitch the scan flops into chains by their global placement. Each clock gets chains of
# its own, so that no chain crosses between asynchronous clocks without a lockup latch,
# and the clocks take the free scan_in bits in name order. A level's chains are the
# scan_in bits that reach nothing yet, since at the top the other bits feed the
# partitions. SDFH has QN only, so every stage inverts the shifted data.

set block [ord::get_db_block]
set ::buffer_name BUFx2_ASAP7_75t_L
set strip [ord::microns_to_dbu 4.32]

proc bit_index {name} {
  if {![regexp {\[(\d+)\]$} $name -> index]} { error "$name is not a bus bit" }
  return $index
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer beside a port, between the port's net and the given loads
proc port_buffer {bterm name input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_name] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [center $bterm] x y
  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set core_right [$core xMax]
  set core_top [$core yMax]
  set x [expr {min(max($x, $core_x), $core_right - 400)}]
  set y [expr {min(max($y, $core_y), $core_top - 300)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a net that leaves nothing but a tie cell behind is removed with it
proc drop_if_tie {net} {
  if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} return
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# scan enable, buffered at its port
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set enable_loads [net_loads $enable_net]
if {![llength $enable_loads]} { error "scan_en reaches no scan flop" }
if {[llength $enable_loads] > 1 || [[[[lindex $enable_loads 0] getInst] getMaster] getName] ne $::buffer_name} {
  set tree_net [odb::dbNet_create $block scan_en_tree]
  foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  port_buffer $enable_port scan_en_port_buffer $enable_net $tree_net
}

# free chain ports
set chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in\[*\]} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [net_loads $net]]} {
    lappend chains [bit_index $name]
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} { error "no free scan_in bit" }

# scan flops by clock, in serpentine order over the core
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} { lappend flops $inst }
  }
}
set total [llength $flops]
if {!$total} { error "no scan flop to stitch" }

set groups {}
foreach clock [all_clocks] {
  set names {}
  foreach register [all_registers -edge_triggered -clock $clock] {
    dict set names [[sta::sta_to_db_inst $register] getName] 1
  }
  set members {}
  foreach inst $flops {
    if {[dict exists $names [$inst getName]]} { lappend members $inst }
  }
  if {[llength $members]} { dict set groups [get_name $clock] $members }
}
set grouped 0
dict for {clock members} $groups { incr grouped [llength $members] }
if {$grouped != $total} { error "[expr {$total - $grouped}] scan flops have no clock" }

# chains shared out by flop count, at least one for every clock
set shares {}
set left [llength $chains]
set clocks [lsort [dict keys $groups]]
foreach clock $clocks {
  dict set shares $clock 1
  incr left -1
}
if {$left < 0} { error "[llength $clocks] clocks need more than [llength $chains] chains" }
while {$left > 0} {
  set best ""
  foreach clock $clocks {
    set load [expr {double([llength [dict get $groups $clock]]) / [dict get $shares $clock]}]
    if {$best eq "" || $load > $best_load} { set best $clock; set best_load $load }
  }
  dict incr shares $best
  incr left -1
}

set tail_exclude [expr {[info exists ::env(SCAN_TAIL_EXCLUDE)] ? $::env(SCAN_TAIL_EXCLUDE) : ""}]
set chain_ports $chains
set stitched 0
foreach clock $clocks {
  # At the top only M7 crosses a partition, and it runs north to south, so the chains
  # go up and down in columns there and step sideways only between neighbours.
  set columns [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "columns"}]
  set ordered {}
  foreach inst [dict get $groups $clock] {
    lassign [center $inst] x y
    if {$columns} { lassign [list $y $x] x y }
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set count [dict get $shares $clock]
  set length [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $length / $count}]
    set last [expr {($chain + 1) * $length / $count - 1}]
    set members [lmap item [lrange $ordered $first $last] { lindex $item 2 }]
    set port [lindex $chain_ports 0]
    set chain_ports [lrange $chain_ports 1 end]

    # the end nearer to scan_out drives it
    set out_port [$block findBTerm "scan_out\[$port\]"]
    if {$out_port eq "NULL"} { error "no scan_out\[$port\]" }
    lassign [center $out_port] pin_x pin_y
    lassign [center [lindex $members 0]] head_x head_y
    lassign [center [lindex $members end]] tail_x tail_y
    if {abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
      set members [lreverse $members]
    }

    # a chain never ends on a synchronizer's first stage
    set tail [expr {[llength $members] - 1}]
    while {$tail > 0 && [string match $tail_exclude [[lindex $members $tail] getName]]} {
      incr tail -1
    }
    if {$tail != [llength $members] - 1} {
      set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
    }

    # scan_in to the first flop
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_port connect $in_net
    }
    set head_net [odb::dbNet_create $block "scan_chain${port}_head"]
    port_buffer $in_port "scan_in${port}_port_buffer" $in_net $head_net
    [[lindex $members 0] findITerm SI] connect $head_net

    # flop to flop
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [[lindex $members [expr {$index - 1}]] findITerm QN]
      set previous_net [$previous getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_chain${port}_q$index"]
        $previous connect $previous_net
      }
      [[lindex $members $index] findITerm SI] connect $previous_net
    }

    # last flop to scan_out
    set tail [[lindex $members end] findITerm QN]
    set tail_net [$tail getNet]
    if {$tail_net eq "NULL"} {
      set tail_net [odb::dbNet_create $block "scan_chain${port}_tail"]
      $tail connect $tail_net
    }
    set old_net [$out_port getNet]
    set out_net [odb::dbNet_create $block "scan_out${port}_port"]
    $out_port disconnect
    $out_port connect $out_net
    if {$old_net ne "NULL"} {
      set driver [net_driver $old_net]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::buffer_name} {
        # a port buffer from the flow: keep it and feed it from the chain
        set buffer [$driver getInst]
        set buffer_input [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tail_net
        [$buffer findITerm Y] disconnect
        [$buffer findITerm Y] connect $out_net
        drop_if_tie $buffer_input
      } else {
        port_buffer $out_port "scan_out${port}_port_buffer" $tail_net $out_net
      }
      drop_if_tie $old_net
    } else {
      port_buffer $out_port "scan_out${port}_port_buffer" $tail_net $out_net
    }
    utl::info FLW 901 "Chain $port on $clock: [llength $members] flops."
    incr stitched [llength $members]
  }
}
utl::info FLW 902 "Stitched $stitched scan flops into [llength $chains] chains."
