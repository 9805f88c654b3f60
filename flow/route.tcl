source [file dirname [info script]]/setup.tcl

# FAST CORNER
foreach vt $vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {![string match *_FF_* $name]} {
        lappend slow_libraries $name
    }
    if {![string match *_SS_* $name]} {
        lappend fast_libraries $name
    }
}
define_scene slow -mode default -liberty $slow_libraries
define_scene fast -mode default -liberty $fast_libraries

read_db $results/7_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# GLOBAL ROUTE
# Signals use M2 to M7 and clocks M4 to M7. M1 carries only the cell pins and rails, and M8 and M9 the power.
# Reserving 30% of M2 and M3, where the pin access and the rails crowd, and 20% above, left the global route
# without overflow.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
puts "ROUTE global route took [expr {[clock seconds] - $start}] s"
write_db $results/8_1_groute.odb

# TIMING AFTER GLOBAL ROUTE
# Repair works incrementally on the global route, and legalisation moves only the cells that it adds or resizes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt

estimate_parasitics -global_routing
foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    puts [format "ROUTE %s after global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $found max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $found min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
}

# DECAP AND FILL
# Decap cells carry M1 shapes, so they are placed before the router, which then sees them. Plain fillers close every
# remaining gap in the rows.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# DETAILED ROUTE
set start [clock seconds]
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
puts "ROUTE detailed route took [expr {[clock seconds] - $start}] s on [thread_count] threads"

# CHECKS
check_antennas -report_file $reports/route_antennas.rpt
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "ROUTE $markers router markers"

write_db $results/8_route.odb
