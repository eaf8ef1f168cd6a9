# Stage database as DEF

# Write one stage's database as DEF for the floorplan check
read_db $::env(ODB)
write_def $::env(DEF)
puts "stage_def: $::env(DEF) from $::env(ODB)"
