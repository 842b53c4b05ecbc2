# Clock pins held still in functional mode
# The policer macros never use port 1, and the clock gate of that port has
# its enable tied low, so the clock reaches those pins only in test. Such a
# pin has no arrival. It counts as held only where that is the cause: it is
# driven by a clock gate whose enable comes from a tie cell. Any other sink
# without an arrival is an error for the caller.
proc held_clock_pin {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e10} { return 0 }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { return 0 }
  set gate [get_cells -of_objects $driver]
  if {![string match *sdlclkp* [get_property $gate ref_name]]} { return 0 }
  set enable_net [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/GATE]]
  set enable [get_pins -quiet -of_objects $enable_net -filter "direction == output"]
  if {[llength $enable] != 1} { return 0 }
  return [string match *__conb_* [get_property [get_cells -of_objects $enable] ref_name]]
}
