# Array power grid

# Supplies of every cell and tile
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails in the top's rows, M5 straps between the tiles, and a mesh on M8
# and M9 over everything. M6 and M7 carry only the via stacks. Each net's
# straps repeat every 5 um, so that a 16 um bump pad meets straps of its net
# wherever the bump grid falls. Straps 1 um wide or more need 1 um of
# spacing along their run on M8 and M9, so 1.5 um straps with 1 um gaps
# carry the most metal that the pitch allows.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M5 straps join the M8 mesh through stacked vias. The via
# arrays are spread out, since the default cut pitch breaks the V6 and V8
# spacing rules, and the stacks from M5 to M8 keep to four rows, since their
# M6 pads may be at most 0.64 um high.
define_pdn_grid -name tiles -macro -cells fec_tile
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

pdngen
