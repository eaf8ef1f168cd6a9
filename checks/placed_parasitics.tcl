# Netlist and estimated parasitics of a placed level

source [file join [file dirname [info script]] layout.tcl]

if {[catch {
  set block [read_layout]
  foreach liberty [setting LIBS] { read_liberty $liberty }
  source [setting RC_SCRIPT]

  # Leave out fill, decap and tap cells, which have no timing view
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[is_core_cell $master] && [signal_pins $master] == 0} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical [setting NETLIST]

  # Estimate the wires from the placement
  estimate_parasitics -placement -spef_file [setting SPEF]
  puts "placed: [setting NETLIST] and [setting SPEF] written from [setting DEF]"
} message]} {
  puts "placed: cannot complete: $message"
  exit 2
}
exit 0
