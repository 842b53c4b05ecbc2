# Clock balance on the detailed route (make route, ahead of fill)
#
# The tree's delay cells (flow/post_cts.tcl) are chosen from arrivals that
# are estimated on the placement. Routing and extraction then move the
# branches apart: on run 21 the clk sinks spread from 3.155 to 3.596 ns at
# ss (0.441 ns, against the clocking section's 0.40 ns), where the tree had
# balanced them to within 0.2 ns; desc_mem1's clk1 feed arrived 0.4 ns
# earlier than the tree had estimated, the calendar's tap (clk_tap_shaper_0_1)
# 0.15 ns before the mean, and the bank-rate clock gate's registers last.
#
# Here the delay cells, and the clock cells of resizable() below, are sized
# again against the kit's extraction of the routed database (maximum RC at
# ss, minimum at ff, written by scripts/extract_spef.tcl in runs of their
# own). Each may take another clock buffer or delay cell that fits its
# footprint (same height, no wider), at the same origin, so that no cell
# moves. Round by round, the cells above the first few sinks of the
# earliest and the latest crowd (the sinks within crowd_window of either
# extreme) are each tried two steps slower and faster; the choice that
# narrows the skew most, or failing that leaves it and shrinks the crowds
# most, is kept if neither the worst setup slack nor the worst hold slack
# falls below the lesser of its value before and its margin. Rounds end at
# the target skew or when no choice helps. The nets of the resized cells
# lose their wires and are routed again (scripts/incremental_route.tcl).
#
# Run 39 (release 1.1, clkbuf_8 tree) came out of the route at 0.649 ns:
# the taps with the longest ribs (shaper_0_1, release) 0.3 to 0.4 ns before
# their estimate and shaper_1_0 late. Sizing the delay cells alone stopped
# at 0.604 ns, since the only faster choice for shaper_1_0's delay cell took
# a shift path's hold to 0.018 ns; sizing the tap buffers and tree roots as
# well stopped at 0.417 ns, with several SRAM pins sharing the earliest
# arrival, which the crowd rule then took apart (0.370 ns).
#
# Environment: BALANCE_SPEF_SLOW, BALANCE_SPEF_FAST (the parasitics of
# 5_2_route_drt.odb). Writes 5_2_route.odb and REPORTS_DIR/5_2_clock_balance.txt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source $::env(ORONTES_FLOW_DIR)/pre_grt.tcl
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] eco_ripup.tcl]

set ::clock_tree_built 1
read_sdc $::env(ORONTES_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef $::env(BALANCE_SPEF_[string toupper $corner])
  if {![file exists $spef]} { utl::error FLW 970 "clock_balance: no parasitics at $spef" }
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set db [ord::get_db]
# Skew to reach at ss, below the clocking section's budget of 0.40 ns by what
# the flow's own extraction (6_final.spef) and sign-off's have differed on
# run 21 (0.011 ns), with room to spare
set target_skew 0.33
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set max_rounds 80
# Sinks this close to the earliest or latest arrival count as its crowd, and
# the clock paths of the first few of each are searched in every round
set crowd_window 0.010
set searched_sinks 4
# Clock buffers and delay cells in order of their delay at ss, fastest first
set ladder {
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

set report [open $::env(REPORTS_DIR)/5_2_clock_balance.txt w]
proc say {text} {
  global report
  puts "clock_balance: $text"
  puts $report $text
  flush $report
}

set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] < 5000} { utl::error FLW 971 "clock_balance: only [llength $sinks] clk sinks" }

# Arrival spread of the clk sinks at ss, and the worst slacks of both corners
proc measure {{with_slack 1}} {
  global sinks crowd_window
  set arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e10} {
      utl::error FLW 972 "clock_balance: no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival $pin]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] least early
  lassign [lindex $arrivals end] greatest late
  # The sinks within the crowd window of either extreme, most extreme first
  set early_pins {}
  foreach entry $arrivals {
    if {[lindex $entry 0] > $least + $crowd_window} break
    lappend early_pins [lindex $entry 1]
  }
  set late_pins {}
  foreach entry [lreverse $arrivals] {
    if {[lindex $entry 0] < $greatest - $crowd_window} break
    lappend late_pins [lindex $entry 1]
  }
  set result [dict create least $least greatest $greatest skew [expr {$greatest - $least}] \
    early $early late $late early_pins $early_pins late_pins $late_pins \
    crowd [expr {[llength $early_pins] + [llength $late_pins]}]]
  if {$with_slack} {
    dict set result setup [sta::worst_slack -max]
    dict set result hold [sta::worst_slack -min]
  }
  return $result
}

