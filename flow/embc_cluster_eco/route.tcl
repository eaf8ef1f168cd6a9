# ECO 1 detailed route and clock trunks

read_db $::env(INPUT_ODB)

# Route the touched nets in detail
# The router keeps the other wires and draws the nets whose wires the change
# took away, with the flow's own settings.
set ::all_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)]
detailed_route {*}$::all_args
write_db $::env(ROUTE_ODB)

# Keep the clock trunks on their layers
# The route can jog a trunk below M6 as in the flow, so the flow's trunk stage
# runs again on the result.
source $::env(EMBC_FLOW)/common/clock_layer_eco.tcl
write_db $::env(OUTPUT_ODB)
