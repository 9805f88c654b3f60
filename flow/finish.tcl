source [file dirname [info script]]/setup.tcl

read_db $results/8_2_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# EXTRA STRAPS ON M8 AND M9
# Run 5 was routed under M8 and M9 straps at 10.8 um, and its grid came out at about 3.1% of static drop on VDD
# against the specification's 3%. No signal uses M8 or M9, so straps are added halfway between those of each net
# after routing, with copies of the grid's own V7 and V8 arrays where they cross the M7 straps and each other. The
# new M9 straps become supply pins like the old ones.
set dbu [$block getDbUnitsPerMicron]
set half_pitch [expr {round(5.4 * $dbu)}]
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set shapes [dict create M7 {} M8 {} M9 {}]
    set templates [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                set pair "[[$via getBottomLayer] getName][[$via getTopLayer] getName]"
                if {$pair in {M7M8 M8M9} && ![dict exists $templates $pair]} {
                    dict set templates $pair [list $via {*}[$box getViaXY]]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {[dict exists $shapes $layer]} {
                dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach pair {M7M8 M8M9} {
        if {![dict exists $templates $pair]} {
            error "$net_name has no $pair via to copy"
        }
    }
    set others [dict create M8 {} M9 {}]
    foreach swire [[$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[dict exists $others $layer]} {
                dict lappend others $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # New straps, where they stay inside the core and clear of the other net's straps
    set added [dict create M8 {} M9 {}]
    foreach {layer dx dy} [list M8 0 $half_pitch M9 $half_pitch 0] {
        foreach strap [dict get $shapes $layer] {
            lassign $strap x0 y0 x1 y1
            set candidate [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
            lassign $candidate cx0 cy0 cx1 cy1
            if {$layer eq "M8" && ($cy0 < [$core yMin] || $cy1 > [$core yMax])} continue
            if {$layer eq "M9" && ($cx0 < [$core xMin] || $cx1 > [$core xMax])} continue
            set clear 1
            foreach other [concat [dict get $others $layer] [dict get $shapes $layer]] {
                lassign $other ox0 oy0 ox1 oy1
                set gap [expr {round(0.4 * $dbu)}]
                if {$cx0 < $ox1 + $gap && $cx1 > $ox0 - $gap && $cy0 < $oy1 + $gap && $cy1 > $oy0 - $gap} {
                    set clear 0
                }
            }
            if {$clear} {
                dict lappend added $layer $candidate
            }
        }
    }

    # The V7 and V8 arrays are centred on their crossings, as pdngen places them.
    set swire [odb::dbSWire_create $net ROUTED]
    set vias 0
    foreach layer {M8 M9} {
        foreach strap [dict get $added $layer] {
            odb::dbSBox_create $swire [$tech findLayer $layer] {*}$strap STRIPE
        }
    }
    set crossings {}
    foreach m8 [dict get $added M8] {
        foreach m7 [dict get $shapes M7] {
            lappend crossings M7M8 $m7 $m8
        }
        foreach m9 [concat [dict get $shapes M9] [dict get $added M9]] {
            lappend crossings M8M9 $m8 $m9
        }
    }
    foreach m9 [dict get $added M9] {
        foreach m8 [dict get $shapes M8] {
            lappend crossings M8M9 $m8 $m9
        }
    }
    foreach {pair lower upper} $crossings {
        lassign $lower lx0 ly0 lx1 ly1
        lassign $upper ux0 uy0 ux1 uy1
        set x0 [expr {max($lx0, $ux0)}]
        set x1 [expr {min($lx1, $ux1)}]
        set y0 [expr {max($ly0, $uy0)}]
        set y1 [expr {min($ly1, $uy1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        # Only full crossings take a copy, since a via array fits the crossing that it was made for.
        set vertical [expr {$pair eq "M7M8" ? $lower : $upper}]
        set horizontal [expr {$pair eq "M7M8" ? $upper : $lower}]
        if {$x1 - $x0 != [lindex $vertical 2] - [lindex $vertical 0]} continue
        if {$y1 - $y0 != [lindex $horizontal 3] - [lindex $horizontal 1]} continue
        lassign [dict get $templates $pair] via
        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr vias
    }

    set port [lindex [$net getBTerms] 0]
    foreach strap [dict get $added M9] {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer M9] {*}$strap
        $pin setPlacementStatus FIRM
    }
    puts "FINISH $net_name: [llength [dict get $added M8]] M8 and [llength [dict get $added M9]] M9 straps added, $vias via arrays"
}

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