# A change helps if it narrows the skew, or if it leaves the skew as it is
# and takes sinks out of the crowd at either extreme, so that a later change
# can narrow it where several sinks share the earliest or latest arrival
proc helps {m current} {
  if {[dict get $m skew] < [dict get $current skew] - 0.001} { return 1 }
  return [expr {[dict get $m skew] <= [dict get $current skew] + 0.0005 &&
    [dict get $m crowd] < [dict get $current crowd]}]
}

proc describe {m} {
  set text [format "skew %.3f ns (%.3f to %.3f, earliest %s, latest %s, %d sinks within %.3f ns of either)" \
    [dict get $m skew] [dict get $m least] [dict get $m greatest] [get_full_name [dict get $m early]] \
    [get_full_name [dict get $m late]] [dict get $m crowd] $::crowd_window]
  if {[dict exists $m setup]} {
    append text [format ", worst setup %.3f ns, worst hold %.3f ns" [dict get $m setup] [dict get $m hold]]
  }
  return $text
}

# Cells that may be resized: the tree's delay cells, and the tap buffers,
# the roots of the tree builder's trees and the SRAM feed stages whose loads
# are all clock buffers or delay cells (antenna diodes aside), so that no register, clock gate or
# macro pin sees another clock edge. The tap balance (flow/post_cts.tcl)
# sets the delay cells from the placement's estimate, and routing then moves
# whole taps: in run 39 the taps with the longest ribs arrived up to 0.4 ns
# earlier than estimated, which the delay cells alone could not take up.
proc resizable {inst} {
  set name [$inst getName]
  if {[string match clk_delay_* $name]} { return 1 }
  set kind 0
  foreach pattern {clk_tap_* clkbuf_0_* sram_clkbuf_*_clk?_*} {
    if {[string match $pattern $name]} { set kind 1 }
  }
  if {!$kind} { return 0 }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [[[$iterm getInst] getMaster] getName]
    if {[string match sky130_fd_sc_hd__diode_* $load]} continue
    if {![string match sky130_fd_sc_hd__clk*buf* $load]} { return 0 }
  }
  return 1
}

# Resizable cells on the clock path of a sink, from the sink up
proc delay_cells_above {pin} {
  set found {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[resizable $inst]} { lappend found $inst }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} break
  }
  return $found
}

# The footprint each delay cell started with bounds the masters it may take
set footprint [dict create]
foreach inst [$block getInsts] {
  if {![resizable $inst]} continue
  set master [$inst getMaster]
  if {[$master getName] ni $ladder} {
    utl::error FLW 973 "clock_balance: [$inst getName] is a [$master getName], not on the ladder"
  }
  dict set footprint [$inst getName] [list [$master getWidth] [$master getHeight]]
}
say "[dict size $footprint] delay cells, [llength $sinks] clk sinks"

# Worst slew at ss on the inputs that a cell drives. A smaller tap buffer
# on a net that also runs to distant SRAM feeds left 1.05 ns at their delay
# cells in run 39 (sign-off's limit is 0.75 ns), so a change may not take
# it over the greater of its value before and slew_limit.
set slew_limit 0.70
proc load_slew {inst} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins [$inst getName]/X]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc choices {inst} {
  global ladder footprint db
  lassign [dict get $footprint [$inst getName]] width height
  set here [lsearch $ladder [[$inst getMaster] getName]]
  set found {}
  foreach step {-2 -1 1 2} {
    set index [expr {$here + $step}]
    if {$index < 0 || $index >= [llength $ladder]} continue
    set master [$db findMaster [lindex $ladder $index]]
    if {[$master getWidth] <= $width && [$master getHeight] == $height} { lappend found $master }
  }
  return $found
}

