source [file dirname [info script]]/setup.tcl

read_db $results/5_1_global_place.odb
read_constraints $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# PORT BUFFERS
# Every input and output port gets a buffer of its own beside its pin, so that the ports' load and drive are the
# buffer's whatever the logic behind them. The clock ports are left to the tree, and scan_en, held by the SDC's case
# analysis, to the buffering at stitching.
buffer_ports -inputs -outputs
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk pclk scan_en}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend unbuffered [$bterm getName]
            break
        }
    }
}
puts "PLACE [llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 9]"

# ELECTRICAL REPAIR
repair_design
detailed_placement

# TIMING REPAIR
# Setup is repaired at the slow corner, where the SDC's derates give 5% OCV. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set core [[ord::get_db_block] getCoreArea]
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "PLACE cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_tie_nets [ord::get_db_block] "PLACE"
puts [format "PLACE setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db $results/5_place.odb

# PICTURE
# The picture shows the placed cells, the macros and the pins, without the grid, 800 pixels wide.
save_image -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    $results/5_place.png
