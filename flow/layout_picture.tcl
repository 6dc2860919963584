# Final layout by unit, for the README
read_db $::env(BUILD)/6_final.odb
set unit_map_png $::env(BUILD)/6_final_units.png
set unit_map_scale 0.5
source [file dirname [info script]]/unit_map.tcl
