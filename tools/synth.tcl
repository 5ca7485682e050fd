# ====================================================================
# synth.tcl   Synthesis of huchen_vrf with gatesyn
# ====================================================================

# Usage: gatesyn tools/synth.tcl OUTPUT_DIR [QUEUE_DEPTH]
if {[llength $argv] < 1 || [llength $argv] > 2} {
    error "usage: gatesyn tools/synth.tcl OUTPUT_DIR \[QUEUE_DEPTH\]"
}
set out         [lindex $argv 0]
set queue_depth [lindex $argv 1]

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports

set_thread_count 4

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

# Slow corner, LVT only. The SRAM view is read last because the first
# library sets the units (ps, fF).
set libs $platform/lib/NLDM
read_liberty [list \
    $libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $libs/fakeram_256x128.lib \
]

# The layout flow bars the same cells. DFFHQx4 has no scan twin, and
# scan flops come only from the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_L}

# Wire estimate
read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
]
flow_source $platform/setRC.tcl

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

set sources [lsort [glob $root/rtl/*.sv]]
if {$queue_depth eq ""} {
    read_rtl -top huchen_vrf $sources
} else {
    read_rtl -top huchen_vrf -parameter QUEUE_DEPTH=$queue_depth $sources
}

# Registers stay as written, so that every RTL register has its flop
# with the same polarity for the equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}

read_sdc -read_dir /opt/signoff $root/constraints/huchen_vrf_func.sdc

# An always-enabled clock gate is removed unless it is held.
set clock_gates [get_cells -hierarchical *.u_icg]
if {![llength $clock_gates]} {
    error "no instantiated clock gate found"
}
set_dont_touch $clock_gates

# The reset synchronizers' bypass cells must not be rebuilt as a mux with
# a redundant term, which would let the raw reset past test_mode.
set bypass_cells [get_cells -hierarchical {*.u_bypass *.u_test_inv}]
if {[llength $bypass_cells] != 6} {
    error "expected the bypass cells of three reset synchronizers, found [llength $bypass_cells]"
}
set_dont_touch $bypass_cells

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

synthesize -stages $out/stages

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

report_results                       > $out/reports/results.txt
report_cell_usage -flat              > $out/reports/cells.txt
report_design_area                   > $out/reports/area.txt
report_estimate -path_count 4        > $out/reports/estimate.txt
report_checks -path_count 20         > $out/reports/paths.txt
report_checks -path_count 200 -format end > $out/reports/endpoints.txt
report_check_types                   > $out/reports/electrical.txt
write_register_record $out/huchen_vrf.registers.tsv

# Cells by kind
set kinds {
    flops         {DFF*}
    clock_gates   {ICG*}
    srams         {fakeram*}
    buffers       {BUF* HB*}
    inverters     {INV*}
    ties          {TIE*}
}
set counts [dict create total 0 logic 0]
set area 0.0
foreach {kind patterns} $kinds { dict set counts $kind 0 }
set flop_cells [dict create]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set found logic
    foreach {kind patterns} $kinds {
        foreach pattern $patterns {
            if {[string match $pattern $ref]} { set found $kind }
        }
    }
    dict incr counts total
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts $found
    if {$found eq "flops"} { dict incr flop_cells $ref }
}
set summary [open $out/reports/summary.txt w]
puts $summary [format "%-14s %8s" kind cells]
dict for {kind count} $counts {
    puts $summary [format "%-14s %8d" $kind $count]
}
puts $summary ""
dict for {ref count} $flop_cells {
    puts $summary [format "%-26s %8d" $ref $count]
}
puts $summary ""
puts $summary [format "%-14s %10.1f um2" area $area]
puts $summary [format "%-14s %10.1f ps" setup_slack [worst_slack -max]]
close $summary

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

# Layout constraints: the func mode with its shared part beside it,
# index names spelled as in the netlist
foreach name {huchen_vrf_func.sdc huchen_vrf_common.sdc} {
    set source [open $root/constraints/$name]
    set text [read $source]
    close $source
    if {$name eq "huchen_vrf_func.sdc"} { set name huchen_vrf.sdc }
    set target [open $out/$name w]
    puts -nonewline $target [netlist_names $text]
    close $target
}

write_netlist $out/huchen_vrf.v