set start [measure]
say "routed: [describe $start]"
set current $start
set original [dict create]
for {set round 1} {$round <= $max_rounds && [dict get $current skew] > $target_skew} {incr round} {
  # Every choice above the sinks at either extreme, ranked by the skew and
  # then the crowd that it gives
  set trials {}
  set cells {}
  foreach pin [concat [lrange [dict get $current early_pins] 0 $searched_sinks-1] \
      [lrange [dict get $current late_pins] 0 $searched_sinks-1]] {
    lappend cells {*}[delay_cells_above $pin]
  }
  foreach inst [lsort -unique $cells] {
    set was [$inst getMaster]
    foreach master [choices $inst] {
      $inst swapMaster $master
      set m [measure 0]
      if {[helps $m $current]} {
        lappend trials [list [format %.4f [dict get $m skew]] [dict get $m crowd] $inst $master]
      }
      $inst swapMaster $was
    }
  }
  set trials [lsort -real -index 0 [lsort -integer -index 1 $trials]]
  set kept 0
  foreach trial $trials {
    lassign $trial - - inst master
    set was [$inst getMaster]
    set slew_before [load_slew $inst]
    set violations_before [sta::max_slew_violation_count]
    $inst swapMaster $master
    set m [measure]
    set slew [load_slew $inst]
    if {[dict get $m setup] >= min([dict get $current setup], $setup_margin)
        && [dict get $m hold] >= min([dict get $current hold], $hold_margin)
        && $slew <= max($slew_before, $slew_limit)
        && [sta::max_slew_violation_count] <= $violations_before} {
      if {![dict exists $original [$inst getName]]} { dict set original [$inst getName] [$was getName] }
      say [format "round %d: %s %s -> %s: %s" $round [$inst getName] [$was getName] \
        [$master getName] [describe $m]]
      set current $m
      set kept 1
      break
    }
    say [format "round %d: %s %s -> %s refused, worst setup %.3f ns, worst hold %.3f ns, load slew %.3f ns (%.3f before)" \
      $round [$inst getName] [$was getName] [$master getName] [dict get $m setup] [dict get $m hold] $slew $slew_before]
    $inst swapMaster $was
  }
  if {!$kept} {
    say "round $round: no choice narrows the skew or its crowd within the slack margins"
    break
  }
}

