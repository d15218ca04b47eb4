# Rename unit top-level power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps under the top's own logic, an M6 and M7 mesh over everything, M8 and M9 for power only
# Each slice draws about 35 mA through its M5 straps, so M6 and M7 cross every 5.4 um with straps
# wide enough for several cuts, and M8 spreads the current from the bumps at 10.8 um.
# Metal share: M5 8%, M6 11%, M7 20%, M8 37%, M9 15%.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the cuts as the deck wants: pdngen's default arrays break V6 and V8 spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: the mesh drops onto their M5 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ren_slice
add_pdn_connect -grid slices -layers {M5 M6}
