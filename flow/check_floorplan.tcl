source [file dirname [info script]]/setup.tcl

read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "EDIT $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

set results_list {}
proc verdict {ok item detail} {
    global results_list
    lappend results_list [list [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]

# UTILISATION AT THE FLOORPLAN
# Cells and macros of the synthesised netlist over the core, 46% within one point.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} {
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilisation [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
verdict [expr {abs($utilisation - 46.0) <= 1.0}] utilisation [format "%.2f%% at the floorplan, target 46 +-1" $utilisation]

# OUTLINE
set ratio [expr {$core_height / $core_width}]
verdict [expr {abs($ratio - 4.0 / 3.0) <= 0.01 * 4.0 / 3.0}] outline \
    [format "core %.3f x %.3f um, height over width %.4f, target 4:3" $core_width $core_height $ratio]
verdict [expr {[$die dy] > [$die dx]}] outline [format "die %.3f x %.3f um, taller than wide" [um [$die dx]] [um [$die dy]]]

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {[$block getMinRoutingLayer] >= 1 && $highest eq "M7"}] routing_layers "signals on $lowest to $highest, target within M1 to M7, top M7"

# MACROS
# No row comes within 2 um of a macro, so legal placement keeps every cell out of that keep-out. No macro comes
# within 10 um of the west or east core edge, which the 650 and 426 pins there need.
set keep_out 2.0
set edge_clearance 10.0
set banks {}
set queue {}
set index {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_64x64"} {
        lappend banks $inst
    } elseif {$master eq "fakeram7_64x256" && [string match u_queue_ram* $name]} {
        lappend queue $inst
    } elseif {$master eq "fakeram7_64x256" && [string match u_index_ram* $name]} {
        lappend index $inst
    }
}
verdict [expr {[llength $banks] == 8 && [llength $queue] == 1 && [llength $index] == 1}] macros \
    "[llength $banks] banks, [llength $queue] queue SRAM, [llength $index] index SRAM"

# The edge of the macro that its signal pins sit on, after its orientation.
proc pin_side {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

foreach inst [concat $banks $queue $index] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $keep_out}]
    set y0 [expr {[um [$box yMin]] - $keep_out}]
    set x1 [expr {[um [$box xMax]] + $keep_out}]
    set y1 [expr {[um [$box yMax]] + $keep_out}]
    set intruders {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMin]] < $x1 && [um [$row_box xMax]] > $x0 && [um [$row_box yMin]] < $y1 && [um [$row_box yMax]] > $y0} {
            lappend intruders "row [$row getName]"
        }
    }
    verdict [expr {[llength $intruders] == 0}] keep_out "$name: [llength $intruders] rows within $keep_out um [lrange $intruders 0 2]"
    set west_gap [expr {[um [$box xMin]] - $core_x0}]
    set east_gap [expr {$core_x1 - [um [$box xMax]]}]
    verdict [expr {$west_gap >= $edge_clearance && $east_gap >= $edge_clearance}] macro_edges \
        [format "%s: %.1f um from the west core edge, %.1f um from the east" $name $west_gap $east_gap]
}

