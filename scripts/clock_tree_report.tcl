# Clock tree skew and insertion delay at one corner
#
# Environment: CLOCK_ODB (a database with the tree built), CLOCK_CORNER (slow
# or fast), CLOCK_LIB_DIR (the flow's run-time SRAM Liberty), CLOCK_SPEF
# (optional: parasitics extracted for that database; otherwise they are
# estimated from the placement).
#
# For each clock of the functional mode it lists the clock pins of every
# register and SRAM that the clock reaches and reports the late rising
# arrival at each: the insertion delay (least, mean and greatest), the skew
# (greatest less least) and the SRAMs' arrivals against the registers' mean.
# Any missing input, clock without sinks or unreadable arrival is an error,
# and so is a skew or greatest insertion delay over the corner's budget.

proc fail {message} {
  puts "clock_tree_report: FAIL: $message"
  exit 1
}

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_LIB_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists {slow 1 fast 1} $corner]} { fail "corner $corner is neither slow nor fast" }
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$corner_lib.lib
set sram_libs [glob -nocomplain $::env(CLOCK_LIB_DIR)/*_$corner.lib]
if {[llength $sram_libs] != 2} { fail "expected two SRAM libraries in $::env(CLOCK_LIB_DIR), found [llength $sram_libs]" }
foreach file [list $::env(CLOCK_ODB) $cell_lib {*}$sram_libs] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Budget
# Sign-off holds every register on a port path to 0.5 ns from the mean
# arrival of those registers, at every corner. A clock whose registers and
# SRAM pins all lie within 0.4 ns of each other meets that wherever the mean
# falls, and keeps 0.1 ns for what routing and extraction change between
# branches (run 18 lost 0.054 ns of hold at ff that way, on a path between
# the gated and the free tree, which the flow's hold margin now covers). The
# derates of 0.95 and 1.05 charge 10% of the clock path below the last
# common buffer to every check between branches. At ss we let that charge
# reach the setup uncertainty of 0.364 ns, which allows 3.64 ns below the
# root buffer, or 4.0 ns from the clock pin. At ff a clock buffer has 0.43
# to 0.45 of its delay at ss, so the same tree's budget there is 1.8 ns.
set budget [dict create \
  slow [dict create skew 0.40 insertion 4.0] \
  fast [dict create skew 0.40 insertion 1.8]]
set skew_budget [dict get $budget $corner skew]
set insertion_budget [dict get $budget $corner insertion]

read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} { fail "cannot read $::env(CLOCK_SPEF)" }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

puts "clock_tree_report: $::env(CLOCK_ODB), corner $corner_lib, parasitics $parasitics"
set status 0
foreach clock {clk cfg_clk} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend registers $pin
  }
  if {$clock eq "clk"} {
    set srams [get_pins -hierarchical *.macro/clk*]
    if {[llength $srams] != 20} { fail "found [llength $srams] SRAM clock pins, expected 20" }
  }
  if {![llength $registers]} { fail "clock $clock reaches no register" }
  set arrivals {}
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e10} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  set sorted [lsort -real $arrivals]
  set least [lindex $sorted 0]
  set greatest [lindex $sorted end]
  set sum 0.0
  foreach value $arrivals { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$greatest - $least}]
  puts [format "clock %-7s registers %6d  insertion least %.3f mean %.3f greatest %.3f ns  skew %.3f ns" \
    $clock [llength $registers] $least $mean $greatest $skew]
  if {$skew > $skew_budget} {
    puts [format "clock_tree_report: FAIL: %s skew %.3f ns over its budget of %.2f ns" $clock $skew $skew_budget]
    set status 1
  }
  if {$greatest > $insertion_budget} {
    puts [format "clock_tree_report: FAIL: %s insertion delay %.3f ns over its budget of %.2f ns" $clock $greatest $insertion_budget]
    set status 1
  }
  foreach pin $srams {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e10} {
      fail "no arrival at [get_full_name $pin]"
    }
    puts [format "  sram %-36s arrival %.3f ns, %+.3f ns from the registers' mean" \
      [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
  }
}
if {$status} { exit 1 }
puts [format "clock_tree_report: every clock within %.2f ns of skew and %.2f ns of insertion delay" $skew_budget $insertion_budget]
