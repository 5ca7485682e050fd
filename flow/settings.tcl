# ======================================================================
# settings.tcl   Layout settings of huchen_vrf by stage
# ======================================================================

set design           huchen_vrf
source $::env(PNR_HOOKS)

set results          $::env(PNR_DIR)
set reports          $::env(PNR_DIR)/reports

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------
set platform         $::env(FLOW_HOME)/platforms/asap7
set site_name        asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_L
set sram_master      fakeram_256x128
set vt_flavors       {L SL}
set slvt_cells       *_ASAP7_75t_SL
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set signal_layers    M2-M7
set clock_layers     M4-M7
set clock_rc_layer   M5
set corners          {slow SS fast FF}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set core_utilization 0.50
set core_aspect      1.2
set core_margin      2.16
set macro_grid_y     2.16
set bank_channel     10.0
set bank_channel_min 6.0
set bus_channel      16.0
set east_strip_min   14.0
set macro_halo_x     1.0
set macro_halo_y     1.08
set macro_pair_gap   0.024
set tap_distance     25

# Bus spans, from the bottom rows of the north band to the stage 2 flops
# at the top of the south band
set bus_span_rows    12
set bus_span_cells   {INV INVx8_ASAP7_75t_L BUF BUFx8_ASAP7_75t_L}
set bus_span_layers  M5-M7
set bus_receive_depth 8.64

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
set pin_layers_h     {M4 M6}
set pin_layers_v     {M5 M7}
set pin_corner_gap   3.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
#                    width  spacing  pitch  offset
set rail_width       0.018
set strap_m5         {0.120  0.072    5.40   0.300}
set strap_m6         {0.288  0.096    5.40   0.513}
set sram_strap_m5    {0.120  0.072    8.64   2.000}
set strap_m7         {0.544  2.656   21.60   4.528}
set mesh_m8          {0.800  0.800   21.60   2.605}
set mesh_m9          {1.600  1.600   21.60   4.000}
set sram_grid_halo   0.5
set cut_pitch_stack  {0.114 0.114}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------
set gpl_density      0.60
set gpl_seed         1

# ----------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------
set slew_margin      20
set cap_margin       20
set setup_margin     0.0
set slvt_share_max   0.28

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer  BUFx16f_ASAP7_75t_L
set cts_sink_slew    60
set cts_max_skew     25
set cts_trunk_rule   {clock_trunk *1 *2}
set sram_clock_lead  50
set sram_clock_buffer BUFx4_ASAP7_75t_L
# The ECO keeps the tree and must hold 110 ps on every pin at SS. A BUFx2
# at an SRAM clock pin drove 158 ps, so the trim starts at BUFx4.
set sram_clock_trim  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Corner of the clock arrivals that scan_order.tcl counts its steps
# between leaves by
set scan_order_corner fast
# Clock nets are held under the ECO revision's 110 ps less its 10%
# margin on the placement estimate, by stronger drivers of the same kind.
set clock_slew_aim   99
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set port_skew_max    30
set port_skew_aim    20
set rehang_radius    40
set hold_margin      5
# A hold cell laid at the tree stage is taken out again when the worst
# path through it would still hold the margin and this much more without
# it (flow/hold_trim.tcl); the route stage repairs what the extraction
# then finds under the margin.
set hold_trim_guard  2
# The route stage pads, on its extraction of the routed wires, the ends
# still under this margin. It covers that extraction against sign-off's
# (1.4 ps apart at the end that r17 missed) and the nets routed again.
set hold_patch_margin 3
set hold_cell_pattern HB*_ASAP7_75t_L
set hold_area_max    0.08
set port_buffer      BUFx4_ASAP7_75t_L
set reset_ports      {rst_n presetn}
set held_ports       {clk pclk scan_en test_mode}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
set route_iterations 64
set fill_cells       {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                      DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                      FILLERxp5_ASAP7_75t_*}
set rcx_rules        $platform/rcx_patterns.rules

# ----------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------
# With no corners given, the SS views alone. Each corner is a name and a
# process letter, and the SRAM's one typical view serves every corner.
proc load_libraries {{corners {}}} {
  global platform vt_flavors sram_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$sram_master.lef
  if {[llength $corners] > 0} {
    define_corners {*}[dict keys $corners]
  }
  foreach {corner process} [expr {[llength $corners] > 0 ? $corners : {{} SS}}] {
    set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt $vt_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty {*}$where [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
      }
    }
    read_liberty {*}$where $platform/lib/NLDM/$sram_master.lib
  }
}

proc set_wire_estimates {} {
  global platform clock_rc_layer signal_layers clock_layers
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_rc_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
