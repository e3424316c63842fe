lassign $argv table_file lef_file

set failures 0
proc report {item ok text} {
    global failures
    puts [format "%-12s %-4s %s" $item [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr failures
    }
}

foreach file [list $table_file $lef_file] {
    if {![file readable $file]} {
        puts "pin order FAIL: no file $file"
        exit 1
    }
}

# TABLE
set table {}
set channel [open $table_file]
set cells {}
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
        set cells [list $cell]
    } elseif {[regexp {^     - (.*)$} $line -> cell]} {
        lappend cells $cell
    } elseif {[regexp {^(\.\. |   \S|   :|\s*$)} $line]} {
        continue
    } else {
        puts "pin order FAIL: unparsed line $line_number of $table_file: $line"
        exit 1
    }
    if {[llength $cells] == 5 && [lindex $cells 0] ne "Edge"} {
        lassign $cells edge order port layer position
        dict set table [string trim $port `] [list $edge $order $layer $position]
    }
}
close $channel

# LEF
# A pin's edge is the die edge that its shape touches, and its position the middle of the
# shape along that edge.
set channel [open $lef_file]
set lef {}
set pin ""
set supply 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set supply 0
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        set supply 1
    } elseif {$pin ne "" && !$supply && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        dict set lef $pin layer $layer
    } elseif {$pin ne "" && !$supply && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> left bottom right top]} {
        dict set lef $pin box [list $left $bottom $right $top]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {[regexp {^\s*OBS} $line]} {
        break
    }
}
close $channel
if {![info exists width]} {
    puts "pin order FAIL: $lef_file has no SIZE"
    exit 1
}

set on_edge {}
dict for {pin shape} $lef {
    lassign [dict get $shape box] left bottom right top
    if {$left == 0} {
        set edge west
        set position [expr {($bottom + $top) / 2.0}]
    } elseif {abs($right - $width) < 1e-6} {
        set edge east
        set position [expr {($bottom + $top) / 2.0}]
    } elseif {$bottom == 0} {
        set edge south
        set position [expr {($left + $right) / 2.0}]
    } elseif {abs($top - $height) < 1e-6} {
        set edge north
        set position [expr {($left + $right) / 2.0}]
    } else {
        set edge inside
        set position 0
    }
    dict lappend on_edge $edge [list $pin $position]
    dict set lef $pin edge $edge
    dict set lef $pin position $position
}
dict for {edge entries} $on_edge {
    set order 0
    foreach entry [lsort -real -index 1 $entries] {
        dict set lef [lindex $entry 0] order [incr order]
    }
}

# LEF AGAINST THE TABLE
set mismatches {}
dict for {port expected} $table {
    lassign $expected edge order layer position
    if {![dict exists $lef $port]} {
        lappend mismatches "$port is not in the LEF"
        continue
    }
    set found [dict get $lef $port]
    foreach key {edge order layer} value [list $edge $order $layer] {
        if {[dict get $found $key] ne $value} {
            lappend mismatches "$port: $key [dict get $found $key], table $value"
        }
    }
    if {abs([dict get $found position] - $position) > 0.0005} {
        lappend mismatches [format "%s: position %.3f, table %.3f" $port \
            [dict get $found position] $position]
    }
}
dict for {pin found} $lef {
    if {![dict exists $table $pin]} {
        lappend mismatches "$pin is in the LEF but not in the table"
    }
}
report lef [expr {[dict size $table] > 0 && ![llength $mismatches]}] \
    "[dict size $lef] signal pins of [file tail $lef_file] against [dict size $table] rows of [file tail $table_file]"
foreach mismatch [lrange $mismatches 0 19] {
    puts "             $mismatch"
}

if {$failures} {
    puts "pin order FAIL"
    exit 1
}
puts "pin order PASS"
