# Netlist copy without a port

# Read the netlist
lassign $argv source target port
set file [open $source]
set text [read $file]
close $file

# Drop the port's declaration and assigns, and give cell pins on it a wire of their own
set out {}
set wires {}
set spare 0
foreach line [split $text \n] {
    if {[regexp "^\\s*output\\s+(\\\[\[^\]\]+\\\]\\s*)?\\\\?$port\\s*;" $line]} continue
    if {[regexp "^\\s*assign\\s+\\\\?$port\\\[" $line] || [regexp "^\\s*assign\\s+\\\\?$port\\s" $line]} continue
    while {[regexp "\\(\\s*(\\\\?$port\\\[\\d+\\\])\\s*\\)" $line -> net]} {
        set wire "eq_unused_[incr spare]"
        lappend wires "  wire $wire;"
        set line [string map [list $net $wire] $line]
    }
    lappend out $line
}
set header [lsearch -regexp $out {\);\s*$}]
set out [linsert $out [expr {$header + 1}] {*}$wires]
set text [join $out \n]

# Take the port off the module's header
regsub "(module\\s+\\S+\\s*\\(\[^;\]*?)\\m$port\\M\\s*,?" $text {\1} text
regsub ",(\\s*)\\)\\s*;" $text "\\1);" text

set file [open $target w]
puts -nonewline $file $text
close $file
puts "eq_netlist: wrote $target without $port ($spare pins moved to their own wires)"
