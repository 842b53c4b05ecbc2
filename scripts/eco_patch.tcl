# Functional patch of a revision onto the loaded block (scripts/eco_lending.tcl)
#
# No tool computes the patch. Both netlists are simulated from the same
# random values on their registers, macro outputs and ports, with registers
# matched by name (and by their next-state function where synthesis merged
# them under another name). A net of the block that carries the base value
# of a changed net of the revision is an anchor. The logic of the block
# behind the anchors is kept, its inputs are switched to copies of the
# revision's logic, and only what the block cannot give is copied. The
# edits are checked by simulating the edited block against the revision.

namespace eval eco {
  variable block_width 512
  variable anchor_cost_limit 8
  variable one_gate_cells {inv_1 nand2_1 nor2_1 and2_1 or2_1 xor2_1 xnor2_1 mux2_1 mux2i_1 o21ai_0 a21oi_1 a21o_1 o21a_1 nand3_1 nor3_1}
  variable synthesized {}
  variable biases {1 1 2 -2 3 -3 4 -4}
  variable width 0
  variable mask 0
  variable random_value
  variable cell_function
  variable cell_inputs
  variable cell_outputs
  variable sequential
  variable cells
  variable master
  variable pins_in
  variable pins_out
  variable driver
  variable loads
  variable order
  variable value
  variable port_net
  variable output_port
  variable arguments
  variable block_name
}

# Liberty: direction and function of every pin, and which cells hold state
proc eco::read_liberty {path} {
  variable cell_function
  variable cell_inputs
  variable cell_outputs
  variable sequential
  set stream [open $path]
  set cell ""
  set pin ""
  set depth 0
  set cell_depth 0
  set pin_depth 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set cell $name
      set cell_depth $depth
      set sequential($cell) 0
      set cell_inputs($cell) {}
      set cell_outputs($cell) {}
    } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set pin $name
      set pin_depth $depth
    } elseif {$cell ne "" && [regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
      set sequential($cell) 1
    } elseif {$pin ne "" && $depth == $pin_depth + 1} {
      if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
        if {$direction eq "input"} {
          lappend cell_inputs($cell) $pin
        } elseif {$direction eq "output"} {
          lappend cell_outputs($cell) $pin
        }
      } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        set cell_function($cell,$pin) $function
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} { set pin "" }
    if {$cell ne "" && $depth <= $cell_depth} { set cell "" }
  }
  close $stream
}

# One procedure per output of each combinational cell, its arguments the
# cell's inputs in Liberty order
proc eco::function_proc {cell pin} {
  variable cell_function
  variable cell_inputs
  set name ::eco::function::${cell}::$pin
  if {[info commands $name] ne ""} { return $name }
  set function [string trim $cell_function($cell,$pin)]
  if {$function eq "1"} {
    set body {set ::eco::mask}
  } elseif {$function eq "0"} {
    set body {return 0}
  } else {
    set expression [string map {! ~} $function]
    regsub -all {\m([A-Z][A-Z0-9_]*)\M} $expression {$\1} expression
    set body "expr {($expression) & \$::eco::mask}"
  }
  namespace eval ::eco::function::$cell {}
  proc $name $cell_inputs($cell) $body
  return $name
}

proc eco::combinational {cell_master} {
  variable sequential
  return [expr {[info exists sequential($cell_master)] && !$sequential($cell_master)}]
}

proc eco::clear_netlist {tag} {
  foreach variable_name {master pins_in pins_out driver loads value arguments} {
    variable $variable_name
    array unset $variable_name "$tag,*"
  }
  variable cells
  variable order
  set cells($tag) {}
  set order($tag) {}
}

# Revision netlist, as Yosys writes it (one flat module)
proc eco::read_verilog {tag path} {
  variable cells
  variable master
  variable pins_in
  variable pins_out
  variable cell_inputs
  variable cell_outputs
  variable port_net
  variable output_port
  clear_netlist $tag
  set stream [open $path]
  set text [read $stream]
  close $stream
  regsub -all {\(\*[^*]*\*\)} $text {} text
  set body [lindex [split [string range $text [string first ");" $text] end] ";"] 0]
  foreach statement [lrange [split $text ";"] 1 end] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)} $statement -> direction - high low name]} {
      set name [string trimleft $name "\\"]
      set bits [expr {$high eq "" ? [list $name] : {}}]
      if {$high ne ""} {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
      }
      foreach bit $bits {
        set port_net($tag,$bit) $bit
        if {$direction eq "output"} { set output_port($tag,$bit) $bit }
      }
      continue
    }
    if {[regexp {^(wire|module|endmodule)\M} $statement]} continue
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell_master name connections]} continue
    set name [string trimleft $name "\\"]
    lappend cells($tag) $name
    set master($tag,$name) $cell_master
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $connections] {
      set net [string trim $net]
      if {$net eq ""} continue
      if {[string index $net 0] eq "\{"} {
        set items [split [string range $net 1 end-1] ","]
        set count [llength $items]
        set index [expr {$count - 1}]
        foreach item $items {
          lappend pins "$pin\[$index\]" [string trim [string trim $item] "\\"]
          incr index -1
        }
      } else {
        lappend pins $pin [string trim [string trimleft $net "\\"]]
      }
    }
    set inputs {}
    set outputs {}
    if {[info exists cell_inputs($cell_master)]} {
      foreach {pin net} $pins {
        if {$pin in $cell_outputs($cell_master)} { lappend outputs $pin $net } else { lappend inputs $pin $net }
      }
    } else {
      # Macros: outputs are the read data
      foreach {pin net} $pins {
        if {[string match dout* $pin]} { lappend outputs $pin $net } else { lappend inputs $pin $net }
      }
    }
    set pins_in($tag,$name) $inputs
    set pins_out($tag,$name) $outputs
  }
  finish_netlist $tag
}

proc eco::plain {name} {
  return [string map {\\ {}} $name]
}

proc eco::escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The loaded block, without physical-only cells
proc eco::read_block {tag} {
  variable cells
  variable master
  variable pins_in
  variable pins_out
  variable cell_inputs
  variable port_net
  variable output_port
  variable block_name
  clear_netlist $tag
  array unset block_name
  array unset port_net "$tag,*"
  array unset output_port "$tag,*"
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set port_net($tag,[plain [$net getName]]) [plain [$bterm getName]]
    } else {
      set output_port($tag,[plain [$bterm getName]]) [plain [$net getName]]
    }
  }
  foreach inst [$block getInsts] {
    set cell_master [[$inst getMaster] getName]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net_name [plain [$net getName]]
      set block_name(net,$net_name) [$net getName]
      if {[$iterm isOutputSignal]} { lappend outputs $pin $net_name } else { lappend inputs $pin $net_name }
    }
    if {$inputs eq {} && $outputs eq {}} continue
    set name [plain [$inst getName]]
    set block_name(inst,$name) [$inst getName]
    lappend cells($tag) $name
    set master($tag,$name) $cell_master
    set pins_in($tag,$name) $inputs
    set pins_out($tag,$name) $outputs
  }
  finish_netlist $tag
}

