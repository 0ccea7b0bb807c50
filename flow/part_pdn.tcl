add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block pins
# that the top joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The SRAM supplies are horizontal M4 bars every 0.77 um. Dense M5 straps
# cross them and reach the core M6 straps. A coefficient memory draws 0.6 mW
# through a 6 um width, and with straps every 2.16 um it read 0.76% of drop,
# so its straps are twice as dense.
define_pdn_grid -name history -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid history -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid history -layers {M4 M5}
add_pdn_connect -grid history -layers {M5 M6}

define_pdn_grid -name coefficients -macro -cells fakeram_32x46 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid coefficients -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.36
add_pdn_connect -grid coefficients -layers {M4 M5}
add_pdn_connect -grid coefficients -layers {M5 M6}

pdngen
