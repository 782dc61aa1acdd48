add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5, M6 and M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 2.7 um: at 5.4 um the cells at the row ends beside the macros reached
# their straps over several microns of M1 and M2 rail
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -snap_to_grid

# M6 carries current sideways to the bump columns. VSS takes two straps in three, since
# the macro spine lies by a VDD column and its VSS current crosses to columns 25 um away.
# Three straps in 11.264 um keep M6 under its 20% of tracks.
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 11.264 -offset 1.888 -nets VSS
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 11.264 -offset 5.664 -nets VDD
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 11.264 -offset 9.376 -nets VSS

# M7 straps carry the bumps; 0.544 is the widest strap that M7 allows
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.372 -pitch 5.832 -offset 1.0 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart and the rule deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros: supply pins are M4 bars across the whole macro, joined from the M5 straps above.
# The spine macros (lane tables, scoreboard and offset tables) are 8.36 um wide and draw the
# most current for their area, so they get M5 pairs every 1.2 um and each bar a via near
# the middle, where sign-off feeds a macro's current.
define_pdn_grid -name spine -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} -halo 0
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.3 -snap_to_grid
add_pdn_connect -grid spine -layers {M4 M5}
add_pdn_connect -grid spine -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}
