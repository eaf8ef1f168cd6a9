# Bad inputs for the floorplan check

# tclsh floorplan_bad_cases.tcl LEVEL PLACED_DEF START_DEF CONFIG FOLDER writes
# one folder a case, each with placed.def, start.def, config.mk and, in
# expect, the name of the check that must fail on it.
lassign $argv level placed_def start_def config folder

proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc spill {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

set placed [slurp $placed_def]
set start [slurp $start_def]
set settings [slurp $config]

# Write one case from edited copies
proc write_case {name expect placed start settings} {
  global folder
  file mkdir $folder/$name
  if {$placed ne ""} { spill $folder/$name/placed.def $placed }
  spill $folder/$name/start.def $start
  spill $folder/$name/config.mk $settings
  spill $folder/$name/expect "$expect\n"
  puts "floorplan_bad_cases: $name, expecting $expect to fail"
}

# Apply one edit, failing if it finds nothing to change
proc edit {pattern text replacement} {
  if {![regsub -line $pattern $text $replacement result]} { error "floorplan_bad_cases: no match for $pattern" }
  return $result
}

# Match a pin's shape and place in the DEF's PINS section
proc pin_pattern {name} {
  return "^(\\s*- [string map {[ \\[ ] \\]} $name] \\+ NET .*\\n\\s*\\+ PORT\\n\\s*\\+ LAYER) (M\\d) (\\( -?\\d+ -?\\d+ \\) \\( -?\\d+ -?\\d+ \\)\\n\\s*\\+ FIXED) \\( (\\d+) (\\d+) \\)"
}

if {$level eq "embc_bank"} {
  # Move a row store macro 4 um away from its partner
  regexp -line {^\s*- (\S+) fakeram_256x64 \+ FIXED \( (\d+) (\d+) \) FN ;} $placed line name x y
  set moved [string map [list $line "    - $name fakeram_256x64 + FIXED ( [expr {$x - 4000}] $y ) FN ;"] $placed]
  write_case macro_moved macro_channels $moved $start $settings

  # Turn a tag macro so its pins face away from its partner
  write_case macro_turned macro_pairs [edit {^(\s*- \S+ fakeram_32x46 \+ FIXED \( \d+ \d+ \)) N ;} $placed {\1 FN ;}] $start $settings

  # Move a lookup pin from the east edge to the north edge
  write_case pin_moved pin_sides [edit [pin_pattern lkq_valid] $placed {\1 \2 \3 ( 100000 99884 )}] $start $settings

  # Put a lookup pin on M5
  write_case pin_layer pin_layers [edit [pin_pattern lkq_valid] $placed {\1 M5 \3 ( \4 \5 )}] $start $settings

  # Cut one flop out of its scan chain
  write_case chain_cut scan_chains [edit {\( [^()\s]+ SI \)} $placed {}] $start $settings

  # Add a spare flop whose clock is on the clock net, beside its tie cell
  # A spare off the chains is accepted only with every input on its tie net.
  regexp -line {^COMPONENTS (\d+) ;} $placed -> components
  regexp -line {^NETS (\d+) ;} $placed -> nets
  set spare $placed
  set spare [edit {^COMPONENTS \d+ ;} $spare "COMPONENTS [expr {$components + 2}] ;\n    - spare_0_sdff0 SDFHx1_ASAP7_75t_R + PLACED ( 100008 49950 ) N ;\n    - spare_0_tielo0 TIELOx1_ASAP7_75t_R + PLACED ( 101520 49950 ) N ;"]
  set spare [edit {^NETS \d+ ;} $spare "NETS [expr {$nets + 1}] ;\n    - spare_0_tie ( spare_0_tielo0 L ) ( spare_0_sdff0 D ) ( spare_0_sdff0 SI ) ( spare_0_sdff0 SE ) + USE SIGNAL ;"]
  set spare [edit {^(    - clk \( PIN clk \))} $spare {\1 ( spare_0_sdff0 CLK )}]
  write_case spare_clock scan_chains $spare $start $settings

  # Grow every small scan flop to the largest size before placement
  write_case flops_grown utilization $placed [string map {SDFHx1_ASAP7_75t_R SDFHx4_ASAP7_75t_R} $start] $settings

  # Let signals route on M7
  write_case layer_setting routing_layers $placed $start [edit {^(export MAX_ROUTING_LAYER\s*=\s*)M6} $settings {\1M7}]

  # Drop the macro halo setting
  write_case halo_missing keep_outs $placed $start [edit {^export MACRO_ROWS_HALO_X.*$} $settings {}]

  # Leave the placed design out
  write_case placed_missing placed_design "" $start $settings
} else {
  # Turn the north-east partition so its pins face the east edge
  write_case partition_turned partition_orient [edit {^(\s*- \S+ embc_bank \+ FIXED \( \d+ \d+ \)) FN ;} $placed {\1 N ;}] $start $settings

  # Move a sum pin from M4 to M6
  write_case sum_layer sum_pin_layers [edit [pin_pattern {sum_data[0]}] $placed {\1 M6 \3 ( \4 \5 )}] $start $settings

  # Move the lookup valid pin 40 um north, out of the channel's mouth
  regexp -line [pin_pattern lkp_valid] $placed -> head layer shape x y
  write_case lookup_outside channel_mouth [edit [pin_pattern lkp_valid] $placed "\\1 \\2 \\3 ( \\4 [expr {$y + 40000}] )"] $start $settings

  # Move an AXI pin from the north edge to the south edge
  write_case axi_south pin_sides [edit [pin_pattern axi_arvalid] $placed {\1 \2 \3 ( \4 42 )}] $start $settings

  # Give chain 0 to the fabric clock in the settings
  write_case chain_plan chain_domains $placed $start [edit {^(export SCAN_CHAINS\s*=\s*).*$} $settings {\1fab_clk 0 0 core_clk 1 30 fab_clk 31 31}]
}
