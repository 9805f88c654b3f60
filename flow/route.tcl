source [file dirname [info script]]/setup.tcl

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

# NORTH PINS
# The floorplan stands each north pin on the top track of its layer, flush with the die edge on M4 and 8 nm short of
# it on M6. The router found no path to a dozen M6 pins and to a few M4 pins there (DRT-0255), since no via can land
# that close to the edge. Each north pin moves down by one pitch of its layer, with its shape and its place along the
# edge unchanged.
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set pitches {M4 0.048 M6 0.064}
set moved {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![dict exists $pitches $layer]} continue
            set pitch [dict get $pitches $layer]
            if {$die_top - [$box yMax] > $pitch * $dbu} continue
            lappend moved [list [$bterm getName] $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pitch}] \
                [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
        }
    }
}
foreach pin $moved {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "ROUTE [llength $moved] north pins moved down one track"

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
# Timing is read on the global route and left to the repair after the tree. Repair inside global_route
# -start_incremental stopped with GRT-0229 (an edge usage of 65535) on this design, and repair on the global route's
# parasitics had not finished its first pass over 685 endpoints after five minutes.
estimate_parasitics -global_routing
foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    puts [format "ROUTE %s after global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $found max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $found min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/route_groute_setup.txt

# DECAP AND FILL
# Decap cells carry M1 shapes, so they are placed before the router, which then sees them. Plain fillers close every
# remaining gap in the rows, each in the threshold flavour of its neighbours.
filler_placement {DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L
    FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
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
