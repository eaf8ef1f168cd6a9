# Release 1.3 database from the spliced design

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(INPUT_DEF)

# Check the spliced wiring
# Every net must be joined by metal alone, and the design must be clean of
# the router's rules, before it goes to the final stage.
set faults [check_wiring]
puts "metal_assemble: check_wiring finds $faults faults"
detailed_route -check_only -output_drc $::env(DRC_REPORT)
set violations 0
set source [open $::env(DRC_REPORT)]
foreach line [split [read $source] \n] { if {[string match "violation type:*" $line]} { incr violations } }
close $source
puts "metal_assemble: $violations violations of the routing rules"
if {$faults || $violations} { error "metal_assemble: the spliced design has $faults wiring faults and $violations violations" }
write_db $::env(OUTPUT_ODB)
