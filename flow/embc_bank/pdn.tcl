# Bank power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
define_pdn_grid -name bank_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid bank_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank_grid -layers {M1 M2}
add_pdn_connect -grid bank_grid -layers {M2 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

# Reach the memories' M4 supply pins from M5 straps over them
# The tag memories are 6 um wide, so a pitch of 2.7 um left as few as one
# strap of a net over one of them, and its own current dropped 8 mV on that
# strap's vias. At 1.35 um every memory gets four straps of each net or more.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" && $master ni $memories} { lappend memories $master }
}
define_pdn_grid -name memory_grid -voltage_domains CORE -macro -cells $memories -halo {1 1 1 1}
add_pdn_stripe -grid memory_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M6}