set columns {}
foreach inst $banks {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_keys [lsort -integer [dict keys $columns]]
set column_sizes {}
foreach key $column_keys {
    lappend column_sizes [llength [dict get $columns $key]]
}
verdict [expr {$column_sizes eq {4 4}}] banks "banks stand in columns of $column_sizes, target two of four"
if {$column_sizes eq {4 4}} {
    lassign $column_keys west_key east_key
    foreach inst [dict get $columns $west_key] {
        verdict [expr {[pin_side $inst] eq "west"}] bank_orientation "[$inst getName] [$inst getOrient] faces [pin_side $inst], target west"
    }
    foreach inst [dict get $columns $east_key] {
        verdict [expr {[pin_side $inst] eq "east"}] bank_orientation "[$inst getName] [$inst getOrient] faces [pin_side $inst], target east"
    }
    set east_box [[lindex [dict get $columns $east_key] 0] getBBox]
    set middle [expr {([um $west_key] + [um [$east_box xMax]]) / 2.0}]
    set offset [expr {$middle - ($core_x0 + $core_x1) / 2.0}]
    verdict [expr {abs($offset) <= 0.02 * $core_width}] banks [format "bank columns centred %.2f um off the core centre" $offset]
    set lowest_bank [tcl::mathfunc::min {*}[lmap inst $banks {um [[$inst getBBox] yMin]}]]
    verdict [expr {$lowest_bank >= $core_y0 + $core_height / 3.0}] banks \
        [format "lowest bank at %.2f um, north two thirds from %.2f um" $lowest_bank [expr {$core_y0 + $core_height / 3.0}]]
}

# A macro is flush with an edge when no row of the 2.16 um grid step fits between them.
set flush 2.16
foreach inst $index {
    set box [$inst getBBox]
    verdict [expr {[pin_side $inst] eq "west"}] index_sram "[$inst getName] [$inst getOrient] faces [pin_side $inst], target west"
    verdict [expr {$core_y1 - [um [$box yMax]] < $flush}] index_sram [format "%.2f um below the north core edge" [expr {$core_y1 - [um [$box yMax]]}]]
    verdict [expr {[um [$box xMin]] > ($core_x0 + $core_x1) / 2.0}] index_sram "[$inst getName] in the east half"
}
foreach inst $queue {
    set box [$inst getBBox]
    verdict [expr {[pin_side $inst] eq "east"}] queue_sram "[$inst getName] [$inst getOrient] faces [pin_side $inst], target east"
    verdict [expr {[um [$box yMin]] - $core_y0 < $flush}] queue_sram [format "%.2f um above the south core edge" [expr {[um [$box yMin]] - $core_y0}]]
    verdict [expr {[um [$box xMax]] <= ($core_x0 + $core_x1) / 2.0}] queue_sram "[$inst getName] west of the core centre"
}

# PINS
# Work items and AXI on the west, triangles on the east, APB, clocks, resets and scan on the north, all on M4 or
# M6, and each bus in one contiguous run along its edge.
proc expected_side {name} {
    if {[regexp {^(wi_|axi_)} $name]} {
        return west
    } elseif {[regexp {^tri_} $name]} {
        return east
    } elseif {[regexp {^(apb_|scan_)} $name] || $name in {clk rst_n pclk preset_n}} {
        return north
    }
    return none
}

set wrong_side {}
set wrong_layer {}
set unplaced {}
set along_edge {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend unplaced $name
        continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
            [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
        set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
        if {$side ne [expected_side $name]} {
            lappend wrong_side "$name $side"
        }
        if {$layer ni {M4 M6}} {
            lappend wrong_layer "$name $layer"
        }
        dict lappend along_edge $side [list [expr {$side in {west east} ? $y : $x}] $name]
    }
}
verdict [expr {[llength $unplaced] == 0}] pins "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
verdict [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] pins on the wrong edge [lrange $wrong_side 0 4]"
verdict [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] pins off M4 and M6 [lrange $wrong_layer 0 4]"

set broken {}
dict for {side entries} $along_edge {
    set order [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
    set positions {}
    set position 0
    foreach name $order {
        regsub {\[[0-9]+\]$} $name {} bus
        dict lappend positions $bus $position
        incr position
    }
    dict for {bus list} $positions {
        if {[lindex $list end] - [lindex $list 0] + 1 != [llength $list]} {
            lappend broken "$bus on the $side"
        }
    }
}
verdict [expr {[llength $broken] == 0}] pin_order "[llength $broken] buses not contiguous [lrange $broken 0 4]"

# SCAN
# Every flop outside the synchronisers is a scan flop, and the synchronisers keep plain flops.
set synchronisers [read_synchronisers $::env(RESULTS_DIR)/1_synth_synchronisers.txt]
set plain {}
set scan_in_synchroniser {}
set scan 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    set inside [in_synchroniser [$inst getName] $synchronisers]
    if {[string match SDF* $master]} {
        incr scan
        if {$inside} {
            lappend scan_in_synchroniser [$inst getName]
        }
    } elseif {$inside} {
        incr kept
    } else {
        lappend plain "[$inst getName] $master"
    }
}
verdict [expr {[llength $plain] == 0 && $scan > 0}] scan "$scan scan flops, [llength $plain] plain flops outside synchronisers [lrange $plain 0 2]"
verdict [expr {[llength $scan_in_synchroniser] == 0 && $kept > 0}] scan \
    "$kept plain synchroniser flops, [llength $scan_in_synchroniser] scan flops in synchronisers [lrange $scan_in_synchroniser 0 2]"

# VERDICT
set failed 0
foreach entry $results_list {
    lassign $entry state item detail
    puts "$state $item: $detail"
    if {$state eq "FAIL"} {
        incr failed
    }
}
if {$failed} {
    error "$failed floorplan and scan checks failed"
}
puts "PASS all [llength $results_list] floorplan and scan checks"
