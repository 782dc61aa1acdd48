add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5, M6 and M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -snap_to_grid

# M6 carries the east-west spread between bump columns, and over the macros it is also
# the only east-west signal layer: the widest straps at 8.64 um hold it near 17% of
# the tracks, where 0.288 um straps at 10.8 um had twice the static drop
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 0.5 -snap_to_grid

# M7 straps carry the bumps; 0.544 is the widest strap that M7 allows
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.696 -pitch 6.48 -offset 1.0 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart and the rule deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros: supply pins are M4 bars across the whole macro, joined from the M5 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}