# Drivers, loads and a topological order of the combinational cells
proc eco::finish_netlist {tag} {
  variable cells
  variable master
  variable pins_in
  variable pins_out
  variable driver
  variable loads
  variable order
  foreach cell $cells($tag) {
    foreach {pin net} $pins_out($tag,$cell) { set driver($tag,$net) [list $cell $pin] }
    foreach {pin net} $pins_in($tag,$cell) { lappend loads($tag,$net) [list $cell $pin] }
  }
  variable arguments
  variable cell_inputs
  set ready {}
  foreach cell $cells($tag) {
    if {![combinational $master($tag,$cell)]} continue
    set count 0
    foreach {pin net} $pins_in($tag,$cell) {
      if {[info exists driver($tag,$net)] && [combinational $master($tag,[lindex $driver($tag,$net) 0])]} { incr count }
    }
    set waiting($cell) $count
    if {$count == 0} { lappend ready $cell }
    set by_pin [dict create {*}$pins_in($tag,$cell)]
    set nets {}
    foreach pin $cell_inputs($master($tag,$cell)) {
      lappend nets [expr {[dict exists $by_pin $pin] ? [dict get $by_pin $pin] : ""}]
    }
    set arguments($tag,$cell) $nets
  }
  set result {}
  while {[llength $ready]} {
    set next {}
    foreach cell $ready {
      lappend result $cell
      foreach {pin net} $pins_out($tag,$cell) {
        if {![info exists loads($tag,$net)]} continue
        foreach load $loads($tag,$net) {
          set other [lindex $load 0]
          if {![info exists waiting($other)]} continue
          if {[incr waiting($other) -1] == 0} { lappend next $other }
        }
      }
    }
    set ready $next
  }
  if {[llength $result] != [array size waiting]} {
    utl::error FLW 950 "eco: $tag has a combinational loop"
  }
  set order($tag) $result
}

# Random values: blocks of patterns with their ones made rarer or commoner,
# since decodes of a 12-bit address are otherwise never hit
proc eco::random_block {bias} {
  variable block_width
  set word 0
  for {set bit 0} {$bit < $block_width} {incr bit 32} {
    set chunk [expr {int(rand() * 4294967296.0)}]
    for {set i 1} {$i < abs($bias)} {incr i} {
      set other [expr {int(rand() * 4294967296.0)}]
      set chunk [expr {$bias > 0 ? $chunk & $other : $chunk | $other}]
    }
    set word [expr {$word | ($chunk << $bit)}]
  }
  return $word
}

proc eco::random_for {key} {
  variable random_value
  variable biases
  variable width
  variable block_width
  if {![info exists random_value($key)]} {
    set word 0
    set count [expr {$width / $block_width}]
    for {set index 0} {$index < $count} {incr index} {
      set bias [lindex $biases [expr {$index % [llength $biases]}]]
      set word [expr {$word | ([random_block $bias] << ($index * $block_width))}]
    }
    set random_value($key) $word
  }
  return $random_value($key)
}

proc eco::set_width {bits} {
  variable width
  variable mask
  set width $bits
  set mask [expr {(1 << $bits) - 1}]
}

proc eco::ones {word} {
  set count 0
  while {$word != 0} {
    set chunk [expr {$word & 0xFFFFFFFFFFFFFFFF}]
    set word [expr {$word >> 64}]
    while {$chunk != 0} {
      set chunk [expr {$chunk & ($chunk - 1)}]
      incr count
    }
  }
  return $count
}

# A value that is neither nearly constant nor nearly its own complement
proc eco::informative {word} {
  variable width
  set count [ones $word]
  return [expr {$count >= 16 && $count <= $width - 16}]
}

# Key of a net that no combinational cell drives: a port, a register or
# macro output, or nothing (scan_en is 0, as in functional operation)
proc eco::cut_key {tag net aliases} {
  variable driver
  variable master
  variable port_net
  if {[info exists driver($tag,$net)]} {
    lassign $driver($tag,$net) cell pin
    if {[dict exists $aliases $cell]} { set cell [dict get $aliases $cell] }
    return "reg|$cell|$pin"
  }
  if {[info exists port_net($tag,$net)]} {
    set port $port_net($tag,$net)
    if {$port eq "scan_en"} { return "" }
    return "port|$port"
  }
  return "undriven|$net"
}

# Simulation. Register names are mapped through aliases before they make a
# key, and the registers in zero are held at 0.
proc eco::simulate {tag aliases {zero {}}} {
  variable order
  variable master
  variable pins_out
  variable arguments
  variable value
  array unset value "$tag,*"
  set value($tag,) 0
  foreach cell $order($tag) {
    set values {}
    foreach net $arguments($tag,$cell) {
      if {![info exists value($tag,$net)]} {
        set value($tag,$net) [cut_value $tag $net $aliases $zero]
      }
      lappend values $value($tag,$net)
    }
    set cell_master $master($tag,$cell)
    foreach {pin net} $pins_out($tag,$cell) {
      set value($tag,$net) [[function_proc $cell_master $pin] {*}$values]
    }
  }
}

proc eco::cut_value {tag net aliases zero} {
  set key [cut_key $tag $net $aliases]
  if {$key eq ""} { return 0 }
  if {$zero ne {} && [dict exists $zero [lindex [split $key |] 1]]} { return 0 }
  return [random_for $key]
}

# Value of any net, cut nets included
proc eco::net_value {tag net aliases {zero {}}} {
  variable value
  if {[info exists value($tag,$net)]} { return $value($tag,$net) }
  return [cut_value $tag $net $aliases $zero]
}

proc eco::hash {word} {
  return [expr {$word & 0xFFFFFFFFFFFFFFFFFFFFFFFF}]
}

proc eco::registers {tag} {
  variable cells
  variable master
  variable pins_out
  set result {}
  foreach cell $cells($tag) {
    if {[combinational $master($tag,$cell)] || $pins_out($tag,$cell) eq {}} continue
    lappend result $cell
  }
  return $result
}

proc eco::pin_net {tag cell pin} {
  variable pins_in
  variable pins_out
  foreach {name net} [concat $pins_in($tag,$cell) $pins_out($tag,$cell)] {
    if {$name eq $pin} { return $net }
  }
  return ""
}

