set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views
set_thread_count $::env(THREADS)
suppress_message STA 1212

read_db $results/9_final.odb
set block [ord::get_db_block]

# ONE CORNER
# Each corner is written in a session of its own. With both loaded, the fast view took the slow corner's
# clock-to-output, which would hide hold misses at the top.
switch $corner {
    ss {
        set process SS
    }
    ff {
        set process FF
    }
    default {
        error "VIEW_CORNER is $corner, not ss or ff"
    }
}
foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# CONSTRAINTS
# The timing model is written without the SDC's port driver, which write_timing_model would otherwise count into
# every arc. The copy without it lives in the views folder only for this session.
set ::clock_tree_built 1
set functional [open $::env(SDC_FUNC)]
set text [read $functional]
close $functional
set undriven [open $views/mfe.func.undriven_$corner.sdc w]
puts -nonewline $undriven [regsub -all -line {^set_driving_cell .*$} $text {}]
close $undriven
read_sdc $views/mfe.func.undriven_$corner.sdc
file delete $views/mfe.func.undriven_$corner.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners take the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $views/mfe_$corner.spef
write_spef $views/mfe_$corner.spef
if {![file exists $views/mfe_$corner.spef]} {
    error "no parasitics were extracted"
}
# The timer reads the extracted parasitics back from the SPEF, as the integration team will.
read_spef $views/mfe_$corner.spef

# TIMING MODEL
write_timing_model -library_name mfe_$corner -cell_name mfe $views/mfe_$corner.lib
report_worst_slack -max
report_worst_slack -min

# ABSTRACT, NETLIST AND PINS
# These do not depend on the corner and are written with the slow one. The stand-alone constraints of each mode and
# corner are written by flow/views_sdc.tcl.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/mfe.lef
    write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $views/mfe.v

    # The pin order is the floorplan's, and each position is read back from the final layout, which must still
    # hold every pin where the floorplan put it.
    set order [open $results/pin_order.txt]
    set pins [open $views/mfe.pins w]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach line [split [string trim [read $order]] \n] {
        if {[string match #* $line]} {
            puts $pins $line
            continue
        }
        lassign $line edge layer x y name
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "port $name of the pin order is not in the final design"
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set final_layer [[$box getTechLayer] getName]
        set final_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set final_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$final_layer ne $layer || abs($final_x - $x) > 0.0005 || abs($final_y - $y) > 0.0005} {
            lappend moved $name
        }
        puts $pins [format "%s %s %.3f %.3f %s" $edge $final_layer $final_x $final_y $name]
    }
    close $order
    close $pins
    if {[llength $moved]} {
        error "[llength $moved] pins are not where the floorplan put them, first [lindex $moved 0]"
    }
    file copy -force $results/9_final.gds $views/mfe.gds
}
puts "VIEWS $corner written to $views"
