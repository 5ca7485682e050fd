# ======================================================================
# settings.tcl   Floorplan settings of the small check layouts
# ======================================================================

set core_utilization 0.306
set core_aspect      1.2
set bus_channel      16.0
set east_strip_min   14.0
set macro_halo_x     1.0
set macro_halo_y     1.08
set signal_layers    M2-M7
set clock_layers     M4-M7
set pin_layers_h     {M4 M6}
set pin_layers_v     {M5 M7}
