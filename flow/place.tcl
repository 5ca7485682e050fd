# ======================================================================
# place.tcl   Timing repair and detailed placement
# ======================================================================

source flow/settings.tcl
file mkdir $reports

load_libraries
read_db $results/gpl.odb
read_sdc $::env(SDC)
set_wire_estimates
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Limits are repaired in LVT. SLVT is freed for setup repair alone, so
# that its share follows the late paths.
set slvt [get_lib_cells */$slvt_cells]
set_dont_use $slvt
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

estimate_parasitics -placement
unset_dont_use $slvt
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > $reports/place_endpoints.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
report_cell_usage > $reports/place_cells.rpt

# Cell and SLVT counts, without taps
set block [ord::get_db_block]
set cells 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {double($slvt_count) / $cells}]
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt_count [expr {100 * $slvt_share}]]

write_db $results/place.odb
if {$slvt_share > $slvt_share_max} {
  error [format "place: SLVT share %.1f%% exceeds %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}
write_def $results/place.def

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------
# A trial global route on the saved placement, for its report alone.
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
