# Pin placement at the channel mouths

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc macro_box {pattern} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 911 "pins: no macro matches $pattern"
}

# Ports in bus order, bit 0 first
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} { lappend matched $name }
    }
    if {![llength $matched]} { utl::error FLW 912 "pins: no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# One pin every second track of the edge's layer, centred on a point
proc place_row {names edge centre} {
  upvar die_x1 die_x1 die_y1 die_y1
  set layer [expr {$edge in {west east} ? "met3" : "met2"}]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set pitch [expr {2 * [[[[ord::get_db] getTech] findLayer $layer] getPitch] / double($dbu)}]
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set start [expr {round($start / $pitch) * $pitch + $pitch / 4.0}]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0.5 $position]; set size {1.0 0.3} }
      east  { set location [list [expr {$die_x1 - 0.5}] $position]; set size {1.0 0.3} }
      south { set location [list $position 0.5]; set size {0.3 1.0} }
      north { set location [list $position [expr {$die_y1 - 0.5}]]; set size {0.3 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
  puts [format "pins: %d on the %s edge, %.1f to %.1f um" [llength $names] $edge $start [expr {$position - $pitch}]]
}

# Descriptor inputs: west edge, centred on the policer channel
lassign [macro_box "*u_policer*pol_mem0*"] - north_bottom
lassign [macro_box "*u_policer*pol_mem2*"] - - - south_top
place_row [port_list {in_valid* in_ready* in_desc*}] west [expr {($north_bottom + $south_top) / 2.0}]

# Released and dropped descriptors: east edge, centred on the lower shaper
# channel, which the descriptor and calendar reads face
lassign [macro_box "*u_shaper*desc_mem0*"] - above_bottom
lassign [macro_box "*u_shaper*calendar_mem*"] - - - below_top
place_row [port_list {out_valid out_desc* drop_valid drop_reason* drop_desc*}] east [expr {($above_bottom + $below_top) / 2.0}]

# Register port: north mouth of the middle channel
lassign [macro_box "*u_policer*pol_mem1*"] - - policer_east
lassign [macro_box "*u_shaper*queue_mem*"] shaper_west
set middle [expr {($policer_east + $shaper_west) / 2.0}]
place_row [port_list {cfg_clk cfg_rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*}] north $middle

# Clock, reset and scan: south mouth of the middle channel
place_row [port_list {clk rst_n scan_en test_mode scan_in* scan_out*}] south $middle
