# partition grid on M1 to M6, brought up to M6 for the level above. strap
# widths are entries of the technology LEF's width tables (M5 0.12 um, M6
# 0.288 um). both are odd multiples of the minimum width, as rule M5.W.3 of the
# ASAP7 design rule manual asks of M5, and stay under the largest widths of
# rules M5.W.2 (0.48 um) and M6.W.2 (0.64 um). the gap inside each pair is at
# least the wide-metal spacing of the layer's spacing table (0.072 um).

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros: supply pins are M4 bars across the whole macro, joined from M5
define_pdn_grid -name macro -macro -default -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
