# Cluster power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep straps out of the last 20 um of the channel
# The sums' pins leave there on M4 and M6. The blockages stand only while the
# grid is built; post_pdn.tcl takes them away.
source $::env(EMBC_FLOW)/embc_cluster/partition_bands.tcl
foreach name {M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {[$die xMax] - 20 * $dbu}] [expr {$south_y + $partition_height}] [$die xMax] $north_y
}

# Rails on M1 and M2, M5 and M6 straps, M7 straps off the kept tracks, M8 and M9 mesh
# The top's grid also carries the four partitions' current, about 470 mA at
# the typical corner, down to their M6 pins. On a 20 um M8 and M9 mesh with M7
# straps every 2.56 um that dropped 6.1% against the top's 2% share, mostly
# along M8 and along the partitions' own M6 pins between M7 straps. M8 and M9
# carry power alone, so they take a 6.4 um mesh, and the M7 straps stand
# every 1.28 um.
# M7's kept tracks lie every 0.256 um, which leaves no room for a wide strap
# beside them, so the M7 straps are single wires on ordinary tracks: VDD on
# the second track after a kept one, VSS on the second after the next.
set m7_first [expr {[lindex [[$block findTrackGrid [$tech findLayer M7]] getGridX] 0] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set m7_centre [expr {$m7_first + 2 * 0.064}]
while {$m7_centre - 0.016 < $core_left} {
  set m7_centre [expr {$m7_centre + 4 * 0.064}]
}
set m7_offset [expr {$m7_centre - $core_left}]
define_pdn_grid -name cluster_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cluster_grid -layer M7 -width 0.032 -spacing 0.224 -pitch 1.28 -offset $m7_offset
add_pdn_stripe -grid cluster_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid cluster_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_connect -grid cluster_grid -layers {M1 M2}
add_pdn_connect -grid cluster_grid -layers {M2 M5}
add_pdn_connect -grid cluster_grid -layers {M5 M6}
add_pdn_connect -grid cluster_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cluster_grid -layers {M7 M8}
add_pdn_connect -grid cluster_grid -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells embc_bank
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the sketch memories' M4 supply pins from M5 straps over them
define_pdn_grid -name memory_grid -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1 1 1 1}
add_pdn_stripe -grid memory_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M6}

