# Parasitics of a routed database into a SPEF, in an OpenROAD run of its own
# (EXTRACT_ODB, EXTRACT_SPEF, RCX_RULES: the kit's OpenRCX rules of one RC
# corner)
#
# OpenRCX rewrites the database's wires as it extracts them, and a detailed
# route in the same OpenROAD run then stops on them (DRT-1010, non-orthogonal
# wire, on 80 nets of run 18), so the timing repair round reads its
# parasitics from this separate run and keeps its own wires as the router
# wrote them.
foreach name {EXTRACT_ODB EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "extract_spef: $name is not set"
    exit 1
  }
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  puts stderr "extract_spef: no SPEF was written"
  exit 1
}
puts "extract_spef: $::env(EXTRACT_SPEF)"