# Registers matched by name, then by next-state function: the unmatched
# registers of both netlists start in one class with shared values, and
# classes split by the values at their data, reset and set pins until
# they stop splitting. Returns the revision's aliases and its new registers.
proc eco::match_registers {} {
  variable master
  set revision_registers [registers R]
  set base_registers [registers B]
  foreach cell $base_registers { set in_base($cell) 1 }
  foreach cell $revision_registers { set in_revision($cell) 1 }
  set classes {}
  foreach cell $revision_registers {
    if {![info exists in_base($cell)]} { dict set classes R|$cell class }
  }
  foreach cell $base_registers {
    if {![info exists in_revision($cell)]} { dict set classes B|$cell class }
  }
  set count 1
  while 1 {
    set side_aliases(R) {}
    set side_aliases(B) {}
    dict for {member class} $classes {
      lassign [split $member |] side cell
      dict set side_aliases($side) $cell $class
    }
    simulate R $side_aliases(R)
    simulate B $side_aliases(B)
    set refined {}
    set names {}
    dict for {member class} $classes {
      lassign [split $member |] side cell
      set signature $class
      foreach pin {D RESET_B SET_B} {
        set net [pin_net $side $cell $pin]
        if {$net ne ""} { append signature "|$pin:[hash [net_value $side $net $side_aliases($side)]]" }
      }
      if {![dict exists $names $signature]} { dict set names $signature "class[dict size $names]" }
      dict set refined $member [dict get $names $signature]
    }
    set classes $refined
    if {[dict size $names] == $count} break
    set count [dict size $names]
  }
  set by_class {}
  dict for {member class} $classes { dict lappend by_class $class $member }
  set aliases {}
  set new_registers {}
  dict for {class members} $by_class {
    set base {}
    set revision {}
    foreach member $members {
      lassign [split $member |] side cell
      if {$side eq "B"} { lappend base $cell } else { lappend revision $cell }
    }
    foreach cell $revision {
      if {$base ne {}} { dict set aliases $cell [lindex $base 0] } else { lappend new_registers $cell }
    }
  }
  return [list $aliases $new_registers]
}

# Cut keys behind a net of the revision
proc eco::support {net aliases} {
  variable driver
  variable master
  variable pins_in
  set keys {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    if {[info exists seen($current)]} continue
    set seen($current) 1
    if {[info exists driver(R,$current)] && [combinational $master(R,[lindex $driver(R,$current) 0])]} {
      foreach {pin input} $pins_in(R,[lindex $driver(R,$current) 0]) { lappend stack $input }
    } else {
      set key [cut_key R $current $aliases]
      if {$key ne ""} { dict set keys $key 1 }
    }
  }
  return $keys
}

# Nets in the revision's fan-in of a net, up to a depth
proc eco::fan_in {net depth} {
  variable driver
  variable master
  variable pins_in
  set result {}
  set stack [list [list $net 0]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item current level
    if {[dict exists $result $current] || $level > $depth} continue
    dict set result $current 1
    if {[info exists driver(R,$current)] && [combinational $master(R,[lindex $driver(R,$current) 0])]} {
      foreach {pin input} $pins_in(R,[lindex $driver(R,$current) 0]) { lappend stack [list $input [expr {$level + 1}]] }
    }
  }
  return [dict keys $result]
}

# Patterns that hold each rare input of the changed logic at its rare value
# while all else is random, one block each
proc eco::amplify {rare aliases} {
  variable random_value
  variable block_width
  variable width
  variable value
  set blocks {}
  foreach net $rare {
    set word $value(R,$net)
    set want [expr {[ones $word] < $width / 2 ? 1 : 0}]
    set bits [format %0${width}llb $word]
    set positions {}
    foreach index [regexp -all -indices -inline $want $bits] {
      lappend positions [expr {$width - 1 - [lindex $index 0]}]
    }
    set position [lindex $positions [expr {int(rand() * [llength $positions])}]]
    lappend blocks [list $position [support $net $aliases]]
  }
  set old_width $width
  set_width [expr {$width + $block_width * [llength $blocks]}]
  set full [expr {(1 << $block_width) - 1}]
  foreach key [array names random_value] {
    set word $random_value($key)
    set index 0
    foreach block $blocks {
      lassign $block position keys
      if {[dict exists $keys $key]} {
        set part [expr {($random_value($key) >> $position) & 1 ? $full : 0}]
      } else {
        set part [random_block 1]
      }
      set word [expr {$word | ($part << ($old_width + $index * $block_width))}]
      incr index
    }
    set random_value($key) $word
  }
  return [llength $blocks]
}

