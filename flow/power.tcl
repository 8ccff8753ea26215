# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build core grid
# The block is placed many times on the chip, so its supply pins are the M9 mesh, which the top drops onto.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -pitch $strap5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $strap6_width -pitch $strap6_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $strap7_width -pitch $strap7_pitch -offset 5.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 to M7 and from M8 to M9 get wider cut pitches, since the default arrays break via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_67
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_89

# Build macro grid
# The macro grid ends at the macro's edge, so that core straps reach the rows just outside its keep-out.
# It stops at M5 and joins the core's M6. With M6 straps of its own, its M6 to M7 vias landed beside the
# core's in the channels between macros and broke V6 spacing.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width $strap5_width -pitch $macro_strap5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
