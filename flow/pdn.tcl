# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 whose
# M9 straps are the block's supply pins.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {4.32} -offset {1.5}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {8.64} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.224} -pitch {17.28} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {0.8} -pitch {17.28} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {0.8} -pitch {17.28} -offset {4.0}

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# The generated V6 and V8 arrays are closer than the layout rules allow.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAM supply pins are horizontal bars on M4. M5 straps cross them and
# join the core grid's M6 straps over the macro.
define_pdn_grid -name {sram} -macro -cells {fakeram_256x128 fakeram7_2048x39} \
  -voltage_domains {CORE} -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {4.32} -offset {1.5}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