# Patterns that random values almost never give: every bus equal to every
# other bit by bit (a comparator at equality, a difference of zero), buses
# nearly equal (long carry chains), nearly all inputs at 0 or 1, and all
# inputs at 0 but one. The equality blocks share one value among all bits
# of the same index, modulo 64 or modulo 8, so that buses taken at a byte
# offset are equal too. The new registers stay mostly at 1 throughout, or
# the changed logic would sleep in these blocks.
proc eco::structured {new_registers} {
  variable random_value
  variable block_width
  variable biases
  variable width
  set keys [lsort [array names random_value]]
  set shared [llength $biases]
  set near {3 4 5 6 7 8 9 10}
  set sparse {5 6 7 8 9 -5 -6 -7 -8 -9}
  set single [expr {([llength $keys] + $block_width - 1) / $block_width}]
  set total [expr {2 * $shared + [llength $sparse] + $single}]
  set old_width $width
  set_width [expr {$width + $block_width * $total}]
  for {set block 0} {$block < $shared} {incr block} {
    for {set index 0} {$index < 64} {incr index} {
      set table($block,$index) [random_block [lindex $biases $block]]
      set table_near($block,$index) [random_block 1]
    }
  }
  set number 0
  foreach key $keys {
    set word $random_value($key)
    set new 0
    foreach cell $new_registers {
      if {[string match "reg|$cell|*" $key]} { set new 1 }
    }
    if {$new} {
      for {set block 0} {$block < $total} {incr block} {
        set word [expr {$word | ([random_block -2] << ($old_width + $block * $block_width))}]
      }
      set random_value($key) $word
      incr number
      continue
    }
    set index -1
    regexp {\[(\d+)\][^\[]*$} $key -> index
    set offset $old_width
    for {set block 0} {$block < $shared} {incr block} {
      set modulus [expr {$block % 2 ? 8 : 64}]
      set part [expr {$index >= 0 ? $table($block,[expr {$index % $modulus}]) : [random_block [lindex $biases $block]]}]
      set word [expr {$word | ($part << $offset)}]
      incr offset $block_width
    }
    for {set block 0} {$block < $shared} {incr block} {
      set modulus [expr {$block % 2 ? 8 : 64}]
      set part [expr {$index >= 0 ? $table_near($block,[expr {$index % $modulus}]) : [random_block 1]}]
      set part [expr {$part ^ [random_block [lindex $near $block]]}]
      set word [expr {$word | ($part << $offset)}]
      incr offset $block_width
    }
    foreach bias $sparse {
      set word [expr {$word | ([random_block $bias] << $offset)}]
      incr offset $block_width
    }
    set word [expr {$word | (1 << ($offset + $number))}]
    set random_value($key) $word
    incr number
  }
  return $total
}

# The patch, as a plan: copied and newly made cells, clones of block cells,
# fix gates and pin moves, each on a net reference: b:NET (a net of the
# block), r:NET (a copied net of the revision), i:NET (its inverse),
# c:NET (the clone's output of a block net), f:N (a fix gate).
proc eco::compute_patch {revision_netlist {held {}}} {
  variable value
  variable master
  variable pins_in
  variable pins_out
  variable driver
  variable loads
  variable order
  variable arguments
  variable width
  variable mask
  variable output_port
  variable port_net

  set start [clock seconds]
  read_verilog R $revision_netlist
  read_block B
  expr {srand(1)}
  set_width [expr {$::eco::block_width * [llength $::eco::biases]}]
  puts "eco: revision [llength $::eco::cells(R)] cells, block [llength $::eco::cells(B)] cells"

  # Registers
  lassign [match_registers] aliases new_registers
  set renamed 0
  dict for {cell base_cell} $aliases { if {$cell ne $base_cell} { incr renamed } }
  puts "eco: [llength $new_registers] new registers, $renamed registers matched under another name"
  foreach cell [lsort $new_registers] { puts "eco:   new $cell" }
  dict for {cell base_cell} $aliases { if {$cell ne $base_cell} { puts "eco:   $cell is $base_cell" } }
  set zero {}
  foreach cell $new_registers { dict set zero $cell 1 }

  # Changed logic: the revision's nets behind the new registers
  set level {}
  set frontier {}
  foreach cell $new_registers {
    foreach {pin net} $pins_out(R,$cell) { dict set level $net 0; lappend frontier $net }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {![info exists loads(R,$net)]} continue
      foreach load $loads(R,$net) {
        set cell [lindex $load 0]
        if {![combinational $master(R,$cell)]} continue
        foreach {pin output} $pins_out(R,$cell) {
          if {![dict exists $level $output]} {
            dict set level $output [expr {[dict get $level $net] + 1}]
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  puts "eco: [dict size $level] nets of the revision depend on the new registers"

  # Rare inputs of the changed logic get patterns of their own
  simulate R $aliases
  set rare {}
  dict for {net depth} $level {
    if {![info exists driver(R,$net)]} continue
    set cell [lindex $driver(R,$net) 0]
    if {![combinational $master(R,$cell)]} continue
    foreach {pin input} $pins_in(R,$cell) {
      if {[dict exists $level $input] || ![info exists value(R,$input)] || [dict exists $rare $input]} continue
      set count [ones $value(R,$input)]
      if {($count > 0 && $count < $width / 50) || ($count > $width - $width / 50 && $count < $width)} {
        dict set rare $input 1
      }
    }
  }
  set rare [lrange [lsort [dict keys $rare]] 0 15]
  set blocks [amplify $rare $aliases]
  puts "eco: $blocks blocks of patterns for rare inputs, $width patterns"
  set blocks [structured $new_registers]
  puts "eco: $blocks blocks of patterns with equal buses and single ones, $width patterns"

  simulate B {}
  variable base_value
  array unset base_value
  array set base_value [array get value B,*]
  upvar 0 base_value base
  simulate R $aliases $zero
  array set unchanged [array get value R,*]
  simulate R $aliases

  # Targets: register, clock gate and macro inputs, and output ports
  set targets {}
  set held_count 0
  foreach cell [registers R] {
    if {$cell in $new_registers} continue
    set hold 0
    foreach pattern $held {
      if {[string match $pattern $cell]} { set hold 1 }
    }
    if {$hold} {
      incr held_count
      continue
    }
    set base_cell [expr {[dict exists $aliases $cell] ? [dict get $aliases $cell] : $cell}]
    foreach {pin net} $pins_in(R,$cell) {
      if {$pin in {CLK clk0 clk1}} continue
      lappend targets [list $cell $pin $net $base_cell [pin_net B $base_cell $pin]]
    }
  }
  foreach name [array names output_port R,*] {
    set port [string range $name 2 end]
    if {[string match scan_out* $port] || ![info exists output_port(B,$port)]} continue
    lappend targets [list port $port $port port $output_port(B,$port)]
  }
  set changed 0
  foreach target $targets {
    lassign $target cell pin net base_cell base_net
    if {[net_value R $net $aliases] != [net_value B $base_net {}]} { incr changed }
  }
  puts "eco: [llength $targets] register, macro and port inputs, $changed of them changed"
  puts "eco: $held_count registers held out for a patch by hand"

  # Anchors: block nets that carry the unchanged value of a changed net,
  # or its inverse
  set by_unchanged {}
  dict for {net depth} $level {
    if {![info exists unchanged(R,$net)] || ![info exists value(R,$net)]} continue
    set old $unchanged(R,$net)
    if {$old == $value(R,$net) || ![informative $old]} continue
    dict lappend by_unchanged [hash $old] $net
  }
  variable anchor
  array unset anchor
  set anchors 0
  foreach name [array names base B,*] {
    set net [string range $name 2 end]
    set old $base($name)
    set candidates {}
    foreach inverted {0 1} {
      set look [expr {$inverted ? ~$old & $mask : $old}]
      if {![dict exists $by_unchanged [hash $look]]} continue
      foreach candidate [dict get $by_unchanged [hash $look]] {
        if {$unchanged(R,$candidate) == $look} { lappend candidates [list $candidate $inverted] }
      }
    }
    if {$candidates eq {}} continue
    # The most complete candidate: the widest support, then not inverted
    set best ""
    set best_score ""
    foreach candidate $candidates {
      lassign $candidate candidate_net inverted
      if {![info exists support_size($candidate_net)]} {
        set support_size($candidate_net) [dict size [support $candidate_net $aliases]]
      }
      set score [list $support_size($candidate_net) [expr {!$inverted}] [dict get $level $candidate_net]]
      if {$best eq "" || [compare_scores $score $best_score] > 0} {
        set best $candidate
        set best_score $score
      }
    }
    set anchor($net) $best
    incr anchors
  }
  puts "eco: $anchors anchors in the block"

  set changed_targets {}
  foreach target $targets {
    if {[dict exists $level [lindex $target 2]]} { lappend changed_targets $target }
  }
  variable modified
  variable net_source
  variable needed
  variable changed_gate
  variable clone_cell
  upvar 0 net_source source
  upvar 0 clone_cell clone

  # Anchors whose copy would cost more than the logic it saves are dropped
  set ::eco::copy_aliases $aliases
  set ::eco::copy_new $new_registers
  set ::eco::changed_level $level
  array unset ::eco::reference
  set ::eco::copy_order {}
  prepare_reuse
  while 1 {
    propagate $changed_targets
    set used {}
    foreach net [array names needed] {
      if {[lindex $source($net) 0] eq "anchor"} { dict set used [lindex $source($net) 1] 1 }
    }
    set cones {}
    foreach revision_net [dict keys $used] {
      foreach cell [copy_cells [list $revision_net]] { dict lappend cones $cell $revision_net }
    }
    set dropped 0
    foreach revision_net [dict keys $used] {
      set own 0
      dict for {cell users} $cones {
        if {$users eq [list $revision_net]} { incr own }
      }
      if {$own > $::eco::anchor_cost_limit} {
        foreach net [array names anchor] {
          if {[lindex $anchor($net) 0] eq $revision_net} { unset anchor($net) }
        }
        puts "eco:   anchor $revision_net dropped, $own cells of its own"
        incr dropped
      }
    }
    if {$dropped == 0} break
  }
  puts "eco: [array size changed_gate] block cells take changed inputs, [array size clone] of them also keep their old function and are cloned"

  set plan [dict create clones {} fixes {} moves {} new_registers $new_registers aliases $aliases]
  set used_anchors {}
  foreach cell [array names changed_gate] {
    foreach {pin net} $pins_in(B,$cell) {
      if {![info exists needed($net)]} continue
      set reference [changed_reference $net]
      if {[lindex $source($net) 0] eq "anchor"} { dict set used_anchors [lindex $source($net) 1] 1 }
      if {[info exists clone($cell)]} {
        dict set plan clones $cell $pin $reference
      } elseif {$reference ne "b:$net"} {
        dict lappend plan moves [list $cell $pin $reference]
      }
    }
  }
  foreach target $changed_targets {
    lassign $target cell pin net base_cell base_net
    if {![info exists needed($base_net)]} continue
    set reference [changed_reference $base_net]
    if {[lindex $source($base_net) 0] eq "anchor"} { dict set used_anchors [lindex $source($base_net) 1] 1 }
    if {$reference ne "b:$base_net"} { dict lappend plan moves [list $base_cell $pin $reference] }
  }
  foreach cell [array names clone] {
    foreach {pin net} $pins_in(B,$cell) {
      if {![dict exists $plan clones $cell $pin]} { dict set plan clones $cell $pin "b:$net" }
    }
  }

  set ::eco::synthesized {}
  set references [lmap move [dict get $plan moves] {lindex $move 2}]
  dict for {cell pins} [dict get $plan clones] { lappend references {*}[dict values $pins] }
  foreach reference [lsort -unique $references] {
    set before [expr {[llength $::eco::copy_order] + [llength $::eco::synthesized]}]
    switch -glob -- $reference {
      r:* { copy_net [string range $reference 2 end] }
      i:* { copy_inverse [string range $reference 2 end] }
      default continue
    }
    puts "eco:   anchor $reference: [expr {[llength $::eco::copy_order] + [llength $::eco::synthesized] - $before}] cells"
  }
  puts "eco: [llength $::eco::copy_order] revision cells copied and [llength $::eco::synthesized] made for [dict size $used_anchors] anchors"

  # Targets that are still wrong
  set fixes 0
  foreach target $changed_targets {
    lassign $target cell pin net base_cell base_net
    if {[info exists needed($base_net)]} {
      set now $modified($base_net)
      set reference [changed_reference $base_net]
    } else {
      set now $base(B,$base_net)
      set reference "b:$base_net"
    }
    if {$now == $value(R,$net)} continue
    set fix [find_fix $target $now $reference [info exists needed($base_net)]]
    dict lappend plan fixes $fix
    incr fixes
  }
  puts "eco: $fixes targets fixed at their pins, [llength $::eco::copy_order] revision cells copied, [llength $::eco::synthesized] made"

  # New registers: every input but the clock
  foreach cell $new_registers {
    foreach {pin net} $pins_in(R,$cell) {
      if {$pin eq "CLK"} continue
      copy_net $net
    }
  }
  puts "eco: [llength $::eco::copy_order] revision cells copied and [llength $::eco::synthesized] made in all"
  dict set plan synthesized $::eco::synthesized

  # Scan masters of the new registers: those that the block took for the
  # same plain flop
  set scan_masters {}
  set pairs {}
  foreach cell [registers R] {
    set base_cell [expr {[dict exists $aliases $cell] ? [dict get $aliases $cell] : $cell}]
    if {[info exists master(B,$base_cell)]} { dict incr pairs "$master(R,$cell) $master(B,$base_cell)" }
  }
  foreach cell $new_registers {
    set best ""
    set best_count 0
    dict for {pair count} $pairs {
      lassign $pair plain scan
      if {$plain eq $master(R,$cell) && $count > $best_count} {
        set best $scan
        set best_count $count
      }
    }
    if {$best eq ""} { utl::error FLW 951 "eco: no scan master for $master(R,$cell)" }
    dict set scan_masters $cell $best
  }
  dict set plan scan_masters $scan_masters
  puts "eco: patch computed in [expr {[clock seconds] - $start}] s"
  return $plan
}

# Forward from the anchors: every block net behind one gets its changed
# value, and the targets that depend on the new registers ask for the
# changed versions of their nets, back to the anchors
proc eco::propagate {changed_targets} {
  variable order
  variable arguments
  variable pins_in
  variable pins_out
  variable master
  variable loads
  variable value
  variable mask
  variable output_port
  variable base_value
  variable anchor
  variable modified
  variable net_source
  variable needed
  variable changed_gate
  variable clone_cell
  upvar 0 base_value base
  upvar 0 net_source source
  upvar 0 clone_cell clone
  array unset modified
  array unset source
  array unset needed
  array unset changed_gate
  array unset clone
  # Forward: every block net that depends on an anchor gets its changed value
  foreach cell $order(B) {
    set values {}
    set any 0
    foreach net $arguments(B,$cell) {
      if {$net ne "" && ![info exists modified($net)] && [info exists anchor($net)]} {
        lassign $anchor($net) revision_net inverted
        set modified($net) [expr {$inverted ? ~$value(R,$revision_net) & $mask : $value(R,$revision_net)}]
        set source($net) [list anchor $revision_net $inverted]
      }
      if {[info exists modified($net)]} {
        set any 1
        lappend values $modified($net)
      } else {
        lappend values $base(B,$net)
      }
    }
    if {!$any} continue
    foreach {pin net} $pins_out(B,$cell) {
      set new [[function_proc $master(B,$cell) $pin] {*}$values]
      if {$new != $base(B,$net)} {
        set modified($net) $new
        set source($net) [list gate $cell]
      }
    }
  }

  # Demand
  set stack {}
  foreach target $changed_targets {
    lassign $target cell pin net base_cell base_net
    if {[info exists modified($base_net)]} { lappend stack $base_net }
  }
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {[info exists needed($net)]} continue
    set needed($net) 1
    if {[lindex $source($net) 0] eq "gate"} {
      foreach input $arguments(B,[lindex $source($net) 1]) {
        if {[info exists modified($input)]} { lappend stack $input }
      }
    }
  }
  foreach net [array names needed] {
    if {[lindex $source($net) 0] eq "gate"} { set changed_gate([lindex $source($net) 1]) 1 }
  }
  set target_pins {}
  foreach target $changed_targets {
    lassign $target cell pin net base_cell base_net
    dict set target_pins "$base_cell/$pin" 1
  }
  array unset port_driven
  foreach name [array names output_port B,*] { set port_driven($output_port($name)) 1 }
  foreach cell [array names changed_gate] {
    set keep 0
    foreach {pin net} $pins_out(B,$cell) {
      if {![info exists loads(B,$net)]} continue
      foreach load $loads(B,$net) {
        lassign $load other other_pin
        if {[info exists changed_gate($other)]} continue
        if {[dict exists $target_pins "$other/$other_pin"]} continue
        if {$pins_out(B,$other) eq {} && [combinational $master(B,$other)]} continue
        set keep 1
      }
      if {[info exists port_driven($net)]} { set keep 1 }
    }
    if {$keep} { set clone($cell) 1 }
  }
}

# Block nets that a copy can use: unchanged ones, by value
proc eco::prepare_reuse {} {
  variable base_value
  variable port_net
  variable needed
  array unset ::eco::by_value
  array unset ::eco::block_port
  foreach name [array names base_value B,*] {
    set net [string range $name 2 end]
    lappend ::eco::by_value([hash $base_value($name)]) $net
  }
  foreach name [array names port_net B,*] { set ::eco::block_port($port_net($name)) [string range $name 2 end] }
}

proc eco::compare_scores {first second} {
  foreach a $first b $second {
    if {$a > $b} { return 1 }
    if {$a < $b} { return -1 }
  }
  return 0
}

# Reference of the changed version of a needed block net
proc eco::changed_reference {net} {
  variable net_source
  variable clone_cell
  lassign $net_source($net) kind first second
  if {$kind eq "anchor"} { return [expr {$second ? "i:$first" : "r:$first"}] }
  if {[info exists clone_cell($first)]} { return "c:$net" }
  return "b:$net"
}

# A block net with the value of an unchanged revision net, if any
proc eco::reusable {net} {
  variable value
  variable changed_level
  variable by_value
  variable base_value
  if {[dict exists $changed_level $net] || ![info exists value(R,$net)]} { return "" }
  set word $value(R,$net)
  if {![informative $word] || ![info exists by_value([hash $word])]} { return "" }
  variable needed
  foreach candidate $by_value([hash $word]) {
    if {![info exists needed($candidate)] && $base_value(B,$candidate) == $word} { return $candidate }
  }
  return ""
}

# Reference of a revision net in the edited block; copies its driver and,
# in turn, what the block cannot give
proc eco::copy_net {net} {
  variable reference
  variable driver
  variable master
  variable pins_in
  variable pins_out
  variable copy_order
  variable copy_aliases
  variable copy_new
  variable block_port
  if {[info exists reference($net)]} { return $reference($net) }
  if {![info exists driver(R,$net)]} {
    if {![info exists block_port($net)]} { utl::error FLW 952 "eco: $net of the revision is not driven" }
    return [set reference($net) "b:$block_port($net)"]
  }
  lassign $driver(R,$net) cell pin
  if {![combinational $master(R,$cell)]} {
    if {$cell in $copy_new} { return [set reference($net) "r:$net"] }
    set base_cell [expr {[dict exists $copy_aliases $cell] ? [dict get $copy_aliases $cell] : $cell}]
    set base_net [pin_net B $base_cell $pin]
    if {$base_net eq ""} { utl::error FLW 953 "eco: $base_cell/$pin has no net in the block" }
    return [set reference($net) "b:$base_net"]
  }
  set found [reusable $net]
  if {$found ne ""} { return [set reference($net) "b:$found"] }
  variable value
  if {[one_gate "r:$net" $value(R,$net) [fan_in $net 3] [copy_cost [list $net]]]} { return $reference($net) }
  foreach {output_pin output} $pins_out(R,$cell) { set reference($output) "r:$output" }
  lappend copy_order $cell
  foreach {input_pin input} $pins_in(R,$cell) { copy_net $input }
  return $reference($net)
}

# Inverse of a revision net
proc eco::copy_inverse {net} {
  variable reference
  variable value
  variable mask
  if {[info exists reference(~$net)]} { return $reference(~$net) }
  if {![one_gate "i:$net" [expr {~$value(R,$net) & $mask}] [fan_in $net 3] 1000000]} {
    utl::error FLW 960 "eco: no gate gives the inverse of $net"
  }
  return $reference(~$net)
}

# One cell of the kit that gives a value from nets of the revision's logic
# near it, if that is cheaper than the given cost. The cell is recorded
# under the reference, and its inputs are copied.
proc eco::one_gate {made word pool limit} {
  variable value
  variable reference
  variable synthesized
  variable cell_inputs
  variable one_gate_cells
  set costs {}
  foreach net $pool {
    if {![info exists value(R,$net)] || "r:$net" eq $made} continue
    set cost [expr {[info exists reference($net)] ? 0 : [copy_cost [list $net]]}]
    if {$cost < $limit} { dict set costs $net $cost }
  }
  set nets [lrange [lsort -command [list ::eco::by_cost $costs] [dict keys $costs]] 0 11]
  set best ""
  set best_cost $limit
  foreach cell $one_gate_cells {
    set cell_master sky130_fd_sc_hd__$cell
    set function [function_proc $cell_master [lindex $::eco::cell_outputs($cell_master) 0]]
    set count [llength $cell_inputs($cell_master)]
    foreach choice [arrangements $nets $count] {
      set cost 1
      foreach net [lsort -unique $choice] { incr cost [dict get $costs $net] }
      if {$cost >= $best_cost} continue
      set values [lmap net $choice {set value(R,$net)}]
      if {[$function {*}$values] == $word} {
        set best [list $cell_master $choice]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} { return 0 }
  lassign $best cell_master choice
  set key [expr {[string match i:* $made] ? "~[string range $made 2 end]" : [string range $made 2 end]}]
  set reference($key) $made
  set inputs [lmap net $choice {copy_net $net}]
  lappend synthesized [list $made $cell_master $inputs]
  return 1
}

proc eco::by_cost {costs first second} {
  return [expr {[dict get $costs $first] - [dict get $costs $second]}]
}

# Ordered choices of distinct nets
proc eco::arrangements {nets count} {
  if {$count == 0} { return [list {}] }
  set result {}
  foreach net $nets {
    set rest [lsearch -all -inline -not -exact $nets $net]
    foreach tail [arrangements $rest [expr {$count - 1}]] { lappend result [concat [list $net] $tail] }
  }
  return $result
}

# Cells that copying these nets would add
proc eco::copy_cells {nets} {
  variable reference
  variable driver
  variable master
  variable pins_in
  set cells {}
  set stack $nets
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {[info exists reference($net)] || [info exists seen($net)]} continue
    set seen($net) 1
    if {![info exists driver(R,$net)]} continue
    set cell [lindex $driver(R,$net) 0]
    if {![combinational $master(R,$cell)] || [dict exists $cells $cell] || [reusable $net] ne ""} continue
    dict set cells $cell 1
    foreach {pin input} $pins_in(R,$cell) { lappend stack $input }
  }
  return [dict keys $cells]
}

proc eco::copy_cost {nets} {
  return [llength [copy_cells $nets]]
}

# Cheapest repair of a target that is still wrong: one gate at its pin or
# inside the logic that feeds only it, taking a changed net of the
# revision, else a copy of the revision's whole logic for it
proc eco::find_fix {target now reference needed} {
  variable value
  variable mask
  variable changed_level
  variable driver
  variable master
  variable pins_in
  variable pins_out
  variable loads
  variable order
  variable arguments
  variable base_value
  lassign $target cell pin net base_cell base_net
  set wanted $value(R,$net)
  set cone [fan_in $net 40]
  set changed_nets {}
  set near {}
  set others {}
  foreach candidate $cone {
    if {![info exists value(R,$candidate)]} continue
    if {[dict exists $changed_level $candidate]} {
      lappend changed_nets $candidate
      if {[dict get $changed_level $candidate] <= 2} { lappend near $candidate }
    } elseif {$value(R,$candidate) != 0 && $value(R,$candidate) != $mask} {
      lappend others $candidate
    }
  }
  set candidates {}

  # One gate at the pin
  foreach changed $changed_nets {
    set w $value(R,$changed)
    foreach {gate result} [list \
        or2_1 [expr {$now | $w}] and2_1 [expr {$now & $w}] \
        or2b_1 [expr {($now | ~$w) & $mask}] and2b_1 [expr {$now & ~$w & $mask}] \
        xor2_1 [expr {$now ^ $w}] xnor2_1 [expr {~($now ^ $w) & $mask}]] {
      if {$result == $wanted} { lappend candidates [list pin $gate [list $changed]] }
    }
  }
  foreach first $near {
    set a $value(R,$first)
    foreach second $others {
      set b $value(R,$second)
      if {(($a & $b) | $now) == $wanted} { lappend candidates [list pin a21o_1 [list $first $second]] }
      if {(($a | $b) & $now) == $wanted} { lappend candidates [list pin o21a_1 [list $first $second]] }
    }
  }

  # One gate on a net that feeds only this target
  if {!$needed} {
    set exclusive [list $base_net]
    set cone_cells {}
    set stack [list $base_net]
    while {[llength $stack] && [llength $exclusive] < 60} {
      set stack [lassign $stack current]
      if {![info exists driver(B,$current)]} continue
      set source_cell [lindex $driver(B,$current) 0]
      if {![combinational $master(B,$source_cell)] || [dict exists $cone_cells $source_cell]} continue
      dict set cone_cells $source_cell 1
      foreach input $arguments(B,$source_cell) {
        if {$input eq "" || $input in $exclusive || ![info exists loads(B,$input)]} continue
        set only 1
        foreach load $loads(B,$input) {
          lassign $load load_cell load_pin
          if {![dict exists $cone_cells $load_cell] && !($load_cell eq $base_cell && $load_pin eq $pin)} { set only 0 }
        }
        if {$only} { lappend exclusive $input; lappend stack $input }
      }
    }
    set cone_order {}
    foreach cone_cell $order(B) { if {[dict exists $cone_cells $cone_cell]} { lappend cone_order $cone_cell } }
    foreach inner [lrange $exclusive 1 end] {
      set old $base_value(B,$inner)
      foreach changed $near {
        set w $value(R,$changed)
        foreach {gate result} [list \
            or2_1 [expr {$old | $w}] and2_1 [expr {$old & $w}] \
            or2b_1 [expr {($old | ~$w) & $mask}] and2b_1 [expr {$old & ~$w & $mask}]] {
          if {[cone_value $cone_order $inner $result $base_net] == $wanted} {
            lappend candidates [list inner $gate [list $changed] $inner]
          }
        }
      }
    }
  }

  set full [copy_cost [list $net]]
  set best ""
  set best_cost $full
  foreach candidate $candidates {
    set cost [expr {[copy_cost [lindex $candidate 2]] + 1}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts "eco:   $base_cell/$pin: copy of its logic, $full cells"
    return [list full $base_cell $pin [copy_net $net]]
  }
  lassign $best kind gate nets inner
  set references [lmap changed $nets {copy_net $changed}]
  puts "eco:   $base_cell/$pin: $gate on [expr {$kind eq "pin" ? "the pin" : $inner}], $best_cost cells"
  return [list $kind $gate $base_cell $pin $reference $references $inner]
}

# Value at a target when one net of its exclusive logic is overridden
proc eco::cone_value {cone_order net word target_net} {
  variable arguments
  variable master
  variable pins_out
  variable base_value
  set local($net) $word
  foreach cell $cone_order {
    set values {}
    foreach input $arguments(B,$cell) {
      lappend values [expr {[info exists local($input)] ? $local($input) : ($input eq "" ? 0 : $base_value(B,$input))}]
    }
    foreach {pin output} $pins_out(B,$cell) {
      if {$output ne $net} { set local($output) [[function_proc $master(B,$cell) $pin] {*}$values] }
    }
  }
  return [expr {[info exists local($target_net)] ? $local($target_net) : $base_value(B,$target_net)}]
}

proc eco::block_net {name} {
  variable block_name
  return [expr {[info exists block_name(net,$name)] ? $block_name(net,$name) : $name}]
}

proc eco::block_inst {name} {
  variable block_name
  set block [ord::get_db_block]
  set inst [$block findInst [expr {[info exists block_name(inst,$name)] ? $block_name(inst,$name) : $name}]]
  if {$inst eq "NULL"} { utl::error FLW 959 "eco: no instance $name in the block" }
  return $inst
}

# Net of a reference, and cells and nets made by name
proc eco::resolve {reference} {
  set block [ord::get_db_block]
  set kind [string range $reference 0 1]
  set name [string range $reference 2 end]
  switch -- $kind {
    b: { set net [$block findNet [block_net $name]] }
    r: { set net [$block findNet [escaped [expr {[info exists ::eco::net_name($name)] ? $::eco::net_name($name) : "eco_$name"}]]] }
    i: { set net [$block findNet [escaped "eco_inverse_$name"]] }
    c: { set net [$block findNet [escaped "eco_clone_$name"]] }
    f: { set net [$block findNet [escaped "eco_fix_$name"]] }
  }
  if {$net eq "NULL"} { utl::error FLW 954 "eco: no net for $reference" }
  return $net
}
proc eco::make_net {name} {
  set block [ord::get_db_block]
  set name [escaped $name]
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 955 "eco: net $name exists already" }
  if {[$block findInst $name] ne "NULL"} { utl::error FLW 955 "eco: net $name would share an instance's name" }
  return [odb::dbNet_create $block $name]
}
proc eco::make_inst {master_name name} {
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master_name]
  if {$cell_master eq "NULL"} { utl::error FLW 956 "eco: no master $master_name" }
  set name [escaped $name]
  if {[$block findInst $name] ne "NULL"} { utl::error FLW 957 "eco: instance $name exists already" }
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 957 "eco: instance $name would share a net's name" }
  return [odb::dbInst_create $block $cell_master $name]
}
proc eco::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 958 "eco: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}


# The plan into the block. Returns the new instances.
proc eco::apply_plan {plan} {
  variable master
  variable pins_in
  variable pins_out
  variable copy_order
  variable loads
  variable reference
  set block [ord::get_db_block]
  set created {}

  # New registers keep the revision's names, and their outputs its net names
  variable net_name
  array unset net_name
  foreach cell [dict get $plan new_registers] {
    foreach {pin net} $pins_out(R,$cell) {
      set net_name($net) [expr {[$block findNet [escaped $net]] eq "NULL" ? $net : "eco_$net"}]
      make_net $net_name($net)
    }
  }
  foreach cell $copy_order {
    foreach {pin net} $pins_out(R,$cell) { make_net "eco_$net" }
  }
  foreach item [dict get $plan synthesized] {
    set made [lindex $item 0]
    make_net [expr {[string match i:* $made] ? "eco_inverse_[string range $made 2 end]" : "eco_[string range $made 2 end]"}]
  }
  dict for {cell pins} [dict get $plan clones] {
    foreach {pin net} $pins_out(B,$cell) { make_net "eco_clone_$net" }
  }
  set index 0
  foreach fix [dict get $plan fixes] {
    if {[lindex $fix 0] ne "full"} { make_net "eco_fix_$index" }
    incr index
  }

  # Cells
  foreach cell [dict get $plan new_registers] {
    set inst [make_inst [dict get $plan scan_masters $cell] $cell]
    lappend created $inst
    foreach {pin net} $pins_in(R,$cell) {
      if {$pin eq "CLK"} continue
      connect $inst $pin [resolve [copy_net $net]]
    }
    foreach {pin net} $pins_out(R,$cell) { connect $inst $pin [resolve "r:$net"] }
  }
  foreach cell $copy_order {
    set inst [make_inst $master(R,$cell) "eco_copy_$cell"]
    lappend created $inst
    foreach {pin net} $pins_in(R,$cell) { connect $inst $pin [resolve [copy_net $net]] }
    foreach {pin net} $pins_out(R,$cell) { connect $inst $pin [resolve "r:$net"] }
  }
  set index 0
  foreach item [dict get $plan synthesized] {
    lassign $item made cell_master inputs
    set inst [make_inst $cell_master "eco_gate_$index"]
    lappend created $inst
    foreach pin $::eco::cell_inputs($cell_master) input $inputs { connect $inst $pin [resolve $input] }
    connect $inst [lindex $::eco::cell_outputs($cell_master) 0] [resolve $made]
    incr index
  }
  dict for {cell pins} [dict get $plan clones] {
    set inst [make_inst $master(B,$cell) "eco_clone_cell_$cell"]
    lappend created $inst
    dict for {pin ref} $pins { connect $inst $pin [resolve $ref] }
    foreach {pin net} $pins_out(B,$cell) { connect $inst $pin [resolve "c:$net"] }
  }

  # Pins that take the changed nets
  foreach move [dict get $plan moves] {
    lassign $move cell pin ref
    connect [block_inst $cell] $pin [resolve $ref]
  }

  # Fixes
  set index 0
  foreach fix [dict get $plan fixes] {
    set kind [lindex $fix 0]
    if {$kind eq "full"} {
      lassign $fix kind cell pin ref
      connect [block_inst $cell] $pin [resolve $ref]
      incr index
      continue
    }
    lassign $fix kind gate cell pin ref references inner
    set inst [make_inst sky130_fd_sc_hd__$gate "eco_fix_cell_$index"]
    lappend created $inst
    set output [resolve "f:$index"]
    if {$kind eq "pin"} {
      set old [resolve $ref]
      connect [block_inst $cell] $pin $output
    } else {
      set old [$block findNet [block_net $inner]]
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} continue
        connect [$iterm getInst] [[$iterm getMTerm] getName] $output
      }
    }
    set inputs [lmap item $references {resolve $item}]
    switch -- $gate {
      a21o_1 { connect $inst A1 [lindex $inputs 0]; connect $inst A2 [lindex $inputs 1]; connect $inst B1 $old }
      o21a_1 { connect $inst A1 [lindex $inputs 0]; connect $inst A2 [lindex $inputs 1]; connect $inst B1 $old }
      or2b_1 { connect $inst A $old; connect $inst B_N [lindex $inputs 0] }
      and2b_1 { connect $inst B $old; connect $inst A_N [lindex $inputs 0] }
      default { connect $inst A $old; connect $inst B [lindex $inputs 0] }
    }
    connect $inst [lindex $::eco::cell_outputs(sky130_fd_sc_hd__$gate) 0] $output
    incr index
  }
  return $created
}

# A small gate netlist (one flat module) into the block: its cells and inner
# nets take the prefix, its inputs the block nets given by port bit, and
# each output a new net. Returns the new cells and the output nets by port.
proc eco::insert_netlist {tag path prefix inputs} {
  variable cells
  variable master
  variable pins_in
  variable pins_out
  variable port_net
  variable output_port
  read_verilog $tag $path
  set block [ord::get_db_block]
  set nets {}
  foreach name [array names port_net $tag,*] {
    set bit [string range $name [string length $tag,] end]
    if {[info exists output_port($tag,$bit)]} continue
    if {![dict exists $inputs $bit]} { utl::error FLW 968 "eco: input $bit of $path is not connected" }
    dict set nets $bit [dict get $inputs $bit]
  }
  set outputs {}
  foreach name [array names output_port $tag,*] {
    set bit [string range $name [string length $tag,] end]
    set net [make_net "$prefix$bit"]
    dict set nets $bit $net
    dict set outputs $bit $net
  }
  set created {}
  foreach cell $cells($tag) {
    set inst [make_inst $master($tag,$cell) "${prefix}cell_[string trim $cell _]"]
    lappend created $inst
    foreach {pin net} [concat $pins_in($tag,$cell) $pins_out($tag,$cell)] {
      if {![dict exists $nets $net]} { dict set nets $net [make_net "${prefix}net_[string trim $net _]"] }
      connect $inst $pin [dict get $nets $net]
    }
  }
  return [list $created $outputs]
}

# Cells whose outputs nobody reads any more, and nets left without pins.
# A diode is no reader.
proc eco::unread {inst} {
  set cell_master [$inst getMaster]
  if {[$cell_master isBlock] || ![combinational [$cell_master getName]]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {$other ne $iterm && ![string match *__diode_* [[[$other getInst] getMaster] getName]]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

proc eco::dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unread $inst]} { dict set dead [$inst getName] 1 }
  }
  return $dead
}

