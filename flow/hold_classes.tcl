foreach name {HOLD_CLASSES_ODB HOLD_CLASSES_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL hold_classes: $name is not set"
        exit 1
    }
}
if {![file readable $::env(HOLD_CLASSES_ODB)]} {
    puts "FAIL hold_classes: cannot read $::env(HOLD_CLASSES_ODB)"
    exit 1
}
read_db $::env(HOLD_CLASSES_ODB)
set block [ord::get_db_block]

# NETLIST WALKS
# Hold buffers are the repair's hold<N> cells. A chain of them can pass through the netlist's own buffers and
# inverters (port buffers, inverters of synthesis), so every buffer and inverter is walked through in both directions.
proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB[1-4]xp67)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The driver of a net: an output pin, an input port, or "" when undriven.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Back through buffers and inverters to the driver that feeds them, with the hold buffers passed on the way.
proc source_of {net} {
    set holds 0
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return [list $driver $holds]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $driver $holds]
        }
        if {[is_hold $inst]} {
            incr holds
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no driver found within 200 buffers back from [$net getName]"
}

# Forward through buffers and inverters to the input pins and output ports where the chain ends.
proc ends_of {net} {
    set ends {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend ends $iterm
            }
        }
    }
    return $ends
}

# Registers, macros, clock gates and output ports that a logic gate's output reaches through combinational cells.
proc cone_ends {inst} {
    set ends {}
    set seen [dict create]
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock] || [is_flop $load] || [string match ICG* [$master getName]]} {
                lappend ends $iterm
                continue
            }
            foreach other [$load getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return $ends
}

# The clock gate or clock port above a register's clock net, as in flow/cts.tcl.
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

proc pin_name {pin} {
    if {[string match *dbBTerm* $pin]} {
        return [$pin getName]
    }
    return [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

# CLASS OF AN ENDPOINT
# A class key begins with its letter.
proc register_class {iterm driver} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set driver_is_port [expr {$driver ne "" && [string match *dbBTerm* $driver]}]
    if {$pin eq "SI"} {
        if {$driver_is_port} {
            return "c scan chain head"
        }
        if {$driver eq "" || ![is_flop [$driver getInst]]} {
            return "h SI pin fed from logic"
        }
        set launch_clock [[[$driver getInst] findITerm CLK] getNet]
        set capture_clock [[$inst findITerm CLK] getNet]
        if {$launch_clock eq $capture_clock} {
            return "a scan step on one leaf"
        }
        if {[lindex [branch_of $launch_clock] 0] eq "gate" || [lindex [branch_of $capture_clock] 0] eq "gate"} {
            return "b scan step across leaves, gated"
        }
        return "b scan step across leaves, ungated"
    }
    if {$driver_is_port} {
        return [port_class $driver]
    }
    if {$pin ne "D"} {
        return "h register pin $pin"
    }
    lassign [branch_of [[$inst findITerm CLK] getNet]] kind name
    if {$kind eq "gate"} {
        return "d D pin behind a clock gate of [lindex [split $name .] 0]"
    }
    if {$kind eq "root"} {
        return "e D pin on an ungated leaf of $name"
    }
    error "the clock of [pin_name $iterm] comes through $name, neither a buffer nor a clock gate"
}

proc port_class {bterm} {
    regsub {\[[0-9]+\]$} [$bterm getName] {} bus
    return "f input port path from $bus"
}

# The class of a pin where a chain ends, given the driver that feeds the chain, and whether the pin is a logic
# gate's input. Such a chain takes the class of the registers and macros behind the gate.
proc end_class {pin driver} {
    if {[string match *dbBTerm* $pin]} {
        return [list "h output port" 0]
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[is_flop $inst]} {
        return [list [register_class $pin $driver] 0]
    }
    if {$driver ne "" && [string match *dbBTerm* $driver]} {
        return [list [port_class $driver] 0]
    }
    if {[$master isBlock]} {
        regsub {\[[0-9]+\]$} [[$pin getMTerm] getName] {} bus
        return [list "g macro input [$master getName] $bus" 0]
    }
    if {[string match ICG* [$master getName]]} {
        return [list "h clock gate [[$pin getMTerm] getName] pin" 0]
    }
    set classes {}
    foreach end [cone_ends $inst] {
        lappend classes [lindex [end_class $end ""] 0]
    }
    set classes [lsort -unique $classes]
    if {[llength $classes] == 1} {
        return [list [lindex $classes 0] 1]
    }
    return [list "h logic gate reaching [join [lsort -unique [lmap class $classes {string index $class 0}]] +]" 1]
}

# Several keys of one letter.
set several {
    b "b scan step across leaves, gated and ungated"
    d "d D pin behind clock gates of several units"
    e "e D pin on ungated leaves of clk and pclk"
    f "f input port paths from several ports"
    g "g macro inputs of several kinds"
    h "h several of the above"
}

# ENDPOINTS OF THE HOLD BUFFERS
# Each end pin is classified once, with the hold buffers on its chain back to the driver.
set end_data [dict create]
set buffer_class [dict create]
set hold_count 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr hold_count
    set classes {}
    foreach pin [ends_of [[$inst findITerm Y] getNet]] {
        if {![dict exists $end_data $pin]} {
            lassign [source_of [$pin getNet]] driver holds
            dict set end_data $pin [list {*}[end_class $pin $driver] $holds]
        }
        lappend classes [lindex [dict get $end_data $pin] 0]
    }
    set classes [lsort -unique $classes]
    set letters [lsort -unique [lmap class $classes {string index $class 0}]]
    if {![llength $classes]} {
        set class "h no load"
    } elseif {[llength $classes] == 1} {
        set class [lindex $classes 0]
    } elseif {[llength $letters] == 1} {
        set class [dict get $several $letters]
    } else {
        set class "mixed [join $letters +]"
    }
    dict incr buffer_class $class
}
if {!$hold_count} {
    puts "FAIL hold_classes: $::env(HOLD_CLASSES_ODB) has no hold buffers"
    exit 1
}

