# ======================================================================
# pdn.tcl   Power grid from M1 rails to the M8/M9 mesh
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer values} {
  lassign $values width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $mesh_m8
add_straps core M9 $mesh_m9

# The mesh reaches M6 through narrow M7 straps under the M9 straps. A
# stack from M6 straight to M9 left M7 pads as wide as an M9 strap, which
# breaks the rule deck's 640 nm limit on M7 width (M7.W.2). The upper
# connections take a wider cut pitch in both directions than pdngen's
# own, which breaks the V6 spacing of the rule deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_stack
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_stack
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_stack

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# M5 straps across each bank's M4 supply stripes, joined to the core M6.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo $sram_grid_halo
add_straps sram M5 $sram_strap_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
