# Layout reading for the checks

# Take a setting from the environment, or stop
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

# Read the LEFs and one DEF
# A file that is missing or that the reader rejects stops the check.
proc read_layout {} {
  foreach lef [setting LEFS] {
    if {![file readable $lef]} { error "cannot read LEF $lef" }
    read_lef $lef
  }
  set def [setting DEF]
  if {![file readable $def]} { error "cannot read DEF $def" }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} { error "no design in $def" }
  return $block
}

# Count the signal and clock pins of a master
proc signal_pins {master} {
  set name [$master getName]
  if {![info exists ::signal_pin_count($name)]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
    }
    set ::signal_pin_count($name) $count
  }
  return $::signal_pin_count($name)
}

# Check a standard cell
proc is_core_cell {master} {
  string match CORE* [$master getType]
}

# Check a cell that carries logic
# Fill, decap and tap cells have supply pins alone.
proc is_logic_cell {master} {
  expr {[is_core_cell $master] && [signal_pins $master] > 0}
}

# Format a length in um from database units
proc um {length} {
  format %.3f [expr {$length / double($::dbu)}]
}
