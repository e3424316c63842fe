set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel

# Cells go to the top-level instance that their names begin with.
set kinds {cells logic registers gates macros}
set units {}
foreach {line cell name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\(} $text] {
    if {$cell in {module input output inout wire assign}} continue
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
        set unit swf_top
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create cells 0 logic 0 registers 0 gates 0 macros 0]
    }
    dict with units $unit {
        incr cells
        if {[regexp {^(DFF|SDF)} $cell]} {
            incr registers
        } elseif {[regexp {^ICG} $cell]} {
            incr gates
        } elseif {[regexp {^fake} $cell]} {
            incr macros
        } elseif {![regexp {^(BUF|TIE|HB)} $cell]} {
            incr logic
        }
    }
}

set total [dict create cells 0 logic 0 registers 0 gates 0 macros 0]
puts [format "%-20s %8s %8s %10s %12s %7s" unit cells logic registers "clock gates" macros]
foreach unit [lsort [dict keys $units]] {
    set counts [dict get $units $unit]
    puts [format "%-20s %8d %8d %10d %12d %7d" $unit {*}[lmap kind $kinds { dict get $counts $kind }]]
    foreach kind $kinds {
        dict incr total $kind [dict get $counts $kind]
    }
}
puts [format "%-20s %8d %8d %10d %12d %7d" total {*}[lmap kind $kinds { dict get $total $kind }]]
