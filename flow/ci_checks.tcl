source [file dirname [info script]]/setup.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The mode's SDC must match every object that it names, and leave no endpoint unconstrained. In shift mode scan_en
# holds the clock gates' SE at 1, and OpenSTA then passes no edge through them, so the registers and macros that
# they clock read as unconstrained, while sign-off times them. Those endpoints are counted, and any other fails.
set mode [lindex [split [file tail $::env(CHECK_SDC)] .] end-1]
if {[catch {read_constraints $::env(CHECK_SDC)} message]} {
    lappend failures $message
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [sta::redirect_string_end]
puts -nonewline $log

# An instance whose clock pins an ICG drives.
proc clocked_by_gate {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# An endpoint that a gated register or macro captures, or that only gated registers launch. The launching registers
# are found by walking back through the combinational cells.
proc behind_clock_gate {pin_name} {
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[clocked_by_gate $inst]} {
        return 1
    }
    set pending [list [$inst findITerm [$pin port_name]]]
    set seen {}
    set launches 0
    while {[llength $pending]} {
        set iterm [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            return 0
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
                if {![clocked_by_gate $source]} {
                    return 0
                }
                incr launches
            } elseif {![string match TIE* [$master getName]]} {
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending $input
                    }
                }
            }
        }
    }
    return [expr {$launches > 0}]
}

set excused 0
set section ""
foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
        set section $warning
        if {!($mode eq "shift" && [string match "*unconstrained endpoints*" $warning])} {
            lappend failures "$mode: check_setup: $warning"
        }
    } elseif {$mode eq "shift" && [string match "*unconstrained endpoints*" $section] && [regexp {^\s+(\S+)$} $line -> pin]} {
        if {[string first / $pin] > 0 && [behind_clock_gate $pin]} {
            incr excused
        } else {
            lappend failures "$mode: unconstrained endpoint $pin is not behind a clock gate"
        }
    }
}
if {$mode eq "shift"} {
    puts "INFO shift: $excused unconstrained endpoints behind clock gates held open"
}

# MACROS
foreach problem [check_macros $block] {
    lappend failures "macro: $problem"
}

# SUPPLY
# Every grid shape reaches the supply pins, and every supply pin is on its net. Cells sit on the rails only after
# detailed placement, so the place stage checks them against the grid.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net grid: $message"
    }
}
set unconnected [unconnected_supply_pins $block]
if {[llength $unconnected]} {
    lappend failures "supply: [llength $unconnected] pins unconnected, first [lindex $unconnected 0]"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] flow checks failed on $::env(CHECK_ODB) in mode $mode"
}
puts "PASS flow checks on $::env(CHECK_ODB) in mode $mode"