# Setup sizing
# The skew rounds keep the worst setup slack where the route left it, and
# run 45's route left one endpoint at -0.244 ns in sign-off (-0.339 ns here):
# time_mem's port 1 clock gate enable, behind an or4_1 of 1.38 ns. A clock
# gate's own clock leaves the tree 0.6 to 0.8 ns before the registers', so
# every gate enable has that much less of the period than a register path,
# and the flow's repair, on the global routes' and then the flow's own
# nominal extraction, saw this one at +0.13 ns. Each endpoint under
# setup_target here (the gate enables are named, since find_timing_paths
# returns no gating check among the worst paths), worst first, has each
# logic cell on its worst path tried at the next drive strength of its own
# function; the change that gains most there is kept if the worst setup and
# hold slacks stay at or above the lesser of their value before and their
# margin and no slew or capacitance limit is broken, until the endpoint
# reaches setup_target or no change gains. The flow's constraints let
# scan_en switch (constraints/flow.sdc), which sign-off holds in each mode,
# so scan enable endpoints are left out.
# At 0.05 ns the step count on run 45's route was five, and sign-off read
# +0.048 ns (run 48). At 0.10 ns a sixth step changed the reroute, which
# then left a met2 short at desc_mem1's north-west corner that the rip-up
# rounds did not remove (run 47).
set setup_target 0.05
set max_sizing_steps 40
proc next_size {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] - base drive]} { return "" }
  foreach size {1 2 4 6 8 12 16} {
    if {$size <= $drive} continue
    set bigger [[ord::get_db] findMaster ${base}_$size]
    if {$bigger ne "NULL"} { return $bigger }
  }
  return ""
}
proc endpoint_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max]
  if {$paths eq {}} { return 1e30 }
  return [get_property [lindex $paths 0] slack]
}
# Endpoints are collected first: a size change leaves path objects found
# before it stale (reading one stopped OpenROAD with signal 11 in run 46)
set gate_pins [get_pins -quiet *u_clk?_gate.gate/GATE]
if {[llength $gate_pins] != 20} {
  utl::error FLW 974 "clock_balance: [llength $gate_pins] SRAM port clock gate enables, expected 20"
}
set candidates {}
foreach pin $gate_pins {
  lappend candidates [list [endpoint_slack $pin] [get_full_name $pin]]
}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string match */SCE $name]} continue
  lappend candidates [list [get_property $path slack] $name]
}
set endpoints {}
foreach entry [lsort -real -index 0 -unique $candidates] {
  lassign $entry slack name
  if {$slack < $setup_target && $name ni $endpoints} { lappend endpoints $name }
}
say "setup sizing: [llength $endpoints] endpoints under [format %.3f $setup_target] ns"
set step 0
foreach name $endpoints {
  set endpoint [get_pins $name]
  while {$step < $max_sizing_steps} {
    set slack [endpoint_slack $endpoint]
    if {$slack >= $setup_target} break
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match *clk* [$master getName]]} continue
      lappend cells $inst
    }
    set best ""
    set best_slack $slack
    foreach inst $cells {
      set was [$inst getMaster]
      set bigger [next_size $was]
      if {$bigger eq ""} continue
      set slew_before [sta::max_slew_violation_count]
      set cap_before [sta::max_capacitance_violation_count]
      $inst swapMaster $bigger
      set gained [endpoint_slack $endpoint]
      if {$gained > $best_slack + 0.001} {
        set worst_setup [sta::worst_slack -max]
        set worst_hold [sta::worst_slack -min]
        if {$worst_setup >= min([dict get $current setup], $setup_margin) \
            && $worst_hold >= min([dict get $current hold], $hold_margin) \
            && [sta::max_slew_violation_count] <= $slew_before \
            && [sta::max_capacitance_violation_count] <= $cap_before} {
          set best $inst
          set best_master $bigger
          set best_slack $gained
        }
      }
      $inst swapMaster $was
    }
    if {$best eq ""} {
      say [format "setup sizing: %s stays at %.3f ns, no size step gains within the margins" $name $slack]
      break
    }
    incr step
    if {![dict exists $original [$best getName]]} {
      dict set original [$best getName] [[$best getMaster] getName]
    }
    say [format "setup sizing %d: %s %s -> %s, %s at %.3f ns" $step [$best getName] \
      [[$best getMaster] getName] [$best_master getName] $name $best_slack]
    $best swapMaster $best_master
    set current [measure]
  }
}
say "setup sizing: $step size steps: [describe $current]"

# The resized cells, with their nets routed again
set resized {}
dict for {name was} $original {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $was} { lappend resized $inst }
}
say "[llength $resized] cells resized: [describe $current]"

# Violations that the detailed route left (run 45 ended its passes with a
# met2 short at desc_mem1's north-west corner): their nets and the nets on
# the cells within 2 um lose their wires here and are routed again below
set route_violations [eco_ripup::violations $::env(REPORTS_DIR)/5_route_drc.rpt]
say "[llength $route_violations] violations left by the detailed route"

if {[llength $resized] || [llength [incremental_route::crowded_ties]] || [llength $route_violations]} {
  # The new masters' pins differ from the old ones', so the global router
  # starts from the old masters, and their nets lose their wires
  set final [dict create]
  foreach inst $resized {
    dict set final [$inst getName] [$inst getMaster]
    $inst swapMaster [$db findMaster [dict get $original [$inst getName]]]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  foreach inst $resized {
    $inst swapMaster [dict get $final [$inst getName]]
  }

  # The resized cells and the crowded tie cells alone are legalized, with
  # every other cell locked where it is
  set movable [dict create]
  foreach inst [concat $resized [incremental_route::crowded_ties]] {
    dict set movable [$inst getName] [$inst getLocation]
  }
  set moving {}
  dict for {name -} $movable {
    lappend moving [$block findInst $name]
  }
  incremental_route::legalize_alone $moving

  set rerouted 0
  dict for {name location} $movable {
    set inst [$block findInst $name]
    if {![dict exists $final $name] && [$inst getLocation] eq $location} continue
    incr rerouted [incremental_route::clear_cell_wires $inst]
  }
  say "wires of $rerouted nets removed"
  if {[llength $route_violations]} {
    say "wires of [eco_ripup::clear $route_violations 2.0] nets at the route's violations removed"
  }
  incremental_route::finish 5_2_clock_balance
  eco_ripup::clean 5_2_clock_balance
}
check_placement -verbose
close $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
