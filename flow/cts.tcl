source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/hold_repair.tcl

# FAST CORNER
# The slow corner's Liberty is read by the setup, and the fast corner's goes beside it. Both scenes share the macros'
# typical views.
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

read_db $results/6_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Shift paths from QN to SI are timed and repaired with the functional ones, so scan_en stays free in the flow.
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and M5, which carries most of the tree, has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers that they talk to.
# Their clock pins leave the net for the build, and join the register tree afterwards.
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
    -sink_clustering_enable -repair_clock_nets

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK PIN SLEW
# A few leaves of the tree, and clock gates that drive their registers directly, leave slews near 120 ps at the slow
# corner. Their drivers are sized up until every clock pin is under 50 ps there, before the branches are balanced.
set stronger {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|BUF)} [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![sta::is_clock $pin] || [get_property $pin slew_max_rise] <= 50.0} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    dict set drivers [[$other getInst] getName] [$other getInst]
                }
            }
        }
    }
    set resized 0
    dict for {name driver} $drivers {
        set master [[$driver getMaster] getName]
        if {[dict exists $stronger $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
            incr resized
        }
    }
    puts "CTS slew round $round: [dict size $drivers] drivers of slow clock pins, $resized sized up"
    if {!$resized} break
    detailed_placement
    estimate_parasitics -placement
}

# FAR SINKS
# Where placement left a few registers of a branch far from the rest, as the gather unit's read identifiers lie
# 130 um from the other registers of their gate, the leaf's long wire leaves them over 100 ps of slew whatever its
# driver. The registers over 50 ps on one net move to a buffer of their own at their centre.
set far_buffer BUFx8_ASAP7_75t_L
set slow_sinks [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[get_property [sta::find_pin "[$inst getName]/CLK"] slew_max_rise] <= 50.0} continue
    dict lappend slow_sinks [[$iterm getNet] getName] $iterm
}
set far_count 0
dict for {net_name iterms} $slow_sinks {
    set net [$block findNet $net_name]
    if {[llength $iterms] == [llength [$net getITerms]] - 1} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name far_clock_buffer_$far_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $far_buffer] $name]
    set output [odb::dbNet_create $block far_clock_$far_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    puts "CTS [llength $iterms] far registers of $net_name on a buffer of their own"
    incr far_count
}
if {$far_count} {
    detailed_placement
    estimate_parasitics -placement
}

# BALANCE OF GATED BRANCHES
# The tree builder leaves each clock gate's registers within a few picoseconds of one another, but the branches
# themselves spread over about 100 ps at the slow corner, and the ungated registers sit among them. Each branch that
# arrives early gets buffers ahead of its gate, or ahead of the ungated part of the tree, toward the latest branch's
# mean arrival at the slow corner. A round adds no more buffers than the gap holds, and four rounds brought the
# spread of the branch means from 109 to 30 ps.
set delay_cell BUFx4_ASAP7_75t_L
set buffer_delay 30.0

proc branch_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list root [$net getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$driver getName]]
        }
        if {![string match BUF* $master]} {
            return [list none $master]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list none ""]
}

# The nets nearest the root whose subtree holds ungated registers and no gate.
proc ungated_tops {net} {
    set has_gate 0
    set has_register 0
    set tops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set has_gate 1
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [ungated_tops $output] gate register below
            set has_gate [expr {$has_gate || $gate}]
            set has_register [expr {$has_register || $register}]
            lappend tops {*}$below
        } else {
            set has_register 1
        }
    }
    if {!$has_gate && $has_register} {
        return [list 0 1 [list $net]]
    }
    return [list $has_gate $has_register $tops]
}

