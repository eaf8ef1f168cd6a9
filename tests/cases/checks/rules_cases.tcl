# Rules check layouts

# Take the output folder from the command line
set folder [lindex $argv 0]
file mkdir $folder

# Write one case
# The layout holds a clock root buffer, a trunk on M6 to a leaf buffer, two
# scan flops with their padding, a data net and an M7 wire. Each option
# replaces one of them.
proc write_case {path options} {
  set trunk_route "M1 ( 790 405 ) VIA12 VIA23 VIA34 VIA45 VIA56 ( 16245 405 ) VIA56 VIA45 VIA34 VIA23 VIA12"
  set m7_x 5200
  set inverter_x 17064
  set vt R
  set leaf_vt R
  foreach {name value} $options { set $name $value }

  set channel [open $path w]
  puts $channel "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 370 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M7 ;
COMPONENTS 7 ;
    - clock_root BUFx4_ASAP7_75t_$vt + PLACED ( 540 270 ) N ;
    - clock_leaf BUFx4_ASAP7_75t_$leaf_vt + PLACED ( 16200 270 ) N ;
    - flop_tapped SDFHx1_ASAP7_75t_R + PLACED ( 17280 540 ) FS ;
    - fill FILLER_ASAP7_75t_R + PLACED ( 18630 540 ) FS ;
    - flop_spaced SDFHx1_ASAP7_75t_R + PLACED ( 17280 810 ) N ;
    - inverter INVx1_ASAP7_75t_$vt + PLACED ( $inverter_x 810 ) N ;
    - well_tap TAPCELL_ASAP7_75t_R + PLACED ( 17172 540 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M2 ( 0 -9 ) ( 36 9 )
        + PLACED ( 0 405 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 144 0 ) ( 144 5400 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M2 ( 0 405 ) ( 585 * ) VIA12 ;
    - clock_trunk ( clock_root Y ) ( clock_leaf A ) + USE CLOCK
      + ROUTED $trunk_route ;
    - clock_leaf ( clock_leaf Y ) ( flop_tapped CLK ) ( flop_spaced CLK ) + USE CLOCK
      + ROUTED M2 ( 16500 405 ) ( 17600 * )
      NEW M3 ( 17600 405 ) ( * 900 ) ;
    - data ( inverter Y ) ( flop_tapped D ) + USE SIGNAL
      + ROUTED M2 ( 17100 900 ) ( 17700 * )
      NEW M7 ( $m7_x 1000 ) ( * 4000 ) ;
END NETS
END DESIGN"
  close $channel
  puts "rules case: $path"
}

# A layout that keeps every rule
write_case $folder/good.def {}

# A trunk on M3 for 15 um between the root and the leaf buffer
write_case $folder/trunk_low.def {trunk_route "M1 ( 790 405 ) VIA12 VIA23 ( 16245 405 ) VIA23 VIA12"}

# A signal wire on the 21st kept M7 track
write_case $folder/kept_track.def {m7_x 5136}

# An inverter that abuts a scan flop
write_case $folder/padding.def {inverter_x 17118}

# Three of the five logic cells in SLVT
write_case $folder/slvt_high.def {vt SL leaf_vt SL}
