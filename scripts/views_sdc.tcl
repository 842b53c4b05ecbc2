# One mode's hand-off SDC, written without the clock arrival procedures
#
# The constraints under constraints/ set each port budget against the clock
# arrival of the register nearest the tree's mean, which at_mean_arrival
# (sign-off's SDC procedures) finds on the routed database. A chip flow does
# not have those procedures, so this run finds the register on one
# revision's final database, with the slow corner (maximum RC) and the fast
# corner (minimum RC) loaded together, so that the register is the one
# nearest the mean at both, and writes the SDC again with that register's
# clock pin named. Sign-off runs each corner alone and may take a different
# register at each; the run prints the chosen pin's distance from the mean
# at each corner.
#
# Environment: VIEWS_ODB, VIEWS_LIB_DIR (run-time SRAM Liberty),
# VIEWS_MAX_SPEF, VIEWS_MIN_SPEF, VIEWS_SDC_IN (one mode's SDC under
# constraints/), VIEWS_SDC_OUT.

proc fail {message} {
  puts "views_sdc: FAIL: $message"
  exit 1
}
foreach name {VIEWS_ODB VIEWS_LIB_DIR VIEWS_MAX_SPEF VIEWS_MIN_SPEF VIEWS_SDC_IN VIEWS_SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
foreach {corner corner_name spef} [list slow ss_100C_1v60 $::env(VIEWS_MAX_SPEF) fast ff_n40C_1v95 $::env(VIEWS_MIN_SPEF)] {
  set libs [list $lib_dir/sky130_fd_sc_hd__$corner_name.lib {*}[lsort [glob -nocomplain $::env(VIEWS_LIB_DIR)/*_$corner.lib]]]
  if {[llength $libs] != 3} { fail "expected the cell library and two SRAM libraries at $corner, found [llength $libs]" }
  foreach file [list {*}$libs $spef] {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
  }
  foreach lib $libs { read_liberty -corner $corner $lib }
  set spefs($corner) $spef
}
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SDC_IN)] {
  if {![file readable $file]} { fail "cannot read $file" }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow fast} { read_spef -corner $corner $spefs($corner) }
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_IN)

# The SDC's lines: the source of the procedures becomes a comment and each
# 'set NAME [at_mean_arrival CLOCK]' names the chosen clock pin
set source_line {^\s*source\s+\S*/sdc\.tcl\s*$}
set arrival_line {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$}
set in [open $::env(VIEWS_SDC_IN)]
set lines [split [read $in] \n]
close $in
set sources 0
set arrivals 0
set out_lines {}
foreach line $lines {
  if {[regexp $source_line $line]} {
    incr sources
    lappend out_lines "# Port budgets below are set against the clock pin of the register nearest"
    lappend out_lines "# the tree's mean arrival, found on this revision's routed database by"
    lappend out_lines "# scripts/views_sdc.tcl with the slow and fast corners loaded together."
    continue
  }
  if {[regexp $arrival_line $line -> head clock]} {
    set labels [lsort -unique [lmap key [array names ::clock_arrival::chosen $clock,*] { lindex [split $key ,] 1 }]]
    if {[llength $labels] != 1} { fail "clock $clock has [llength $labels] chosen reference pins ($labels), expected one" }
    set label [lindex $labels 0]
    set pin [sta::find_pin $label]
    if {$pin eq "NULL"} { fail "reference pin $label is not in the design" }
    set found [get_pins $label]
    if {[llength $found] != 1 || [sta::get_full_name [lindex $found 0]] ne $label} {
      fail "get_pins {$label} does not find that one pin"
    }
    lassign [::clock_arrival::measure $clock] name registers means
    set at {}
    dict for {register corners} $registers {
      if {[sta::get_full_name $register] eq $label} { set at $corners }
    }
    foreach corner {slow fast} {
      if {![dict exists $at $corner] || ![dict exists $means $corner]} { fail "no $corner arrival of $clock at $label" }
      puts [format "views_sdc: %s reference %s at %s: %.3f ns, mean of the registers %.3f ns" $clock $label $corner \
        [sta::time_sta_ui [dict get $at $corner]] [sta::time_sta_ui [dict get $means $corner]]]
    }
    lappend out_lines "${head}\[list -clock $clock -reference_pin \[get_pins {$label}\]\]"
    incr arrivals
    continue
  }
  lappend out_lines $line
}
if {$sources != 1} { fail "$::env(VIEWS_SDC_IN) sources the clock arrival procedures $sources times, expected once" }
if {$arrivals == 0} { fail "$::env(VIEWS_SDC_IN) has no at_mean_arrival line" }
set text [join $out_lines \n]
if {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl} [regsub -all -line {^\s*#.*$} $text {}]]} {
  fail "a clock arrival procedure is left in the written SDC"
}
set header "# Written by scripts/views_sdc.tcl from [file tail $::env(VIEWS_SDC_IN)] and [file tail $::env(VIEWS_ODB)]; do not edit\n"
set out [open $::env(VIEWS_SDC_OUT) w]
puts -nonewline $out $header$text
close $out
puts "views_sdc: wrote $::env(VIEWS_SDC_OUT) ($arrivals reference pins)"
