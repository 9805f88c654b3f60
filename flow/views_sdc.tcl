set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set reports $::env(REPORTS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set step $::env(VIEW_SDC_STEP)
file mkdir $reports

set source_sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set written_sdc $views/mfe_${mode}_$corner.sdc
set reference $reports/views_${mode}_${corner}_ports.txt

# ONE CORNER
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
set libraries {}
foreach vt {R L SL} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}

# Reads an SDC and stops on any warning, so that a constraint which matches nothing fails.
proc read_clean {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "reading $file failed: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
    if {[llength $warnings]} {
        error "$file: [llength $warnings] constraint warnings, first: [lindex $warnings 0]"
    }
}

# Setup and hold slack at every port, and the worst of the mode.
proc port_slacks {} {
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        lappend rows [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    }
    set rows [lsort -index 0 $rows]
    lappend rows [list worst [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    return $rows
}

if {$step eq "write"} {
    set_thread_count $::env(THREADS)
    suppress_message STA 1212
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::env(RESULTS_DIR)/9_final.odb

    # SOURCE CONSTRAINTS ON THE ROUTED DESIGN
    # The SDC picks the register nearest the mean clock arrival when it is read, so the routed parasitics go in
    # first. They are read again afterwards, because a load set after them is timed wrongly until then.
    read_spef $views/mfe_$corner.spef
    set ::clock_tree_built 1
    read_clean $source_sdc
    read_spef $views/mfe_$corner.spef
    set_propagated_clock [all_clocks]

    # MEAN ARRIVALS
    # Each port budget counts from the clock's arrival at the reference register, its late arrival for -max delays
    # and its early one for -min delays, as the timer takes them with the derates.
    set input [open $source_sdc]
    set lines [split [string trimright [read $input]] \n]
    close $input
    set references [dict create]
    foreach line $lines {
        if {![regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} continue
        set options [set ::$variable]
        if {![dict exists $options -reference_pin]} {
            error "$variable is '$options', with no reference register: the clock tree is not built"
        }
        set pin [dict get $options -reference_pin]
        dict set references $variable [dict create clock $clock pin [get_full_name $pin] \
            mean [mean_clock_arrival $clock] late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]]
    }
    if {![dict size $references]} {
        error "$source_sdc takes no budget from a mean clock arrival"
    }

    # STAND-ALONE CONSTRAINTS
    set output {}
    set command ""
    set last_clock 0
    foreach line $lines {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend output $line
            continue
        }
        append command $line
        if {![info complete "$command\n"]} {
            append command \n
            continue
        }
        if {$command eq "source /opt/signoff/sdc.tcl"} {
            set command ""
            continue
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> variable clock]} {
            dict with references $variable {
                set text [format "Budgets on %s count from its mean arrival at the registers, %.1f ps at %s on the routed\
                    tree. The register nearest that mean, %s, sees the clock at %.3f ps late and %.3f ps early with\
                    the derates. Each -max delay below is an input's budget plus the late arrival or an output's budget\
                    less it, and each -min delay the same with the early arrival." $clock $mean $process $pin $late $early]
            }
            set comment "#"
            foreach word [regexp -all -inline {\S+} $text] {
                if {[string length "$comment $word"] > 118} {
                    lappend output $comment
                    set comment "#"
                }
                append comment " $word"
            }
            lappend output $comment
        } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $command \
                -> delay_command variable kind budget objects] && [dict exists $references $variable]} {
            set arrival [dict get $references $variable [expr {$kind eq "max" ? "late" : "early"}]]
            set value [expr {$delay_command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
            lappend output [format "%s -clock %s -%s %.3f %s" $delay_command \
                [dict get $references $variable clock] $kind $value $objects]
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}} $command]} {
            error "$source_sdc: no plain form for '$command'"
        } else {
            lappend output {*}[split $command \n]
            if {[string match create_clock* $command]} {
                set last_clock [llength $output]
            }
        }
        set command ""
    }
    if {$command ne ""} {
        error "$source_sdc ends inside a command"
    }
    if {!$last_clock} {
        error "$source_sdc creates no clock"
    }
    set output [linsert $output $last_clock \
        "# The delays below were measured on the routed clock tree, so the clocks are propagated." \
        "set_propagated_clock \[all_clocks\]"]

    set file [open $written_sdc w]
    puts $file [format "# Written by flow/views_sdc.tcl from %s on the final routed design, %s corner." $source_sdc $process]
    puts $file ""
    puts $file [join $output \n]
    close $file

    # REFERENCE TIMING
    set file [open $reference w]
    foreach row [port_slacks] {
        puts $file $row
    }
    close $file
    dict for {variable entry} $references {
        dict with entry {
            puts [format "VIEWS sdc %s %s: %s mean arrival %.1f ps, reference %s at %.3f ps late and %.3f ps early" \
                $mode $corner $clock $mean $pin $late $early]
        }
    }
    puts "VIEWS sdc $mode $corner: $written_sdc written"
} elseif {$step eq "check"} {
    sta::set_thread_count $::env(THREADS)
    suppress_msg 1212
    foreach library $libraries {
        read_liberty $library
    }

    # FRESH SESSION ON THE HAND-OFF VIEWS
    # The netlist, the written constraints and the parasitics are read as the top-level owner will read them. Nothing
    # from the sign-off installation may be needed.
    read_verilog $views/mfe.v
    link_design mfe
    read_clean $written_sdc
    foreach procedure {at_mean_arrival mean_clock_arrival} {
        if {[llength [info commands $procedure]]} {
            error "$written_sdc defines $procedure"
        }
    }
    read_spef $views/mfe_$corner.spef

    # SAME TIMING AS THE SOURCE CONSTRAINTS
    set file [open $reference]
    set expected [dict create]
    foreach row [split [string trim [read $file]] \n] {
        dict set expected [lindex $row 0] [lrange $row 1 2]
    }
    close $file
    set tolerance 0.01
    set largest 0.0
    set differences {}
    set rows [port_slacks]
    foreach row $rows {
        lassign $row name setup hold
        if {![dict exists $expected $name]} {
            lappend differences "$name is not in the reference"
            continue
        }
        foreach now [list $setup $hold] before [dict get $expected $name] {
            if {$now eq $before} continue
            if {"INF" in [list $now $before] || ![string is double -strict $now] || ![string is double -strict $before]} {
                lappend differences "$name: $now against $before"
                continue
            }
            set difference [expr {abs($now - $before)}]
            set largest [expr {max($largest, $difference)}]
            if {$difference > $tolerance} {
                lappend differences "$name: $now against $before ps"
            }
        }
    }
    if {[llength $rows] != [dict size $expected]} {
        lappend differences "[llength $rows] rows against [dict size $expected] in the reference"
    }
    if {[llength $differences]} {
        error "$written_sdc times [llength $differences] ports differently, first: [join [lrange $differences 0 4] {; }]"
    }
    lassign [dict get $expected worst] setup hold
    puts [format "VIEWS sdc %s %s: %d ports, setup and hold slack as with %s within %.4f ps, WNS %.1f ps, hold WNS %.1f ps" \
        $mode $corner [expr {[llength $rows] - 1}] $source_sdc $largest $setup $hold]
} else {
    error "VIEW_SDC_STEP is $step, not write or check"
}
