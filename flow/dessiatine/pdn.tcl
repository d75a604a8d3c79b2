# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 to M7, and the block's supply pins on M8
# and M9, where the chip grid lands on them. The SRAMs draw about 80% of the
# power through their M4 bars, so M5 to M9 are sized for that current and
# not for the cells alone.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.400 -offset 1.000

# M8 and M9 carry the rows of SRAMs at the bottom and top edges, which lie up
# to 30 um from the nearest chip strap of a net. Wider than 1.0 um they need
# 1.0 um of spacing, and M8 stops at 2.0 um.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 10.800 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 10.800 -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand too close for the deck's cut spacing, and V8 arrays
# break the GDS wire check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros keep their M4 supply bars horizontal, so the M5 straps cross them.
define_pdn_grid -name macro -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28}
add_pdn_connect -grid macro -layers {M4 M5}
