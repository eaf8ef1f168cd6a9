# Port timing of a cluster timing model

# Wrap the model in a top with the routed netlist's ports
# The constraints then find the same port names as on the routed design.
set level $::env(LEVEL)
set netlist [open $::env(NETLIST)]
set declarations {}
set inside 0
while {[gets $netlist line] >= 0} {
  if {[regexp "^module $level\\M" $line]} { set inside 1 }
  if {!$inside} { continue }
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+\s+\S+\s*\(\s*$} $line]} {
    if {[llength $declarations]} { break }
  }
}
close $netlist
if {![llength $declarations]} { error "model_ports: no ports of $level in $::env(NETLIST)" }
set wrapper $::env(WRAPPER)
set file [open $wrapper w]
puts $file "module ${level}_model_top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $file "  [join [concat $direction $range $name]];"
}
puts $file "  $level u_model ([join [lmap port $declarations { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $file "endmodule"
close $file

# Time the model with the constraints it was written with
read_liberty $::env(MODEL)
read_verilog $wrapper
link_design ${level}_model_top
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_timing.tcl]
puts "model_ports: [write_port_timing $::env(PORTS)] port checks of [file tail $::env(MODEL)] in $::env(PORTS)"
