# Scan flop swap

# Swap each plain flop for its scan twin
# SDFH has the pins of DFFHQN and adds SE and SI. The flops are not placed
# yet. The enable goes to the scan_en port at once; the scan inputs are joined
# when the chains are stitched after a first placement.
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} $master_name -> plain flavor]} { continue }
  set scan_master [$database findMaster "[dict get $twins $plain]_ASAP7_75t_$flavor"]

  # Rebuild the flop on the scan master under its own name
  # swapMaster refuses masters with more pins, so the instance is made anew.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops now scan flops"

# Fail on any register that still has no scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQx4|DFFLQ|DHL|DLL)} $master_name]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
}
