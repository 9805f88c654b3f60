# ECO ON THE ROUTED DATABASE
# The stage runs in steps, each an OpenROAD session of its own, started from this script:
#   edit    repairs setup, hold, slew and capacitance on the extracted routed design at the slow, typical and fast
#           corners, legalises the new and changed cells, removes the wires of every net whose pins changed or moved,
#           routes those nets globally and writes 8_2_edit.odb;
#   route   routes the edited database in detail and writes 8_2_routed.odb;
#   report  extracts the result, reports its timing and writes 8_2_eco.odb.
# A detailed route on the edited database can stop with DRT-1231, a pin without an access point, on a net that the
# edit did not touch (run 6: the SE pin of u_index_pack.window_high[213]_reg, 22 minutes into the first pass). The
# named nets then lose their wires too and the route starts again in a new session from the edited database, up to
# three times. A retry in the session that stopped started from that route's partial result and grew from 7,882 to
# 18,550 markers. Each step is a session of its own so that no step holds a design beside the router's memory.
set script [file normalize [info script]]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "stage"}]

if {$step eq "stage"} {
    set results $::env(RESULTS_DIR)
    set reports $::env(REPORTS_DIR)
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    file delete $results/8_2_edit.odb $results/8_2_routed.odb $results/8_2_eco.odb $reports/eco_unaccessed_nets.txt
    proc run_step {step} {
        set ::env(ECO_STEP) $step
        set start [clock seconds]
        set failed [catch {exec $::openroad -no_init -exit $::script >@ stdout 2>@ stderr} message options]
        set code 0
        if {$failed} {
            set code 1
            if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
                set code [lindex [dict get $options -errorcode] 2]
            }
        }
        puts "ECO step $step ended with status $code after [expr {[clock seconds] - $start}] s"
        return $code
    }
    if {[run_step edit]} {
        error "ECO edit step failed"
    }
    if {[file exists $results/8_2_edit.odb]} {
        for {set attempt 1} {1} {incr attempt} {
            set ::env(ECO_ATTEMPT) $attempt
            set code [run_step route]
            if {$code == 0} break
            if {$code != 3 || $attempt >= 3} {
                error "ECO detailed route failed (attempt $attempt, status $code)"
            }
        }
        if {[run_step report]} {
            error "ECO report step failed"
        }
    }
    if {![file exists $results/8_2_eco.odb]} {
        error "the ECO wrote no 8_2_eco.odb"
    }
    exit 0
}

source [file dirname $script]/setup.tcl
source [file dirname $script]/hold_repair.tcl

# DETAILED ROUTE STEP
if {$step eq "route"} {
    read_db $results/8_2_edit.odb
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M4-M7
    set unaccessed $reports/eco_unaccessed_nets.txt
    set names {}
    if {[file exists $unaccessed]} {
        set channel [open $unaccessed]
        set names [split [string trim [read $channel]] \n]
        close $channel
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO route: net $name of an earlier DRT-1231 is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO route attempt $::env(ECO_ATTEMPT): net $name loses its wires after an earlier DRT-1231"
    }
    set log $reports/eco_droute_$::env(ECO_ATTEMPT).log
    set start [clock seconds]
    # Every pass writes its markers, so that a route that is stopped still shows where they lie.
    set failed [catch {tee -file $log {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1}} message]
    if {$failed} {
        set channel [open $log]
        set text "[read $channel]\n$message"
        close $channel
        if {![string match *DRT-1231* $text]} {
            error "ECO detailed route failed: $message"
        }
        set new {}
        foreach line [split $text \n] {
            if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name]} continue
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getName] ni $names && [$net getName] ni $new} {
                lappend new [$net getName]
                puts "ECO route attempt $::env(ECO_ATTEMPT): $inst_name/$pin_name has no access point, net [$net getName]"
            }
        }
        if {![llength $new]} {
            error "ECO detailed route stopped with DRT-1231 on no net that it had not named before: $message"
        }
        set channel [open $unaccessed a]
        puts $channel [join $new \n]
        close $channel
        puts "ECO route attempt $::env(ECO_ATTEMPT) stopped with DRT-1231 after [expr {[clock seconds] - $start}] s"
        exit 3
    }
    puts "ECO route attempt $::env(ECO_ATTEMPT): detailed route took [expr {[clock seconds] - $start}] s on [thread_count] threads"
    set markers 0
    if {[file exists $reports/eco_drc.rpt]} {
        set channel [open $reports/eco_drc.rpt]
        set markers [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    puts "ECO $markers router markers"
    check_antennas -report_file $reports/eco_antennas.rpt
    write_db $results/8_2_routed.odb
    exit 0
}

# CORNERS
# Sign-off judges setup and hold at the slow, typical and fast corners, so the ECO loads all three: the slow corner's
# Liberty comes from the setup, the fast and typical ones go beside it, and the macros' typical views serve every
# corner. The kit's fast and typical RVT libraries give XOR2, XNOR2 and HAxp5 timing groups that the slow one lacks,
# and OpenSTA warns of each on every read.
suppress_message STA 1111
foreach corner {FF TT} {
    foreach vt $vts {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
}
set corner_libraries [dict create slow {} typ {} fast {}]
foreach library [get_libs *] {
    set name [get_name $library]
    foreach {corner others} {slow {*_FF_* *_TT_*} typ {*_FF_* *_SS_*} fast {*_SS_* *_TT_*}} {
        if {![string match [lindex $others 0] $name] && ![string match [lindex $others 1] $name]} {
            dict lappend corner_libraries $corner $name
        }
    }
}
set scenes {slow typ fast}
foreach scene $scenes {
    define_scene $scene -mode default -liberty [dict get $corner_libraries $scene]
}

read_db [expr {$step eq "edit" ? "$results/8_route.odb" : "$results/8_2_routed.odb"}]
set block [ord::get_db_block]

# MODES
# Both modes' SDCs cannot share a session: the second one's port delays clash with the reference pins of the first's
# (a port keeps an input delay with a reference pin that OpenSTA cannot replace), and with only modes of their own the
# functional scenes came out unconstrained. As in the earlier stages, the functional SDC is read with scan_en free,
# so that the QN-to-SI steps of shift are timed for hold with the functional paths. Shift's setup at 10 ns is not at
# risk.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_scenes {label} {
    set worst {}
    foreach scene $::scenes {
        set found [sta::find_scene $scene]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $found max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $found min]]
        puts [format "ECO %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene $label \
            $setup [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
            $hold [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
        lappend worst $setup $hold
    }
    return [tcl::mathfunc::min {*}$worst]
}

# PORT REGISTERS
# Sign-off holds the registers on port paths within 5% of the period (47.05 ps) of the mean clock arrival at every
# corner. The tree builder can hang a register on a branch net instead of a leaf, a leaf buffer's delay early: after
# run 6's tree, u_r_in.input_beat_q[310]_reg sat 37.4 ps ahead of the mean at SS, with every other port register
# within 21 ps. A port register more than 20 ps early at SS gets a clock buffer of its own beside it.
source [file dirname [info script]]/port_registers.tcl

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

proc port_register_offsets {block} {
    set arrivals [dict create]
    set sums [dict create]
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
        dict set arrivals [$inst getName] [list $clock $arrival]
        if {![dict exists $sums $clock]} {
            dict set sums $clock 0.0
        }
        dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
        dict incr counts $clock
    }
    set offsets [dict create]
    foreach name [port_registers $block] {
        if {![dict exists $arrivals $name]} continue
        lassign [dict get $arrivals $name] clock arrival
        dict set offsets $name [expr {$arrival - [dict get $sums $clock] / [dict get $counts $clock]}]
    }
    return $offsets
}

