# Placement padding

# Pad every master with five or more signal pins by one site each side
# Scan flops, clock gates and wide logic cells are found by their pins, so a
# cell that repair brings in later is padded too.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![string match CORE* [$master getType]]} { continue }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
    }
    if {$signal_pins >= 5} { lappend padded_masters [$master getName] }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: one site each side of [llength $padded_masters] masters"
