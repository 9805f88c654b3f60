source [file dirname [info script]]/setup.tcl

read_db $results/8_2_eco.odb
set block [ord::get_db_block]

# FILL
# Every gap in the rows takes plain fillers, which carry no metal beyond the rails, so they can go in after routing.
# No decap cells are placed: their M1 shapes could meet the router's wires, and nothing in the specification asks
# for them.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect

# FINAL CHECKS
check_placement -verbose
set unconnected [unconnected_supply_pins $block]
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}
set problems [check_macros $block]
if {[llength $problems]} {
    error "illegal macros: [join $problems {; }]"
}

# DATABASE, DEF AND NETLIST
# The netlist leaves out taps, decap and fill, which have no logic.
write_db $results/9_final.odb
write_def $results/9_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/9_final.v

# GDS
# KLayout reads the DEF with the platform's technology file, whose layer map puts pins on datatype 251, and merges
# the cells' layouts. Its LEF paths are made absolute, because KLayout counts relative ones from the DEF's folder
# and would otherwise drop the vias with only a warning. The SRAM and register file have no layout in the kit, so
# they stay empty cells.
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lef_files $platform/lef/$macro.lef
}
set entries ""
foreach file $lef_files {
    append entries "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set technology_file [file normalize $results/9_final.lyt]
set output [open $technology_file w]
puts -nonewline $output $technology
close $output

set gds_files {}
foreach vt $vts {
    lappend gds_files [file normalize $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram7_64x256|fakeregfile_64x64}
exec klayout -zz -rd design_name=mfe -rd in_def=[file normalize $results/9_final.def] \
    -rd in_files=[join $gds_files { }] -rd seal_file= -rd out_file=[file normalize $results/9_final.gds] \
    -rd tech_file=$technology_file -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $reports/finish_gds.log 2>@1
set gds_log [open $reports/finish_gds.log]
set stream [read $gds_log]
close $gds_log
if {[regexp -line {^\[ERROR\].*$} $stream error_line]} {
    error "GDS streaming: $error_line"
}
puts "FINISH GDS [file size $results/9_final.gds] bytes, [regexp -all -line {^\[WARNING\]} $stream] warnings"
