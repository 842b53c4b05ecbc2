# Scan chains by location: eight on clk, one on cfg_clk

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

# Root port of a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net on a pin, made if the pin has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Net that the scan enable's port buffer drives, else the port's own net
proc port_side_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match *buf* [[[$load getInst] getMaster] getName]]} {
      set output [[$load getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { return [$output getNet] }
    }
  }
  return $net
}

# A port's buffer goes just inside the core, level with the port
proc place_at_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Scan flops by clock domain
set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match *__sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 921 "scan: [$inst getName] is clocked from '$root', not clk or cfg_clk"
  }
  dict lappend domains $root $inst
}

# Serpentine order in bands of 20 rows, then cut into chains of equal length
proc serpentine {insts} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set band [expr {20 * 2.72 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_chains {insts count} {
  set chains {}
  set total [llength $insts]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [lrange $insts $first $last]
  }
  return $chains
}

set chains [split_chains [serpentine [dict get $domains clk]] $::env(SCAN_CHAINS)]
lappend chains [serpentine [dict get $domains cfg_clk]]

# A synchronizer's first stage must not drive scan_out, or the crossing
# check sees a second load on it. Such a flop trades places with the one
# before it.
proc keep_sync_inside {chain} {
  set last [lindex $chain end]
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    if {[string match $pattern [$last getName]]} {
      set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
      break
    }
  }
  return $chain
}

# Stitch
set scan_enable [port_side_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set chain [keep_sync_inside $chain]

  # Input buffer beside scan_in
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  place_at_port $in_buffer $in_port
  [$in_buffer findITerm A] connect [$in_port getNet]
  set link [odb::dbNet_create $block "scan_link_${index}_0"]
  [$in_buffer findITerm X] connect $link

  set position 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $link
    [$inst findITerm SCE] connect $scan_enable
    set link [net_of [$inst findITerm Q] "scan_link_${index}_[incr position]"]
    puts $report "$index [$inst getName]"
  }

  # The tie that held scan_out low goes, and an output buffer takes its place
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  foreach driver [$out_net getITerms] {
    set old [$driver getInst]
    set inputs {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $old
    foreach input $inputs {
      set left [$input getITerms]
      if {[llength $left] == 1 && [string match *conb* [[[lindex $left 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $left 0] getInst]
        odb::dbNet_destroy $input
      }
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  place_at_port $out_buffer $out_port
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm X] connect $out_net

  puts [format "scan: chain %d on %s, %d flops" $index [expr {$index < $::env(SCAN_CHAINS) ? "clk" : "cfg_clk"}] [llength $chain]]
  incr index
}
close $report

# Buffers from the placer's timing repair and from the stitch join the grid
global_connect
