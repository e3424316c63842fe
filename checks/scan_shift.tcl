source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc fail {message} {
    puts stderr "scan shift: $message"
    exit 1
}

proc plain_net {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# NETLIST
# Statements are kept as read, so that a damaged copy differs from the original in one
# connection only.
proc read_netlist {path} {
    global statements instance_of connection masters ports alias
    if {![file readable $path]} {
        fail "no netlist at $path"
    }
    set handle [open $path]
    set statements [split [read $handle] ";"]
    close $handle
    array unset instance_of
    array unset connection
    array unset alias
    set masters {}
    set ports {}
    set index 0
    foreach statement $statements {
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$} $statement -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s=]+)\s*$} $statement -> target source]} {
            set alias([plain_net $target]) [plain_net $source]
        } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> master name pins]} {
            if {$master ni {module input output inout wire assign}} {
                set name [plain_net $name]
                set pairs [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins]
                set instance_of($name) [list $master $index [expr {[llength $pairs] / 3}]]
                dict set masters $master 1
                foreach {-> pin net} $pairs {
                    set connection($name,$pin) [plain_net $net]
                }
            }
        }
        incr index
    }
    if {![array size instance_of]} {
        fail "$path holds no instances"
    }
}

# LIBERTY
# Each cell becomes a record: its pins with direction and function, and its ff, latch or
# clock gate.
proc liberty_text {path} {
    set handle [open $path rb]
    set data [read $handle]
    close $handle
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

proc read_liberty {paths wanted} {
    set cells {}
    foreach path $paths {
        if {![file readable $path]} {
            fail "no Liberty file $path"
        }
        set text [liberty_text $path]
        set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $text]
        set count [expr {[llength $starts] / 2}]
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $starts [expr {2 * $k + 1}]] first last
            set name [string range $text $first $last]
            if {![dict exists $wanted $name] || [dict exists $cells $name]} {
                continue
            }
            set begin [lindex $starts [expr {2 * $k}] 0]
            set end [expr {$k + 1 < $count ? [lindex $starts [expr {2 * $k + 2}] 0] : [string length $text]}]
            dict set cells $name [liberty_cell [string range $text $begin $end]]
        }
    }
    return $cells
}

proc liberty_cell {text} {
    set record [dict create pins {} ff {} latch {} gate {}]
    set heads [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $text]
    set count [expr {[llength $heads] / 2}]
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $heads [expr {2 * $k + 1}]] first last
        set pin [string range $text $first $last]
        set begin [lindex $heads [expr {2 * $k}] 1]
        set end [expr {$k + 1 < $count ? [lindex $heads [expr {2 * $k + 2}] 0] : [string length $text]}]
        set body [string range $text $begin $end]
        if {![regexp {direction\s*:\s*(\w+)} $body -> direction]} {
            continue
        }
        set function ""
        regexp {[\s;]function\s*:\s*"([^"]*)"} $body -> function
        if {$direction in {input output}} {
            dict lappend record pins [list $pin $direction $function]
        }
        foreach role {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin} {
            if {[regexp "$role\\s*:\\s*true" $body]} {
                dict set record gate $role $pin
            }
        }
    }
    if {[regexp {\sff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text -> true false body]} {
        if {[regexp {\s(clear|preset)\s*:} $body]} {
            fail "ff with clear or preset is not modelled"
        }
        regexp {clocked_on\s*:\s*"([^"]*)"} $body -> clock
        regexp {next_state\s*:\s*"([^"]*)"} $body -> next
        dict set record ff [list $true $false $clock $next]
    }
    if {[regexp {\slatch\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text -> true false body]} {
        regexp {enable\s*:\s*"([^"]*)"} $body -> enable
        regexp {data_in\s*:\s*"([^"]*)"} $body -> data
        dict set record latch [list $true $false $enable $data]
    }
    return $record
}

proc verilog_expression {function} {
    set function [string trim $function]
    if {$function eq "1" || $function eq "0"} {
        return "1'b$function"
    }
    if {![regexp {^[\w\s!*+^()]+$} $function]} {
        fail "cannot translate Liberty function '$function'"
    }
    return [string map {! ~ * & + |} $function]
}

