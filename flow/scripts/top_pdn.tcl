# supplies of cells, SRAMs and tiles
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed on the M9 straps
# M8 and M9 carry power alone. M7 straps are kept sparse because M7 also carries the spine's wires over the inner tiles.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0

# The offsets put a crossing of each rail's M8 and M9 straps under every bump of its 50 um grid, VDD's through the
# die's centre and VSS's 25 um off in x and y, so that a bump's current leaves M9 at once.
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 10.0 -offset 9.68
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 10.0 -offset 6.12

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's deck wants wider cut spacing above M6 than the default via arrays give.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 straps under the top's M7 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mdet_tile -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 rails under the top's M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x256} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
