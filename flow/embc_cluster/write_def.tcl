# Cluster final DEF

# Write the final database as DEF with its routing blockages
# The kept M7 tracks stay blocked for the chip's routes.
read_db $::env(ODB)
puts "write_def: [llength [[ord::get_db_block] getObstructions]] routing blockages"
write_def $::env(DEF)
puts "write_def: $::env(DEF)"
