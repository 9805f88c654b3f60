source [file dirname [info script]]/setup.tcl

# FAST CORNER
# The slow corner's Liberty is read by the setup, and the fast corner's goes beside it. Both scenes share the macros'
# typical views.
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

read_db $results/6_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Shift paths from QN to SI are timed and repaired with the functional ones, so scan_en stays free in the flow.
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use

# CLOCK WIRES
# The platform's clock estimate of 51 ohm/um is for M1-M3. The tree runs on M4 to M7, and M5 is its main layer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers that they talk to.
# Their clock pins leave the net for the build, and join the nearest leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "CTS [llength $macro_clocks] macro clock pins held out of the build"

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -repair_clock_nets

# Each macro clock pin joins the leaf net whose buffer stands nearest to it, among the leaves that come from the
# pin's own net through buffers alone.
proc tree_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set drives_register 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
            break
        }
    }
    if {$drives_register} {
        lassign [$inst getLocation] x y
        lappend leaves [list $output [tree_source $output] $x $y]
    }
}
foreach entry $macro_clocks {
    lassign $entry iterm source
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net root x y
        if {$root ne $source} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of [$source getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "CTS %s/%s on %s, %.1f um away" [string map {\\ {}} [[$iterm getInst] getName]] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE TREE
# The SDC read again measures the mean clock arrival of the built tree, and the port budgets take it as reference.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_worst_slack -max
report_worst_slack -min
report_tns -max

# TIMING REPAIR
# Setup and hold are repaired at both corners. The hold margin covers the difference between estimated and extracted
# wires and the few picoseconds that flat timing at the top loses.
set buffers_before [llength [$block getInsts]]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
set buffers_after [llength [$block getInsts]]
puts "CTS repair added [expr {$buffers_after - $buffers_before}] cells"
optimize_mirroring
check_placement -verbose
global_connect
set unconnected [unconnected_supply_pins $block]
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

# REPORTS
estimate_parasitics -placement
foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    puts [format "CTS %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $found max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $found min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt

write_db $results/7_cts.odb