# Removes the cells that became unread since dead_before was taken, and
# returns their names
proc eco::sweep {dead_before} {
  set block [ord::get_db_block]
  set removed {}
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![unread $inst] || [dict exists $dead_before [$inst getName]]} continue
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        foreach other [$net getITerms] { odb::dbInst_destroy [$other getInst] }
      }
      set again 1
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  return $removed
}

# The edited block against the revision at every target
proc eco::verify {plan} {
  variable pins_in
  variable value
  variable output_port
  set aliases [dict get $plan aliases]
  read_block V
  simulate V {}
  set checked 0
  set wrong {}
  foreach cell [registers R] {
    set base_cell [expr {[dict exists $aliases $cell] ? [dict get $aliases $cell] : $cell}]
    foreach {pin net} $pins_in(R,$cell) {
      if {$pin in {CLK clk0 clk1}} continue
      set base_net [pin_net V $base_cell $pin]
      incr checked
      if {[net_value R $net $aliases] != [net_value V $base_net {}]} { lappend wrong "$base_cell/$pin" }
    }
  }
  foreach name [array names output_port R,*] {
    set port [string range $name 2 end]
    if {[string match scan_out* $port]} continue
    incr checked
    if {![info exists output_port(V,$port)] || [net_value R $port $aliases] != [net_value V $output_port(V,$port) {}]} {
      lappend wrong $port
    }
  }
  puts "eco: $checked register, macro and port inputs checked, [llength $wrong] differ from the revision"
  foreach item [lrange $wrong 0 19] { puts "eco:   differs $item" }
  return [llength $wrong]
}