proc report_port_registers {block label} {
    set offsets [port_register_offsets $block]
    set sorted [lsort -real -stride 2 -index 1 $offsets]
    puts [format "ECO %s: %d port registers at SS, from %.1f ps (%s) to %+.1f ps (%s) of their clock's mean" $label \
        [dict size $offsets] [lindex $sorted 1] [string map {\\ {}} [lindex $sorted 0]] \
        [lindex $sorted end] [string map {\\ {}} [lindex $sorted end-1]]]
    return $offsets
}

# REPORT STEP
# The routed database is written first, since extract_parasitics drops the router's patches.
if {$step eq "report"} {
    global_connect
    set unconnected [unconnected_supply_pins $block]
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
    }
    write_db $results/8_2_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/8_2_eco.spef
    foreach scene $scenes {
        read_spef -corner $scene $results/8_2_eco.spef
    }
    report_scenes "after the ECO"
    report_port_registers $block "after the ECO"
    puts "ECO after the ECO: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance violations"
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $reports/eco_setup.txt
    report_checks -path_delay min -scenes {fast typ} -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $reports/eco_hold.txt
    exit 0
}

# EDIT STEP
# The routed parasitics come from their own session (extract.tcl), since extract_parasitics drops the router's
# patches, and a detailed route after it in the same session found 1.5 million markers in run 5.
foreach scene $scenes {
    read_spef -corner $scene $results/8_route.spef
}

# ROUTED TIMING
set worst [report_scenes "routed"]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO routed: $electrical slew and capacitance violations"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/eco_setup_before.txt
report_checks -path_delay min -scenes {fast typ} -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/eco_hold_before.txt

set early_registers {}
dict for {name offset} [report_port_registers $block "routed"] {
    if {$offset < -20.0} {
        lappend early_registers $name
    }
}

# REPAIR
# With a timing miss at either corner, or a slew or capacitance violation, the design is repaired on the extracted
# parasitics. Only the new and changed cells may move in legalisation, and each net whose pins changed or moved
# loses its wires and is routed again, globally and in detail; every other wire stays as it is.
if {$::env(ECO_REPAIR) && ($worst < 0.0 || $electrical > 0 || [llength $early_registers])} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set net_pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    global_route -start_incremental
    foreach name $early_registers {
        set register [$block findInst $name]
        set clock_pin [$register findITerm CLK]
        set branch [$clock_pin getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "clock_port_[$register getId]"]
        set leaf [odb::dbNet_create $block "clock_port_[$register getId]"]
        $leaf setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $branch
        [$buffer findITerm Y] connect $leaf
        $clock_pin connect $leaf
        $buffer setLocation {*}[$register getLocation]
        $buffer setPlacementStatus PLACED
        puts "ECO [string map {\\ {}} $name]: a clock buffer of its own on [$branch getName]"
    }
    repair_design
    repair_timing -setup -skip_pin_swap -setup_margin 5
    repair_hold 4 5
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO $changed cells new, resized or moved; [dict size $touched] nets routed again"
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    write_db $results/8_2_edit.odb
    puts "ECO edit written; the detailed route follows in a session of its own"
} else {
    puts "ECO no repair (ECO_REPAIR $::env(ECO_REPAIR))"
    write_db $results/8_2_eco.odb
}
