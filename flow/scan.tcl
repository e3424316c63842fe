# SWAP TO SCAN FLOPS
# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, keeping its name and nets.
# The two masters differ in pins, so the instance is made anew rather than swapped in place.
proc scan_swap_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for $master_name"
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
    set left 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            incr left
        }
    }
    puts "scan: $swapped flops swapped, $left sequential cells without a scan twin"
    if {$left} {
        error "scan: $left sequential cells cannot join a chain"
    }
}

# CLOCK DOMAINS
# A flop's domain is the clock port reached by walking back from its clock pin through
# buffers, inverters and clock gates.
proc scan_clock_port {net} {
    global scan_port_of
    set name [$net getName]
    if {[info exists scan_port_of($name)]} {
        return $scan_port_of($name)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set source [$driver findITerm CLK]
            if {$source eq "NULL"} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set source $input
                        break
                    }
                }
            }
            if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                set port [scan_clock_port [$source getNet]]
            }
        }
    }
    set scan_port_of($name) $port
    return $port
}

proc scan_net_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Removes the buffers and tie cells that drove a port before it joined a chain.
proc scan_remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL"} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
        return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        scan_remove_dead_driver $input
    }
}

# Orders one strip of flops up its west half and back down its east half, in bands of
# scan_bin, so that both ends of the chain sit at the south edge near the scan ports.
proc scan_strip_order {flops bin} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set band [expr {$y / $bin}]
            set sweep [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list [expr {$direction * $band}] $sweep $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# STITCH
proc scan_stitch_chains {} {
    global scan_chains scan_clocks scan_bin sync_first_stage
    set block [ord::get_db_block]
    set bin [expr {round($scan_bin * [$block getDbUnitsPerMicron])}]

    # flops by domain
    foreach clock $scan_clocks {
        set flops($clock) {}
    }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set port [expr {$clock_net eq "NULL" ? "" : [scan_clock_port $clock_net]}]
        if {$port ni $scan_clocks} {
            error "scan: [$inst getName] is clocked from '$port', not from $scan_clocks"
        }
        set box [$inst getBBox]
        lappend flops($port) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Chains go one at a time to the domain with the longest chains.
    foreach clock $scan_clocks {
        set count($clock) 1
    }
    for {set i [llength $scan_clocks]} {$i < $scan_chains} {incr i} {
        set longest ""
        foreach clock $scan_clocks {
            set length [expr {double([llength $flops($clock)]) / $count($clock)}]
            if {$longest eq "" || $length > $longest_length} {
                set longest $clock
                set longest_length $length
            }
        }
        incr count($longest)
    }

    # strips of equal count across each domain
    set chains {}
    foreach clock $scan_clocks {
        set by_x [lsort -integer -index 1 $flops($clock)]
        set total [llength $by_x]
        set start 0
        for {set k 0} {$k < $count($clock)} {incr k} {
            set size [expr {$total / $count($clock) + ($k < $total % $count($clock))}]
            set strip [lrange $by_x $start [expr {$start + $size - 1}]]
            incr start $size
            set order [scan_strip_order $strip $bin]
            set last [lindex $order end]
            if {[string match $sync_first_stage [string map {\\/ / . /} [$last getName]]]} {
                set order [linsert [lrange $order 0 end-1] end-1 $last]
            }
            set head_x [lindex [[lindex $order 0] getLocation] 0]
            lappend chains [list $head_x $clock $order]
        }
    }
    set chains [lsort -integer -index 0 $chains]

    # connect
    set enable_net [scan_net_of [$block findBTerm scan_en]]
    set index 0
    foreach chain $chains {
        lassign $chain head_x clock order
        set previous [scan_net_of [$block findBTerm "scan_in\[$index\]"]]
        foreach inst $order {
            foreach pin {SI SE} {
                set iterm [$inst findITerm $pin]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
            }
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $enable_net
            set previous [scan_output_net $inst]
        }
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            scan_remove_dead_driver $old_net
        }
        $out_port connect $previous
        puts [format "scan: chain %2d  %-8s %5d flops" $index $clock [llength $order]]
        incr index
    }
}
