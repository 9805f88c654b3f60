source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/hold_repair.tcl

# FAST CORNER
# The kit's fast RVT library gives XOR2, XNOR2 and HAxp5 timing groups that the slow one lacks, and OpenSTA warns
# of each on every read.
suppress_message STA 1111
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
# In run 5, with half of M2 and M3 and a fifth of M4 to M7 reserved, the global route used 46.5% of M2 and 58.8% of
# M3 but 13.3% of M6 and 15.2% of M7, the crossbars' long nets ran on the finest layers, and the detailed route
# took 2 h 32 min from 35,527 first-pass markers. M2 and M3 now keep more room for pin access and M4 for the macro
# pins, so that long nets climb to M5 to M7, where little is reserved.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.60
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.10
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
puts "ROUTE global route took [expr {[clock seconds] - $start}] s"

proc report_scenes {label} {
    foreach scene {slow fast} {
        set found [sta::find_scene $scene]
        puts [format "ROUTE %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene $label \
            [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $found min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
    }
}

# TIMING REPAIR ON THE GLOBAL ROUTE
# The placement's wire estimates miss the global route's by up to 65 ps on the index SRAM's row data, whose select
# fans out to 256 registers. Timing is repaired on the global route's parasitics, and the moved cells' nets are
# routed again incrementally.
# Hold margin: in runs 6 and 7 (identical databases) the repair aimed at 6 ps and left +3.1 ps at the fast corner,
# and the detailed route then took a median 0.6 ps (SI) and 1.3 ps (D) of each endpoint's hold slack, 4.1 and
# 9.2 ps at the 99th percentile and up to 11.5 and 16.0 ps, most on the gated branches behind the clock gates of
# u_tri_pack's skid registers and u_desc_fetch's pending entries. Every endpoint that missed hold at the fast
# corner after the route (16 in a reading of the extracted database with this stage's constraints, QN-to-SI steps
# and D pins alike) had less than 8 ps at the global route, and no endpoint lost more than 12 ps or its global-route
# slack, whichever was larger. The repair aims at 15 ps, since each round ended 2 to 3 ps short of its aim once the
# new buffers were legalised. In that reading about 2,800 endpoints had less than 15 ps at the global route; hold
# buffers go in only where setup keeps its slack.
# Setup margin: each round ends at about its aim (run 8: +3.4 ps here after an aim of 10 ps, +3.2 ps at sign-off),
# and the design keeps 15 ps at sign-off, so the repair aims at 20 ps.
set hold_margin 15
set setup_margin 20
# D-pin margin: release 1.1 asks for 8 ps of hold at the fast corner. In run 10 the detailed route took from the D
# pins a median 1.6 ps, 12.0 ps at the 99th percentile and up to 18.8 ps, but from the scan steps' SI pins a median
# 0.7 ps, 3.1 ps at the 99th percentile and up to 10.7 ps, and the 19 endpoints that ended under 8 ps (worst +4.2 ps,
# u_tri_pack's skid registers, u_r_in's beat registers, u_index_pack's row address) were D pins and one macro input
# with 15 to 25 ps at the global route; no SI pin ended under 13 ps. D pins, ports and macro inputs therefore get a
# margin of 25 ps, in a pass with the scan flops' CLK-to-SI checks disabled, and the scan steps keep 15 ps, since
# raising their margin to 18 ps alone took 10,662 endpoints into repair (trial 9D). On run 10's global-route database
# the pass found 1,734 endpoints, added 1,650 HB4xp67 (+168 um2) in 73 s, left 35 D pins between 15 and 25 ps, where
# a hold cell would take setup under its margin, and took setup at SS from +20.3 to +19.5 ps. It moved 17 SI pins
# under 15 ps (to +10.0 ps at worst), so the pass for all endpoints at 15 ps follows it.
set data_margin 25
proc repair_hold_data {margin setup_margin} {
    set scan_cells [get_lib_cells */SDFH*]
    if {![llength $scan_cells]} {
        error "no scan flop cells found for the D-pin hold pass"
    }
    set_disable_timing -from CLK -to SI $scan_cells
    repair_hold $margin $setup_margin
    unset_disable_timing -from CLK -to SI $scan_cells
}
estimate_parasitics -global_routing
report_scenes "after global route"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/route_groute_setup_before_repair.txt
set cells_before [llength [$block getInsts]]
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold_data $data_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
global_route -end_incremental -allow_congestion

# The first round's slack is its own estimate of the new buffers' wires. Once legalised and routed they cost more:
# in run 5 hold at the fast corner only went from -9.3 ps to -4.4 ps, and in run 6 setup at the slow corner came
# back from +10.1 ps to -29.1 ps. Both are repaired once more on the incremental route.
estimate_parasitics -global_routing
report_scenes "after the first repair"
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold_data $data_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
global_route -end_incremental -allow_congestion

# FINAL GLOBAL ROUTE
# The incremental route gives the moved cells' nets only a few passes against overflow. In run 12 the second round's
# incremental route ended with congestion (GRT-0116) where run 11's had passed. Every net is routed again here with
# the congestion passes of the first route, and any overflow left stops the stage.
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion_final.rpt -verbose
puts "ROUTE repair on the global route added [expr {[llength [$block getInsts]] - $cells_before}] cells in [expr {[clock seconds] - $start}] s"
check_placement -verbose
global_connect
set unconnected [unconnected_supply_pins $block]
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}
write_db $results/8_1_groute.odb

estimate_parasitics -global_routing
report_scenes "after repair"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/route_groute_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/route_groute_hold.txt
