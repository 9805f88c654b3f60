source [file dirname [info script]]/setup.tcl

read_db $results/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK
# Each scan flop is traced from its clock pin back through the clock gates to a clock port. Flops behind different
# gates of one clock share chains, because scan_en opens every gate in shift.
set synchronisers [read_synchronisers $results/1_synth_synchronisers.txt]

proc clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops [dict create clk {} pclk {}]
set other {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[in_synchroniser $name $synchronisers]} {
        error "synchroniser flop $name is a scan flop"
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        lappend other $name
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
        lappend other $name
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $other]} {
    error "[llength $other] scan flops are neither rising-edge nor on clk or pclk, first [lindex $other 0]"
}
puts "SCAN [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops pclk]] on pclk"

# CHAIN ORDER
# A chain takes its flops band by band, four rows to a band, eastward and westward in turn. The clk flops are cut
# into seven columns of equal count, and each chain runs down the west half of its column and back up the east half,
# so that both of its ends lie near the scan pins on the north edge.
set band 1.08

proc by_bands {flops band downward} {
    set bands [dict create]
    foreach flop $flops {
        set row [expr {int(floor([lindex $flop 2] / $band))}]
        dict lappend bands $row $flop
    }
    set rows [lsort -integer [dict keys $bands]]
    if {$downward} {
        set rows [lreverse $rows]
    }
    set order {}
    set eastward 1
    foreach row $rows {
        set members [lsort -real -index 1 [dict get $bands $row]]
        if {!$eastward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set eastward [expr {!$eastward}]
    }
    return $order
}

set clk_chains 7
set clk_flops [lsort -real -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last [expr {($chain + 1) * $count / $clk_chains - 1}]
    set column [lrange $clk_flops $first $last]
    set middle [expr {[llength $column] / 2}]
    set west [lrange $column 0 [expr {$middle - 1}]]
    set east [lrange $column $middle end]
    lappend chains [concat [by_bands $west $band 1] [by_bands $east $band 0]]
}
lappend chains [by_bands [lsort -real -index 1 [dict get $flops pclk]] $band 1]

# STITCHING
# SI of each flop leaves the flop's own D and takes the QN of the flop before it, so every stage inverts. The tie at
# the port buffer of scan_out gives way to an AND gate of the last QN and scan_en, so that scan_out stays low in
# functional operation, as the RTL's tie does, rather than carry a flop that has no reset.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set lengths {}
set chain_list [open $results/scan_chains.txt w]
puts $chain_list "# chain clock length, then one flop a line from scan_in to scan_out"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set clock [expr {$chain < $clk_chains ? "clk" : "pclk"}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    puts $chain_list "chain $chain $clock [llength $members]"
    set index 0
    foreach flop $members {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
            $output connect $net
        }
        set previous [$output getNet]
        puts $chain_list [string map {\\ {}} [$inst getName]]
        incr index
    }

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || [$port_buffer findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    set tie [$buffer_input getNet]
    set suffix [lindex [split [[$port_buffer getMaster] getName] _] end]
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$suffix] "scan_out_gate_$chain"]
    $gate setLocation {*}[$port_buffer getLocation]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $buffer_input disconnect
    $buffer_input connect $gated
    if {[llength [$tie getITerms]] == 1} {
        set tie_cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie
    }
    lappend lengths [llength $members]
}
close $chain_list
puts "SCAN chain lengths [join $lengths { }]"

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, which leaves its net of some 20,000 pins to the repair. Lifted here,
# the net is buffered like any other.
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
set unconnected [unconnected_supply_pins $block]
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}
puts "SCAN scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins after buffering"

write_db $results/6_stitch.odb
