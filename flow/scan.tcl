source [file dirname [info script]]/setup.tcl

read_db $results/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop but those in the synchronisers, which synthesis lists by module, becomes its scan twin of the same drive
# and threshold: DFFHQN to SDFH and DFFLQN to SDFL. Like the flops that they replace, the twins have only QN, so the
# chains that are stitched later invert at every stage. Until then SE takes scan_en and SI takes the flop's own D,
# which keeps the function in both modes and gives shift mode real paths to time.
set synchronisers [read_synchronisers $results/1_synth_synchronisers.txt]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

set replaced 0
set kept {}
set foreign {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|DFFASR)} $master]} continue
    if {[in_synchroniser $name $synchronisers]} {
        lappend kept "$name $master"
        continue
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
        if {![string match SDF* $master]} {
            lappend foreign "$name $master"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets D]
    incr replaced
}

puts "SCAN replaced $replaced flops, kept [llength $kept] synchroniser flops"
foreach entry $kept {
    puts "SCAN kept $entry"
}
if {[llength $foreign]} {
    error "[llength $foreign] flops have no scan twin, first [lindex $foreign 0]"
}

global_connect
set unconnected [unconnected_supply_pins $block]
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

write_db $results/4_scan.odb