# A delay buffer goes ahead of one gate's clock pin, or ahead of every load of a net.
proc add_delay {block cell target name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {[string match *dbITerm* $target]} {
        set source [$target getNet]
        set loads [list $target]
        lassign [[$target getInst] getLocation] x y
    } else {
        set source $target
        set loads {}
        foreach iterm [$target getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [[[lindex $loads 0] getInst] getLocation] x y
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set clock_net [[$block findBTerm clk] getNet]
lassign [ungated_tops $clock_net] -> -> ungated_nets
if {![llength $ungated_nets]} {
    error "no part of the clk tree holds ungated registers alone"
}
puts "CTS ungated registers below [join [lmap net $ungated_nets {$net getName}] {, }]"
set inserted 0
for {set round 0} {$round < 4} {incr round} {
    set arrivals [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [branch_of [[$inst findITerm CLK] getNet]] kind name
        if {$kind eq "root" && $name ne [$clock_net getName]} continue
        if {$kind eq "none"} {
            error "the clock of [$inst getName] comes through $name, neither a buffer nor a clock gate"
        }
        dict lappend arrivals [list $kind $name] [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    }
    set means [dict map {branch times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "CTS balance round %d: branch means %.1f to %.1f ps" $round $earliest $latest]
    if {$latest - $earliest < 8.0} break
    dict for {branch mean} $means {
        set count [expr {int(floor(($latest - $mean) / $buffer_delay))}]
        if {$count < 1} continue
        lassign $branch kind name
        if {$kind eq "gate"} {
            set targets [list [[$block findInst $name] findITerm CLK]]
        } else {
            set targets $ungated_nets
        }
        foreach target $targets {
            for {set k 0} {$k < $count} {incr k} {
                add_delay $block $delay_cell $target clock_delay_$inserted
                incr inserted
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "CTS balance inserted $inserted delay buffers"

# MACRO CLOCKS
# Each macro clock pin gets a buffer of its own beside the pin, since the pin carries 25 fF and a leaf of the tree
# 30 um away gave it 370 ps of slew. The buffer takes its input from the register tree at the net whose arrival puts
# the macro's clock a little ahead of the registers' mean at the slow corner. The macros need 50 ps of hold on every
# input and give their read data 218 ps after the clock, so an early clock serves both their hold and their read
# paths; their write inputs come straight from registers and have most of the cycle.
set macro_lead 40.0
set macro_buffer BUFx12_ASAP7_75t_L
set macro_buffer_delay 25.0

proc tree_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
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

proc register_mean {block clock_net} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        lassign [branch_of $clock] kind name
        if {$kind eq "root" && $name ne [$clock_net getName]} continue
        set sum [expr {$sum + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Within 15 ps of the target arrival, the tap nearest the point; else the one nearest the target in time.
proc nearest_tap {taps target point_x point_y} {
    set best ""
    set best_cost 0
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
        set miss [expr {abs($arrival - $target)}]
        set cost [expr {$miss <= 15.0 ? $distance : 1e12 + $miss}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

set mean [register_mean $block $clock_net]
set target [expr {$mean - $macro_lead - $macro_buffer_delay}]
# Buffers of the ungated register tree, by the arrival at their outputs.
set taps {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lassign [branch_of $output] kind name
    if {$kind ne "root" || $name ne [$clock_net getName]} continue
    lassign [$inst getLocation] x y
    lappend taps [list $output [get_property [sta::find_pin "[$inst getName]/Y"] arrival_max_rise] $x $y]
}
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm source
    lassign [branch_of $source] kind name
    if {$kind ne "root" || $name ne [$clock_net getName]} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] was not on clk"
    }
    set macro [$iterm getInst]
    set macro_box [$macro getBBox]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [nearest_tap $taps $target $pin_x $pin_y] net arrival
    set name macro_clock_buffer_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $name]
    set buffered [odb::dbNet_create $block macro_clock_$index]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
    set width [[$buffer getMaster] getWidth]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $width - $dbu}]
    } else {
        set x [expr {[$macro_box xMax] + $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "CTS %s/%s: own buffer from %s (%.1f ps at its output, target %.1f ps)" \
        [string map {\\ {}} [$macro getName]] [[$iterm getMTerm] getName] [$net getName] $arrival $target]
    incr index
}
detailed_placement
estimate_parasitics -placement

# EARLIER WRITE CLOCKS
# The macros hold each input 50 ps after their clock, and the buffers' own delay leaves the 40 ps lead above at
# between -2 and +28 ps at the slow corner. In run 8 the macro inputs took 3,659 hold buffers, 3,615 of them on the
# banks' write data and address pins and the index SRAM's data pins, while the banks' write inputs had 534 ps or more
# of setup slack at the slow corner. A clock pin whose inputs have setup slack to spare moves to an earlier tap, by the
# slack less a reserve of 120 ps for the routes, and by at most 130 ps. The register file's write pins start with w
# and its read pins with r; a single-port macro's clk takes all its inputs.
set write_lead_limit 130.0
set setup_reserve 120.0
proc clocked_inputs {iterm} {
    set clock_pin [[$iterm getMTerm] getName]
    set inputs {}
    foreach other [[$iterm getInst] getITerms] {
        if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
        set name [[$other getMTerm] getName]
        if {$name in {clk rclk wclk}} continue
        if {$clock_pin eq "clk" || [string index $name 0] eq [string index $clock_pin 0]} {
            lappend inputs $other
        }
    }
    return $inputs
}
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm
    set macro_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set slack 1e9
    foreach input [clocked_inputs $iterm] {
        set slack [expr {min($slack, [get_property [sta::find_pin "$macro_name/[[$input getMTerm] getName]"] slack_max])}]
    }
    set lead [expr {min($write_lead_limit, $slack - $setup_reserve)}]
    set buffer [$block findInst macro_clock_buffer_$index]
    incr index
    if {$lead <= $macro_lead + 10.0} continue
    set input [$buffer findITerm A]
    set tap_arrival [get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise]
    set pin_arrival [get_property [sta::find_pin "$macro_name/$pin_name"] arrival_max_rise]
    set wanted [expr {$mean - $lead - ($pin_arrival - $tap_arrival)}]
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [nearest_tap $taps $wanted $buffer_x $buffer_y] net arrival
    $input disconnect
    $input connect $net
    puts [format "CTS %s/%s: setup slack %.1f ps on its inputs, lead %.1f ps, tap %s (%.1f ps, wanted %.1f ps)" \
        [string map {\\ {}} $macro_name] $pin_name $slack $lead [$net getName] $arrival $wanted]
}
estimate_parasitics -placement
foreach entry $macro_clocks {
    lassign $entry iterm
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts [format "CTS %s/%s arrives at %.1f ps, slew %.1f ps, registers' mean %.1f ps (slow corner)" \
        [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] $mean]
}


# CHAIN ORDER BY LEAF
# Stitched by location alone, neighbouring flops on a chain often hang on different leaves and branches of the
# tree, and every such step from QN to SI needs hold buffers: in the first run 10,488 of 14,282. Each chain keeps
# its flops and its ends, and takes them again leaf by leaf: the leaves in the order of their flops' mean place on
# the old chain, and the flops of one leaf in their old order.
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
            set found [chain_next [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Where a chain starts: the driver of its first flop's scan input, or that flop where the port drives it directly.
proc chain_head_point {block chain first} {
    set net [[$first findITerm SI] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return [$first getLocation]
}

# LONG STEPS
# A step that stays long after the reordering is driven by a buffer beside its source flop, so that the long wire
# neither loads the flop's functional net nor leaves the scan input with a slow edge.
set step_limit 20.0
set step_buffer BUFx2_ASAP7_75t_R
set step_buffers 0
set step_lengths {}
proc buffer_step {block source flop index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::step_buffer] scan_step_buffer_$index]
    set net [odb::dbNet_create $block scan_step_$index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    return $net
}

# Clock nets from a leaf up to its port, and the arrival at the deepest net that two leaves share.
proc clock_ancestors {net} {
    set nets {}
    for {set depth 0} {$depth < 64} {incr depth} {
        lappend nets [$net getName]
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}

proc net_arrival {block name} {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return 0.0
}

proc shared_arrival {first second} {
    global ancestors arrivals block
    foreach leaf [list $first $second] {
        if {![dict exists $ancestors $leaf]} {
            dict set ancestors $leaf [clock_ancestors [$block findNet $leaf]]
        }
    }
    set above [dict get $ancestors $second]
    foreach name [dict get $ancestors $first] {
        if {$name in $above} {
            if {![dict exists $arrivals $name]} {
                dict set arrivals $name [net_arrival $block $name]
            }
            return [dict get $arrivals $name]
        }
    }
    return 0.0
}
set ancestors [dict create]
set arrivals [dict create]

set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set chain_file [open $results/7_scan_chains.txt w]
puts $chain_file "# chain clock length, then one flop a line from scan_in to scan_out, ordered by clock leaf"
set steps_before 0
set steps_after 0
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set first [chain_next $head]
    if {$first eq ""} {
        error "scan_in\[$chain\] reaches no scan flop"
    }
    set head [[$first findITerm SI] getNet]
    set members {}
    set seen [dict create]
    set inst $first
    while {$inst ne ""} {
        if {[dict exists $seen [$inst getName]]} {
            error "chain $chain loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend members $inst
        set inst [chain_next [[$inst findITerm QN] getNet]]
    }
    # The gate ahead of the port buffer of scan_out, whose input the last QN drives.
    set port_gate [$block findInst "scan_out_gate_$chain"]
    if {$port_gate eq "NULL"} {
        error "scan_out\[$chain\] has no gate"
    }
    set leaves [dict create]
    set position 0
    set previous_leaf ""
    foreach inst $members {
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf ne $previous_leaf} {
            incr steps_before
        }
        set previous_leaf $leaf
        dict lappend leaves [$leaf getName] [list $position $inst]
        incr position
    }
    # The first leaf is the one nearest the chain's head. Each later leaf is the one that shares the longest stretch of
    # the tree with the leaf before it, and among those within 5 ps of it the nearest, so that a step from one leaf to
    # the next crosses as little of the tree as the chain allows. The derates of the unshared part are what a step
    # between leaves pays in hold: in run 8, 91% of the 2,461 steps between gated leaves took hold buffers.
    # The flops of a leaf are taken from the previous flop to the nearest one left.
    lassign [chain_head_point $block $chain $first] at_x at_y
    set order {}
    set remaining [dict keys $leaves]
    set previous_leaf ""
    while {[llength $remaining]} {
        set candidates {}
        foreach leaf $remaining {
            set flops [lmap flop [dict get $leaves $leaf] {lindex $flop 1}]
            lassign [centre_of $flops] x y
            set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
            set shared [expr {$previous_leaf eq "" ? 0.0 : [shared_arrival $previous_leaf $leaf]}]
            lappend candidates [list $leaf $shared $distance]
        }
        set longest [tcl::mathfunc::max {*}[lmap candidate $candidates {lindex $candidate 1}]]
        set best ""
        set best_distance 0
        foreach candidate $candidates {
            lassign $candidate leaf shared distance
            if {$shared < $longest - 5.0} continue
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set previous_leaf $best
        set remaining [lsearch -all -inline -not -exact $remaining $best]
        set flops [lmap flop [dict get $leaves $best] {lindex $flop 1}]
        while {[llength $flops]} {
            set nearest 0
            set nearest_distance 0
            for {set k 0} {$k < [llength $flops]} {incr k} {
                lassign [[lindex $flops $k] getLocation] x y
                set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                if {$k == 0 || $distance < $nearest_distance} {
                    set nearest $k
                    set nearest_distance $distance
                }
            }
            set inst [lindex $flops $nearest]
            lappend order $inst
            lassign [$inst getLocation] at_x at_y
            set flops [lreplace $flops $nearest $nearest]
        }
    }
    set steps_after [expr {$steps_after + [dict size $leaves]}]
    set clock [lindex [branch_of [[[lindex $order 0] findITerm CLK] getNet]] 1]
    puts $chain_file "chain $chain $clock [llength $order]"
    set previous $head
    set previous_inst ""
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        if {$previous_inst ne ""} {
            lassign [$previous_inst getLocation] from_x from_y
            lassign [$inst getLocation] to_x to_y
            set length [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
            lappend step_lengths $length
            if {$length > $step_limit} {
                set previous [buffer_step $block $previous $previous_inst $step_buffers]
                incr step_buffers
            }
        }
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_inst $inst
        puts $chain_file [string map {\\ {}} [$inst getName]]
    }
    set gate_input [$port_gate findITerm A]
    $gate_input disconnect
    $gate_input connect $previous
    incr total [llength $order]
}
close $chain_file
# Buffers that carried only the old chain's steps are left without loads.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}
set step_lengths [lsort -real $step_lengths]
puts [format "CTS scan steps %d, median %.1f um, longest %.1f um, %d over %.0f um on a buffer of their own" \
    [llength $step_lengths] [lindex $step_lengths [expr {[llength $step_lengths] / 2}]] [lindex $step_lengths end] \
    $step_buffers $step_limit]
puts "CTS chains reordered by leaf: $total flops, changes of leaf along the chains $steps_before before and $steps_after after; $removed unloaded buffers removed"

# REPAIR OF THE NEW STEPS
# A step from QN to SI can be long after the reordering: in run 5, 112 SI pins were over the kit's 320 ps of slew
# at sign-off. Slew and capacitance are repaired before timing, with a fifth in hand for the routed wires.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# PORT BUDGETS ON THE TREE
# The SDC read again measures the mean clock arrival of the built tree, and the port budgets take it as reference.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -scenes slow > $reports/cts_skew_before_repair.txt
report_clock_skew -hold -scenes fast >> $reports/cts_skew_before_repair.txt
file delete $reports/cts_skew.txt $reports/cts_latency.txt
report_worst_slack -max
report_worst_slack -min
report_tns -max

source [file dirname [info script]]/port_registers.tcl

# USEFUL SKEW
# The index packer's row register ends the worst setup paths at the slow corner (run 8: -32.3 ps at the global
# route, a queue pointer bit through the rotator to the row bits), while its own paths into the index SRAM have over
# 400 ps to spare. A gated branch whose registers miss a setup target of 40 ps on their inputs, and whose outputs have
# room, gets delay buffers ahead of its gate: as many as the shortfall needs, no more than the outputs' slack less a
# reserve of 100 ps allows, and at most three. Branches with port registers keep their place, since the port budgets
# count from the mean arrival.
set skew_target 40.0
set skew_reserve 100.0
set skew_limit 3
set on_ports [dict create]
foreach name [port_registers $block] {
    dict set on_ports $name 1
}
set inputs_slack [dict create]
set outputs_slack [dict create]
set with_ports [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [branch_of [[$inst findITerm CLK] getNet]] kind gate
    if {$kind ne "gate"} continue
    set name [$inst getName]
    if {[dict exists $on_ports $name]} {
        dict set with_ports $gate 1
    }
    set input [get_property [sta::find_pin "$name/D"] slack_max]
    set output [get_property [sta::find_pin "$name/QN"] slack_max]
    if {![dict exists $inputs_slack $gate] || $input < [dict get $inputs_slack $gate]} {
        dict set inputs_slack $gate $input
    }
    if {![dict exists $outputs_slack $gate] || $output < [dict get $outputs_slack $gate]} {
        dict set outputs_slack $gate $output
    }
}
set skewed 0
dict for {gate input} $inputs_slack {
    if {$input >= $skew_target || [dict exists $with_ports $gate]} continue
    set output [dict get $outputs_slack $gate]
    set count [expr {min($skew_limit, int(ceil(($skew_target - $input) / $buffer_delay)), int(floor(($output - $skew_reserve) / $buffer_delay)))}]
    if {$count < 1} continue
    for {set k 0} {$k < $count} {incr k} {
        add_delay $block $delay_cell [[$block findInst $gate] findITerm CLK] clock_skew_$skewed
        incr skewed
    }
    puts [format "CTS useful skew: %d delay buffers ahead of %s (inputs %.1f ps, outputs %.1f ps)" $count \
        [string map {\\ {}} $gate] $input $output]
}
if {$skewed} {
    detailed_placement
    estimate_parasitics -placement
}

# TIMING REPAIR
# Setup and hold are repaired at both corners. In the first run, setup lost 60 ps from these estimates to the global
# route's wires, so setup is repaired with a margin of 30 ps here. A step from QN to SI on one leaf has about 8 ps
# more than it needs at the fast corner, and a margin of 10 ps put buffers on most of them, so the hold margin is
# 5 ps. What the routes take beyond it (run 5: -9.3 ps on the global route) is repaired on the global route and in
# the ECO.
set buffers_before [llength [$block getInsts]]
repair_timing -setup -skip_pin_swap -setup_margin 30
repair_hold 5 30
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
foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene >> $reports/cts_skew.txt
    report_clock_skew -hold -scenes $scene >> $reports/cts_skew.txt
    report_clock_latency -scenes $scene >> $reports/cts_latency.txt
}

write_db $results/7_cts.odb

# CLOCK PINS AND PORT REGISTERS
# The specification's clock-pin slew is 60 ps at the typical corner, and the slow corner's slew bounds it. Sign-off
# holds port registers within 5% of the period (47.05 ps) of the mean register arrival. Both are read here at the slow
# corner.
set slews {}
set register_arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {CLK clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
        set pin [sta::find_pin "[$inst getName]/$pin_name"]
        lappend slews [list [get_property $pin slew_max_rise] "[$inst getName]/$pin_name"]
        if {[string match SDF* [$master getName]]} {
            lassign [branch_of [$iterm getNet]] kind root
            set clock [expr {$kind eq "root" && $root eq "pclk" ? "pclk" : "clk"}]
            dict set register_arrivals [$inst getName] [list $clock [get_property $pin arrival_max_rise]]
        }
    }
}
set slews [lsort -real -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > 60.0} {
        incr over
    }
}
puts [format "CTS clock pins %d, slew at the slow corner up to %.1f ps (%s), %d over 60 ps" [llength $slews] \
    [lindex $slews end 0] [string map {\\ {}} [lindex $slews end 1]] $over]

set sums [dict create clk 0.0 pclk 0.0]
set counts [dict create clk 0 pclk 0]
dict for {name entry} $register_arrivals {
    lassign $entry clock arrival
    dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
    dict incr counts $clock
}
set farthest 0.0
set farthest_name ""
set port_flops 0
foreach name [port_registers $block] {
    if {![dict exists $register_arrivals $name]} continue
    lassign [dict get $register_arrivals $name] clock arrival
    incr port_flops
    set offset [expr {abs($arrival - [dict get $sums $clock] / [dict get $counts $clock])}]
    if {$offset > $farthest} {
        set farthest $offset
        set farthest_name $name
    }
}
puts [format "CTS register arrival means %.1f ps on clk and %.1f ps on pclk at the slow corner; %d port registers, the farthest %.1f ps off its mean (%s)" \
    [expr {[dict get $sums clk] / [dict get $counts clk]}] [expr {[dict get $sums pclk] / [dict get $counts pclk]}] \
    $port_flops $farthest [string map {\\ {}} $farthest_name]]
