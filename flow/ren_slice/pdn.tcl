# Rename slice power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 brought out as the slice's supply pins
# The straps are the slice's supply interface, so they are wide enough for the top's M6 to land
# several cuts on each and for a strap to carry its share of the slice's current to the nearest M6
# crossing. VDD and VSS alternate every 2.7 um, and take 15% of M5.
# The offset keeps every strap out of the checkpoint macros' halos. A strap in the west macro's
# halo reached none of the row ends beside the macro, and those rows drew VDD over 5 um of M1 and
# M2 rail from the next strap (1.25% of drop against the slice's 1.0%).
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.408 -spacing 2.292 -pitch 5.4 -offset 1.556
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5} -max_columns 2

# Checkpoint macros: their M4 rails reached from the M5 straps
# At most two cut columns, as from the M2 rails: a single wide via's M4 pad (0.408 x 0.096 um) breaks
# the rule on M4 widths (M4.W.3) where the macros' own rails are not drawn, in the GDS that the top reads.
define_pdn_grid -name ckpt -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 1.08
add_pdn_connect -grid ckpt -layers {M4 M5} -max_columns 2
