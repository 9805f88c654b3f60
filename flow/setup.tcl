set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# The kit's Liberty has output-pin timing groups that OpenSTA warns about on every read.
suppress_message STA 1212

# TECHNOLOGY AND CELLS
set vts {R L SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram7_64x256 fakeregfile_64x64}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# SLOW CORNER
# The first library read sets the units, so the SDC is in ps and fF.
foreach vt $vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Reads an SDC and stops on any warning, so that a constraint which matches nothing fails the stage.
proc read_constraints {file {mode ""}} {
    set mode_args [expr {$mode eq "" ? {} : [list -mode $mode]}]
    sta::redirect_string_begin
    set failed [catch {read_sdc {*}$mode_args $file} message]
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

# Repair adds no flops or clock gates, and uses the kit's usual cell set.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Each macro must be placed and fixed, on a site and a row, inside the core, and clear of every other macro.
proc check_macros {block} {
    set problems {}
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend problems "$name is off the site grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    return $problems
}

# Supply pins of placed and unplaced instances that no supply net reaches.
proc unconnected_supply_pins {block} {
    set unconnected {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $unconnected
}

# Instance paths of the synchronisers, from the list that synthesis writes, each ending in a dot.
proc read_synchronisers {file} {
    set prefixes {}
    set list [open $file]
    foreach line [split [string trim [read $list]] \n] {
        lappend prefixes "[lindex $line 1]."
    }
    close $list
    if {![llength $prefixes]} {
        error "$file lists no synchronisers"
    }
    return $prefixes
}

proc in_synchroniser {name prefixes} {
    set name [string map {\\ {}} $name]
    foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# The largest fan-out and the longest span of the nets that tie cells drive.
proc report_tie_nets {block label} {
    set count 0
    set fanout 0
    set span 0
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        incr count
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            set fanout [expr {max($fanout, $loads)}]
            if {![$inst isPlaced]} continue
            set xs {}
            set ys {}
            foreach pin [$net getITerms] {
                lassign [[$pin getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set span [expr {max($span, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        }
    }
    puts [format "%s %d tie cells, largest fan-out %d, longest span %.1f um" $label $count $fanout \
        [expr {$span / double([$block getDbUnitsPerMicron])}]]
}