# Evaluates a Liberty function for 0 and 1 values given by name.
proc evaluate {function values} {
    set function [string trim $function]
    regsub -all {[A-Za-z_]\w*} $function {[dict get $values &]} function
    return [expr [subst [string map {* & + |} $function]]]
}

# MODELS
# Flops and latches update 1 ps after their clock. Without that delay, a flop behind a
# longer zero-delay clock path (a clock gate) would take the value that its neighbour on
# the chain has just loaded.
proc write_models {path cells macro_models} {
    global masters
    set handle [open $path w]
    puts $handle "`timescale 1ps/1ps"
    foreach master [lsort [dict keys $masters]] {
        if {[dict exists $macro_models $master]} {
            continue
        }
        if {![dict exists $cells $master]} {
            continue
        }
        set record [dict get $cells $master]
        set names {}
        set lines {}
        foreach pin [dict get $record pins] {
            lassign $pin name direction function
            lappend names $name
            lappend lines "    $direction $name;"
        }
        puts $handle "\nmodule $master ([join $names {, }]);"
        puts $handle [join $lines \n]
        set gate [dict get $record gate]
        set ff [dict get $record ff]
        set latch [dict get $record latch]
        if {[dict size $gate]} {
            set clock [dict get $gate clock_gate_clock_pin]
            set enable [dict get $gate clock_gate_enable_pin]
            set inputs [list $enable]
            if {[dict exists $gate clock_gate_test_pin]} {
                lappend inputs [dict get $gate clock_gate_test_pin]
            }
            puts $handle "    reg enable_latched;"
            puts $handle "    always @($clock or [join $inputs { or }]) if (!$clock) enable_latched = [join $inputs { | }];"
            puts $handle "    assign [dict get $gate clock_gate_out_pin] = $clock & enable_latched;"
        } elseif {[llength $ff]} {
            lassign $ff true false clock next
            set edge [expr {[string match !* [string trim $clock]] ? "negedge" : "posedge"}]
            puts $handle "    reg $true;"
            puts $handle "    wire $false = ~$true;"
            puts $handle "    always @($edge [string trim $clock { !}]) $true <= #1 [verilog_expression $next];"
        } elseif {[llength $latch]} {
            lassign $latch true false enable data
            puts $handle "    reg $true;"
            puts $handle "    wire $false = ~$true;"
            puts $handle "    always @* if ([verilog_expression $enable]) $true <= #1 [verilog_expression $data];"
        }
        foreach pin [dict get $record pins] {
            lassign $pin name direction function
            if {$direction eq "output" && $function ne ""} {
                puts $handle "    assign $name = [verilog_expression $function];"
            }
        }
        puts $handle "endmodule"
    }
    close $handle
}

# CHAIN TRACE
proc output_pins {record} {
    set outputs {}
    foreach pin [dict get $record pins] {
        if {[lindex $pin 1] eq "output"} {
            lappend outputs [lindex $pin 0]
        }
    }
    return $outputs
}

proc input_pins {record} {
    set inputs {}
    foreach pin [dict get $record pins] {
        if {[lindex $pin 1] eq "input"} {
            lappend inputs [lindex $pin 0]
        }
    }
    return $inputs
}

proc index_drivers {cells} {
    global instance_of connection driver
    array unset driver
    foreach name [array names instance_of] {
        set master [lindex $instance_of($name) 0]
        if {![dict exists $cells $master]} {
            continue
        }
        foreach pin [output_pins [dict get $cells $master]] {
            if {[info exists connection($name,$pin)]} {
                set driver($connection($name,$pin)) [list $name $pin]
            }
        }
    }
}

# A single-input cell passes a chain on when its output follows the input or its inverse.
proc pass_kind {record pin} {
    set inputs [input_pins $record]
    if {[llength $inputs] != 1 || [llength [dict get $record ff]] || [dict size [dict get $record gate]]} {
        return ""
    }
    foreach item [dict get $record pins] {
        if {[lindex $item 0] eq $pin} {
            set function [lindex $item 2]
        }
    }
    if {![regexp {^[\w\s!*+^()]+$} $function] || [regexp {^\s*[01]\s*$} $function]} {
        return ""
    }
    set input [lindex $inputs 0]
    set low [evaluate $function [dict create $input 0]]
    set high [evaluate $function [dict create $input 1]]
    if {$low == 0 && $high == 1} {
        return buffer
    }
    if {$low == 1 && $high == 0} {
        return inverter
    }
    return ""
}

