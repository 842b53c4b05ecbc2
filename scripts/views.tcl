# One hand-off timing view (and, with VIEWS_LEF set, the LEF abstract)
#
# Environment: VIEWS_ODB, VIEWS_SPEF (maximum RC for slow, minimum for fast),
# VIEWS_SDC (the functional SDC without its driving cells), VIEWS_CORNER (slow
# or fast), VIEWS_LIB_DIR (run-time SRAM Liberty), VIEWS_OUT (folder),
# VIEWS_REVISION (base or lending, which names the Liberty library). Only
# that corner's Liberty is loaded: with several corners in one OpenROAD run
# the fast view takes the slow corner's clock-to-output delays.

proc fail {message} {
  puts "views: FAIL: $message"
  exit 1
}
foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_LIB_DIR VIEWS_OUT VIEWS_REVISION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(VIEWS_CORNER)
if {![dict exists {slow 1 fast 1} $corner]} { fail "corner $corner is neither slow nor fast" }
set corner_name [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
set sram_libs [glob -nocomplain $::env(VIEWS_LIB_DIR)/*_$corner.lib]
if {[llength $sram_libs] != 2} { fail "expected two SRAM libraries, found [llength $sram_libs]" }
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $cell_lib {*}$sram_libs] {
  if {![file readable $file]} { fail "cannot read $file" }
}

read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
# The model includes the tree's insertion delay; the top adds its own source
# latency.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
# The library name carries the revision, so that a flow that reads both
# revisions' models tells them apart; the cell is $design in both.
write_timing_model -library_name ${design}_$::env(VIEWS_REVISION)_$corner_name $::env(VIEWS_OUT)/${design}_$corner_name.lib
puts "views: wrote $::env(VIEWS_OUT)/${design}_$corner_name.lib"
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/$design.lef
  puts "views: wrote $::env(VIEWS_OUT)/$design.lef"
}
