source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(SWF_METAL_START)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# FREE SPARES
# The late change's stage records only a count of the spares it used in each group, so the
# free ones are read here. A spare is free when every input other than a clock is driven by a
# tie cell and its output drives nothing. Repair gave some spare flops a tie for each input.
proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc spare_is_free {inst} {
    set tie_net ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return ""
            }
        } elseif {[$mterm getName] ne "CLK"} {
            if {![tie_driven $net]} {
                return ""
            }
            if {$tie_net eq "" || [string match spare_*_low [$net getName]]} {
                set tie_net [$net getName]
            }
        }
    }
    return $tie_net
}

set out [open $::env(SWF_METAL_SPARES) w]
puts $out "# instance group master x_um y_um tie_net state"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z_]+)_\d+$} $name -> group]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set tie_net [spare_is_free $inst]
    set state [expr {$tie_net eq "" ? "used" : "free"}]
    if {$tie_net eq ""} {
        set tie_net -
    }
    puts $out [format "%s %s %s %.3f %.3f %s %s" $name $group [[$inst getMaster] getName] $x $y $tie_net $state]
}

# Tie cells of the spares, including those whose spare the late change put to use, can give a
# constant to a gate input.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z_]+)_\d+_} $name -> group] ||
        ![string match TIELO* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    puts $out [format "%s %s %s %.3f %.3f %s tie" $name $group [[$inst getMaster] getName] $x $y \
        [expr {$net eq "NULL" ? "-" : [$net getName]}]]
}
close $out
