# Flop 1000 of chain 3 takes its scan input from flop 998, as flop 999 does, so the chain loses one flop and its
# polarity turns. Arguments: netlist, chain list, edited netlist.
lassign $argv netlist_file chain_file edited_file
set chain 3
set position 1000

set chains [dict create]
set current -1
set list [open $chain_file]
foreach line [split [read $list] \n] {
    if {[regexp {^chain ([0-9]+) } $line -> current]} continue
    if {$current >= 0 && [string trim $line] ne "" && ![string match #* $line]} {
        dict lappend chains $current [string trim $line]
    }
}
close $list

proc scan_input {text name} {
    set escaped [string map {\[ \\[ \] \\] . \\.} $name]
    if {![regexp -indices "\[ \\\\\]$escaped \+\\(\[^;\]*?\\.SI\\((\[^)\]*)\\)" $text -> range]} {
        error "no scan input of $name in the netlist"
    }
    return $range
}

set file [open $netlist_file]
set text [read $file]
close $file
set before [lindex [dict get $chains $chain] [expr {$position - 1}]]
set flop [lindex [dict get $chains $chain] $position]
lassign [scan_input $text $before] first last
set source [string range $text $first $last]
lassign [scan_input $text $flop] first last
set text [string replace $text $first $last $source]
set file [open $edited_file w]
puts -nonewline $file $text
close $file
puts "chain $chain: $flop now takes its scan input from [string trim $source], as $before does"
