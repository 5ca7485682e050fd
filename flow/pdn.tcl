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
add_straps core M8 $mesh_m8
add_straps core M9 $mesh_m9

# M6 and M8 both run east-west, so the mesh reaches M6 from M9, and the
# M8 straps lie in the gaps between M6 pairs to keep the stacks clear of
# them. The stacks take a wider cut pitch than pdngen's own, which breaks
# the V6 and V8 spacing of the rule deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_stack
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