# A scan flop inverts when its output, with the scan enable high, is the inverse of SI.
proc flop_inverts {record pin} {
    lassign [dict get $record ff] true false clock next
    foreach item [dict get $record pins] {
        if {[lindex $item 0] eq $pin} {
            set function [lindex $item 2]
        }
    }
    set values [dict create SE 1 SI 0]
    foreach input [input_pins $record] {
        if {![dict exists $values $input]} {
            dict set values $input 0
        }
    }
    set state [evaluate $next $values]
    dict set values $true $state
    dict set values $false [expr {!$state}]
    return [evaluate $function $values]
}

proc is_scan_flop {record} {
    return [expr {[llength [dict get $record ff]] && "SI" in [input_pins $record]}]
}

# Walks from scan_out back to scan_in, through scan flops by their SI pin and through
# buffers and inverters.
proc trace_chain {index cells} {
    global instance_of connection driver ports alias
    set net "scan_out\[$index\]"
    set flops {}
    set inversions 0
    set seen {}
    while 1 {
        if {[dict exists $seen $net]} {
            return [list broken "loops at $net" $flops $inversions]
        }
        dict set seen $net 1
        if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
            if {$net ne "scan_in\[$index\]"} {
                return [list broken "starts at port $net" $flops $inversions]
            }
            return [list ok "" [lreverse $flops] $inversions]
        }
        if {[regexp {^\d*'[bBhHdD]} $net]} {
            return [list broken "the chain input of [lindex $flops end] is tied to $net" $flops $inversions]
        }
        if {![info exists driver($net)] && [info exists alias($net)]} {
            set net $alias($net)
            continue
        }
        if {![info exists driver($net)]} {
            set last [expr {[llength $flops] ? "after [lindex $flops end]" : "at the port"}]
            return [list broken "net '$net' has no driver $last" $flops $inversions]
        }
        lassign $driver($net) name pin
        set record [dict get $cells [lindex $instance_of($name) 0]]
        if {[is_scan_flop $record]} {
            lappend flops $name
            incr inversions [flop_inverts $record $pin]
            set next_pin SI
        } else {
            set kind [pass_kind $record $pin]
            if {$kind eq ""} {
                return [list broken "reaches [lindex $instance_of($name) 0] $name" $flops $inversions]
            }
            incr inversions [expr {$kind eq "inverter"}]
            set next_pin [lindex [input_pins $record] 0]
        }
        if {![info exists connection($name,$next_pin)] || $connection($name,$next_pin) eq ""} {
            return [list broken "$name has no $next_pin connection" $flops $inversions]
        }
        set net $connection($name,$next_pin)
    }
}

# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_root {net cells} {
    global instance_of connection driver ports alias
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $ports $net]} {
            return $net
        }
        if {![info exists driver($net)] && [info exists alias($net)]} {
            set net $alias($net)
            continue
        }
        if {![info exists driver($net)]} {
            return "?"
        }
        lassign $driver($net) name pin
        set record [dict get $cells [lindex $instance_of($name) 0]]
        set gate [dict get $record gate]
        if {[dict size $gate]} {
            set next_pin [dict get $gate clock_gate_clock_pin]
        } elseif {[pass_kind $record $pin] ne ""} {
            set next_pin [lindex [input_pins $record] 0]
        } else {
            return "?"
        }
        if {![info exists connection($name,$next_pin)]} {
            return "?"
        }
        set net $connection($name,$next_pin)
    }
    return "?"
}

proc chain_count {} {
    global ports
    set count 0
    while {[dict exists $ports "scan_out\[$count\]"]} {
        incr count
    }
    return $count
}

proc load_design {netlist} {
    global slow_libs masters
    read_netlist $netlist
    set cells [read_liberty $slow_libs $masters]
    index_drivers $cells
    return $cells
}