# SCAN STEPS
# Every SI pin fed from a register's QN through buffers and inverters alone is a step, with or without hold buffers.
set steps [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] eq "NULL"} continue
    lassign [source_of [$iterm getNet]] driver holds
    set class [register_class $iterm $driver]
    if {[string index $class 0] ni {a b}} continue
    dict incr steps "$class total"
    if {$holds} {
        dict incr steps "$class buffered"
    }
}

# TABLE
set rows [dict create]
set logic_ends [dict create]
dict for {pin entry} $end_data {
    lassign $entry class through_logic holds
    dict lappend rows $class $holds
    dict incr logic_ends $class $through_logic
}
set lines {}
lappend lines [format "%-50s %8s %10s %6s %6s %4s" class buffers endpoints logic mean max]
foreach class [lsort -unique [concat [dict keys $buffer_class] [dict keys $rows]]] {
    set buffers [expr {[dict exists $buffer_class $class] ? [dict get $buffer_class $class] : 0}]
    if {[dict exists $rows $class]} {
        set chains [dict get $rows $class]
        set endpoints [llength $chains]
        set logic [dict get $logic_ends $class]
        set mean [format %.2f [expr {double([tcl::mathop::+ {*}$chains]) / $endpoints}]]
        set longest [tcl::mathfunc::max {*}$chains]
    } else {
        lassign {- - - -} endpoints logic mean longest
    }
    lappend lines [format "%-50s %8d %10s %6s %6s %4s" $class $buffers $endpoints $logic $mean $longest]
}
lappend lines [format "%-50s %8d %10d" total $hold_count [dict size $end_data]]
set letter_buffers [dict create]
dict for {class buffers} $buffer_class {
    dict incr letter_buffers [lindex $class 0] $buffers
}
set shares {}
foreach letter [lsort [dict keys $letter_buffers]] {
    set buffers [dict get $letter_buffers $letter]
    lappend shares [format "%s %d (%.1f%%)" $letter $buffers [expr {100.0 * $buffers / $hold_count}]]
}
lappend lines "buffers by class: [join $shares {, }]"
lappend lines ""
lappend lines [format "%-50s %8s %10s %6s" "scan steps" steps buffered share]
foreach class {"a scan step on one leaf" "b scan step across leaves, gated" "b scan step across leaves, ungated"} {
    set total [expr {[dict exists $steps "$class total"] ? [dict get $steps "$class total"] : 0}]
    set buffered [expr {[dict exists $steps "$class buffered"] ? [dict get $steps "$class buffered"] : 0}]
    set share [expr {$total ? [format %.1f%% [expr {100.0 * $buffered / $total}]] : "-"}]
    lappend lines [format "%-50s %8d %10d %6s" $class $total $buffered $share]
}
set report [open $::env(HOLD_CLASSES_REPORT) w]
foreach line $lines {
    puts $report $line
    puts $line
}
close $report
