source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# FILES
set corner $::env(VIEWS_CORNER)
set level_dir [file join $root_dir build eco]
if {[info exists ::env(VIEWS_LEVEL)]} {
    set level_dir [file normalize $::env(VIEWS_LEVEL)]
}
set views_dir [file join $root_dir build views]
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir [file normalize $::env(VIEWS_DIR)]
}
set model_file [file join $views_dir ${design}_$corner.lib]
set spef_file [file join $views_dir ${design}_$corner.spef]
set netlist_file [file join $level_dir final $design.v]

proc fail {text} {
    puts "views $::corner FAIL: $text"
    exit 1
}

foreach file [list $model_file $spef_file $netlist_file] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}

# LIBERTY MODEL
# Every line must be one of these forms, or the check stops. Tables are kept by pin and
# timing group, templates by name.
set templates [dict create scalar {}]
set arcs {}
set stack {}
set continued 0
set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
set numbers "^${number}(?:,${number})*\$"
set channel [open $model_file]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set text [string trim $line]
    if {$continued} {
        if {[regexp {^"([^"]*)"(,\\|\);)$} $text -> row tail] && [regexp $numbers $row]} {
            lappend rows [split $row ,]
            if {$tail eq ");"} {
                set attribute [lindex $stack end]
                dict set attribute values $rows
                lset stack end $attribute
                set continued 0
            }
            continue
        }
        fail "unparsed line $line_number of $model_file: $text"
    }
    if {$text eq "" || [regexp {^/\*.*\*/$} $text]} {
        continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*\{$} $text -> group name]} {
        lappend stack [dict create group $group name $name]
        continue
    }
    if {$text eq "\}"} {
        if {![llength $stack]} {
            fail "unbalanced brace at line $line_number of $model_file"
        }
        set closed [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set group [dict get $closed group]
        if {$group eq "lu_table_template"} {
            dict set templates [dict get $closed name] $closed
        } elseif {[regexp {_(constraint|rise|fall|transition)$} $group]} {
            set timing [lindex $stack end]
            dict set timing tables $group $closed
            lset stack end $timing
        } elseif {$group eq "timing"} {
            set pin [lindex $stack end]
            dict lappend arcs [dict get $pin name] $closed
        }
        continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $text -> key value]} {
        if {[llength $stack]} {
            set attribute [lindex $stack end]
            dict set attribute $key $value
            lset stack end $attribute
        }
        continue
    }
    if {[regexp {^(index_[12]|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $text -> key value]
        && [regexp $numbers $value]} {
        set attribute [lindex $stack end]
        if {$key eq "values"} {
            dict set attribute values [list [split $value ,]]
        } else {
            dict set attribute $key [split $value ,]
        }
        lset stack end $attribute
        continue
    }
    if {[regexp {^values\s*\(\s*"([^"]*)",\\$} $text -> row] && [regexp $numbers $row]} {
        set rows [list [split $row ,]]
        set continued 1
        continue
    }
    if {[regexp {^\w+\s*\(.*\)\s*;$} $text]} {
        continue
    }
    fail "unparsed line $line_number of $model_file: $text"
}
close $channel
if {[llength $stack] || $continued} {
    fail "$model_file ends inside a group"
}

# Tables are read at zero transition, as the ports see it without a driver, and at the
# port's load. Between and beyond the breakpoints they are linear.
proc axis_value {breakpoints point} {
    set count [llength $breakpoints]
    if {$count == 1} {
        return [list 0 0 0.0]
    }
    for {set low 0} {$low < $count - 2} {incr low} {
        if {$point < [lindex $breakpoints $low+1]} {
            break
        }
    }
    set x0 [lindex $breakpoints $low]
    set x1 [lindex $breakpoints $low+1]
    return [list $low [expr {$low + 1}] [expr {($point - $x0) / ($x1 - $x0)}]]
}

proc table_value {table point} {
    global templates
    set template [dict get $templates [dict get $table name]]
    set rows [dict get $table values]
    set first {0 0 0.0}
    set second {0 0 0.0}
    if {[dict exists $template variable_1]} {
        set first [axis_value [dict get $template index_1] \
            [dict get $point [dict get $template variable_1]]]
    }
    if {[dict exists $template variable_2]} {
        set second [axis_value [dict get $template index_2] \
            [dict get $point [dict get $template variable_2]]]
    } elseif {[llength $rows] == 1} {
        set rows [lmap value [lindex $rows 0] { list $value }]
    }
    lassign $first row_index next_row row_weight
    lassign $second column_index next_column column_weight
    set value 0.0
    foreach {row weight_row} [list $row_index [expr {1 - $row_weight}] $next_row $row_weight] {
        foreach {column weight_column} [list $column_index [expr {1 - $column_weight}] \
            $next_column $column_weight] {
            set entry [lindex $rows $row $column]
            if {$entry eq ""} {
                fail "a table of template [dict get $table name] is smaller than its template"
            }
            set value [expr {$value + $weight_row * $weight_column * $entry}]
        }
    }
    return $value
}

# FLAT TIMING
foreach lib $slow_libs {
    if {![string match *fake* $lib]} {
        set lib [string map [list _SS_ _${corner}_] $lib]
    }
    read_liberty $lib
}
read_verilog $netlist_file
link_design $design
read_spef $spef_file
set ::clock_tree_built 1
set ::port_drivers 0
read_sdc [file join $root_dir constraints swf_func.sdc]

# Each port is timed from the clock edge at the port, with no delay outside. The register
# ports of AXI4-Lite are on lite_clk. Resets, scan controls and scan inputs hold no figure in
# functional mode and are left out.
set groups {
    req_    {input {setup hold} output {late early}}
    s_axil_ {input {setup hold} output {late early}}
    m_axi_  {input {setup hold} output {late early}}
    win_    {input {setup hold} output {late early}}
    scan_   {output {late early}}
}
set port_group {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach {prefix kinds} $groups {
        if {[string match $prefix* $name] && [dict exists $kinds $direction]} {
            dict set port_group $name $prefix
        }
    }
    if {![dict exists $port_group $name]} {
        continue
    }
    set clock [expr {[string match s_axil_* $name] ? "lite_clk" : "clk"}]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# Setup and hold are taken as the model defines them, from the port's edge to the capturing
# pin, less the capture clock's latency, plus the check. Clock to output is the arrival at the
# port. Figures are in ps.
proc flat_figures {name} {
    set figures {}
    set port [get_ports $name]
    foreach side {max min} {
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side]
        }
        foreach end $ends {
            set arrival [[$end path] arrival]
            if {[$end is_check] || [$end is_gated_clock]} {
                set clock [get_name [$end target_clk]]
                if {$side eq "max"} {
                    set kind setup
                    set figure [expr {($arrival + [$end margin] - [$end target_clk_delay]) * 1e12}]
                } else {
                    set kind hold
                    set figure [expr {([$end target_clk_delay] - $arrival + [$end margin]) * 1e12}]
                }
            } elseif {[$end is_output_delay]} {
                set clock [get_name [get_property $end startpoint_clock]]
                set kind [expr {$side eq "max" ? "late" : "early"}]
                set figure [expr {$arrival * 1e12}]
            } else {
                continue
            }
            if {![dict exists $figures $kind $clock]
                || ($kind ne "early" && $figure > [dict get $figures $kind $clock])
                || ($kind eq "early" && $figure < [dict get $figures $kind $clock])} {
                dict set figures $kind $clock $figure
            }
        }
    }
    return $figures
}

set flat {}
set loads {}
dict for {name group} $port_group {
    set port [get_ports $name]
    dict set flat $name [flat_figures $name]
    if {[get_property $port direction] eq "output"} {
        dict set loads $name [expr {([sta::port_ext_pin_cap $port max] \
            + [sta::port_ext_wire_cap $port max]) * 1e15}]
    }
}

# MODEL FIGURES
# Clock to output has a late and an early group, the early one marked by its sdf_cond.
set model {}
dict for {name pin_arcs} $arcs {
    foreach arc $pin_arcs {
        if {![dict exists $arc related_pin] || ![dict exists $arc timing_type]} {
            continue
        }
        set clock [dict get $arc related_pin]
        set type [dict get $arc timing_type]
        if {$type in {setup_rising hold_rising}} {
            set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
            set point {related_pin_transition 0 constrained_pin_transition 0}
            set names {rise_constraint fall_constraint}
            set worst max
        } elseif {$type eq "rising_edge" && [dict exists $loads $name]} {
            set kind [expr {[dict exists $arc sdf_cond] ? "early" : "late"}]
            set point [list input_net_transition 0 total_output_net_capacitance \
                [dict get $loads $name]]
            set names {cell_rise cell_fall}
            set worst [expr {$kind eq "late" ? "max" : "min"}]
        } else {
            continue
        }
        foreach table $names {
            if {![dict exists $arc tables $table]} {
                fail "$name has a $type group without $table"
            }
            set value [table_value [dict get $arc tables $table] $point]
            if {[dict exists $model $name $kind $clock]} {
                set value [expr "$worst\($value, [dict get $model $name $kind $clock])"]
            }
            dict set model $name $kind $clock $value
        }
    }
}

# COMPARISON
# A figure agrees within 1% or 0.5 ps. One that misses is timed again without the derates of
# the constraints, and if it agrees then, the model leaves those to the timing of the top.
# Model and flat timing share netlist, parasitics and constraints, so a miss that remains
# comes from the writer's delay calculation. It is safe where the model asks more of the top
# than the flat timing does, and fails otherwise.
proc agrees {flat_value model_value} {
    expr {abs($model_value - $flat_value) <= max(0.5, 0.01 * abs($flat_value))}
}

proc pessimistic {kind flat_value model_value} {
    expr {$kind eq "early" ? $model_value < $flat_value : $model_value > $flat_value}
}

set results {}
set misses {}
dict for {name group} $port_group {
    set direction [get_property [get_ports $name] direction]
    foreach kind [dict get $groups $group $direction] {
        set clocks {}
        foreach side [list $flat $model] {
            if {[dict exists $side $name $kind]} {
                set clocks [lsort -unique [concat $clocks [dict keys [dict get $side $name $kind]]]]
            }
        }
        foreach clock $clocks {
            if {![dict exists $flat $name $kind $clock]} {
                fail "the model has $kind at $name from $clock, which the flat timing has not"
            }
            if {![dict exists $model $name $kind $clock]} {
                fail "the model has no $kind at $name from $clock"
            }
            set flat_value [dict get $flat $name $kind $clock]
            set model_value [dict get $model $name $kind $clock]
            dict lappend results "$group $kind" [list $name $flat_value $model_value]
            if {![agrees $flat_value $model_value]} {
                lappend misses [list $group $kind $name $clock $flat_value $model_value]
            }
        }
    }
}

set causes {}
if {[llength $misses]} {
    unset_timing_derate
    foreach miss $misses {
        lassign $miss group kind name clock flat_value model_value
        set underated [dict get [flat_figures $name] $kind $clock]
        if {[agrees $underated $model_value]} {
            set cause derates
        } elseif {[pessimistic $kind $flat_value $model_value]} {
            set cause calculation
        } else {
            set cause unknown
        }
        dict lappend causes "$group $kind" [list $cause $name [expr {$model_value - $flat_value}] \
            [expr {$model_value - $underated}]]
    }
}

# REPORT
set cause_text {
    derates "the model carries no derate here, which the timing of the top applies"
    calculation "the writer's delay calculation differs on the path, and the model is pessimistic"
    unknown "no known cause"
}
puts "views $corner: [file tail $model_file] against the flat timing of [file tail $netlist_file] and [file tail $spef_file]"
puts [format "  %-8s %-6s %5s %8s %9s %9s  %s" group figure ports diff flat model "worst port"]
set unexplained 0
foreach {prefix kinds} $groups {
    foreach kind [concat {*}[dict values $kinds]] {
        if {![dict exists $results "$prefix $kind"]} {
            fail "no $kind figure in group $prefix"
        }
        set worst {"" 0.0 0.0}
        foreach result [dict get $results "$prefix $kind"] {
            lassign $result name flat_value model_value
            if {abs($model_value - $flat_value) >= abs([lindex $worst 2] - [lindex $worst 1])} {
                set worst $result
            }
        }
        lassign $worst name flat_value model_value
        puts [format "  %-8s %-6s %5d %+8.2f %9.2f %9.2f  %s" $prefix $kind \
            [llength [dict get $results "$prefix $kind"]] [expr {$model_value - $flat_value}] \
            $flat_value $model_value $name]
        if {![dict exists $causes "$prefix $kind"]} {
            continue
        }
        foreach cause {derates calculation unknown} {
            set missed [lsearch -all -inline -index 0 [dict get $causes "$prefix $kind"] $cause]
            if {![llength $missed]} {
                continue
            }
            set worst [lindex [lsort -real -decreasing -index 2 \
                [lmap entry $missed { lreplace $entry 2 2 [expr {abs([lindex $entry 2])}] }]] 0]
            set underated [lindex [lsort -real -decreasing \
                [lmap entry $missed { expr {abs([lindex $entry 3])} }]] 0]
            puts [format "  %-15s %5d off, up to %.2f ps (%s), %.2f ps without derates: %s" "" \
                [llength $missed] [lindex $worst 2] [lindex $worst 1] $underated \
                [dict get $cause_text $cause]]
            if {$cause eq "unknown"} {
                incr unexplained [llength $missed]
            }
        }
    }
}
if {$unexplained} {
    fail "$unexplained figures differ for no known cause"
}
puts "views $corner PASS: [llength [concat {*}[dict values $results]]] figures, [llength $misses] off with known causes"