# PREPARE
# Writes the cell models and the chains' lengths and polarities for the testbench.
proc prepare {netlist work_dir macro_models} {
    global masters instance_of
    set cells [load_design $netlist]
    file mkdir $work_dir

    set models {}
    foreach path $macro_models {
        set handle [open $path]
        foreach {-> module} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
            dict set models $module $path
        }
        close $handle
    }
    set missing {}
    foreach master [dict keys $masters] {
        if {![dict exists $cells $master] && ![dict exists $models $master]} {
            lappend missing $master
        }
    }
    # Taps, fillers and decaps have no Liberty view and no signal pins.
    set empty {}
    foreach master $missing {
        foreach name [array names instance_of] {
            if {[lindex $instance_of($name) 0] eq $master} {
                if {[lindex $instance_of($name) 2] > 0} {
                    fail "no Liberty view or model for $master ($name)"
                }
                break
            }
        }
        lappend empty "module $master;\nendmodule"
    }
    write_models [file join $work_dir cells.v] $cells $models
    set handle [open [file join $work_dir cells.v] a]
    puts $handle "\n[join $empty \n]"
    close $handle

    set count [chain_count]
    if {$count == 0} {
        fail "$netlist has no scan_out port"
    }
    set lengths {}
    set inverts {}
    set broken 0
    set total 0
    for {set index 0} {$index < $count} {incr index} {
        lassign [trace_chain $index $cells] status reason flops inversions
        set length [llength $flops]
        set clock [expr {$length ? [clock_root $::connection([lindex $flops 0],CLK) $cells] : "-"}]
        set polarity [expr {$inversions % 2 ? "inverting" : "true"}]
        if {$status ne "ok"} {
            puts [format "chain %2d  broken %d flops before scan_out: %s" $index $length $reason]
            incr broken
        } elseif {$length == 0} {
            puts [format "chain %2d  has no flops" $index]
            incr broken
        } else {
            puts [format "chain %2d  %-8s %5d flops  %s" $index $clock $length $polarity]
        }
        lappend lengths $length
        lappend inverts [expr {$inversions % 2}]
        incr total $length
    }
    set scan_flops 0
    foreach name [array names instance_of] {
        set master [lindex $instance_of($name) 0]
        if {[dict exists $cells $master] && [is_scan_flop [dict get $cells $master]]} {
            incr scan_flops
        }
    }
    puts "scan shift: $count chains, $total of $scan_flops scan flops"
    if {$broken} {
        fail "$broken of $count chains broken"
    }

    set handle [open [file join $work_dir scan_chains.sv] w]
    puts $handle "`timescale 1ns/1ps"
    puts $handle "package scan_chains;"
    puts $handle "    localparam int CHAINS = $count;"
    puts $handle "    localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
    puts $handle "    localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
    puts $handle "endpackage"
    close $handle
}

# CUT
# Ties the SI pin of the middle flop of one chain low, in every netlist given that exists.
proc cut {chain netlists} {
    global statements instance_of
    set done 0
    foreach netlist $netlists {
        if {![file exists $netlist]} {
            continue
        }
        set cells [load_design $netlist]
        lassign [trace_chain $chain $cells] status reason flops
        if {$status ne "ok" || [llength $flops] < 2} {
            fail "chain $chain of $netlist cannot be cut: $reason"
        }
        set victim [lindex $flops [expr {[llength $flops] / 2}]]
        set index [lindex $instance_of($victim) 1]
        set statement [lindex $statements $index]
        if {![regsub {\.SI\(\s*[^()]*?\s*\)} $statement {.SI(1'b0)} statement]} {
            fail "no SI connection on $victim"
        }
        lset statements $index $statement
        set handle [open $netlist w]
        puts -nonewline $handle [join $statements ";"]
        close $handle
        puts "scan shift: chain $chain of $netlist cut at $victim, SI tied low"
        incr done
    }
    if {!$done} {
        fail "none of $netlists exists"
    }
}

set command [lindex $argv 0]
switch -- $command {
    prepare {
        prepare [lindex $argv 1] [lindex $argv 2] [lrange $argv 3 end]
    }
    cut {
        cut [lindex $argv 1] [lrange $argv 2 end]
    }
    default {
        fail "usage: scan_shift.tcl prepare NETLIST WORK_DIR MACRO_MODELS... | cut CHAIN NETLIST..."
    }
}
