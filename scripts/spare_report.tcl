# Spare cells of a database by function and region, and whether each is
# still ready for a metal-only change
# Usage: INPUT_DB=... [USED_SPARES=FILE] openroad -exit scripts/spare_report.tcl
source flow/settings.tcl

# Spare flops off the scan chains unless a derivative says otherwise
if {![info exists spare_flops_on_chains]} {
    set spare_flops_on_chains 0
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

# Whether a net is fed from the target net through buffers and inverters,
# and through clock gates for a clock
proc fed_from {net target} {
    while {$net ne $target} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return 0
        }
    }
    return 1
}

# Delay cells count as buffers, since the hold stage puts them on shift paths.
proc is_buffer {master} {
    set name [$master getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc tied {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [lindex $::tie_low 0]}]
}

# Whether a scan input is fed by the previous chain element, a register or
# latch output or the scan_in port, through buffers
proc from_chain {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
                    return 1
                }
            }
            return 0
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![is_buffer $master]} {
            return [expr {[[$driver getMTerm] getName] eq "Q" && [$master findMTerm D] ne "NULL"}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc buffered_from {net target} {
    while {$net ne $target} {
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Loads of a net through buffers, each as a kind and a pin: the next chain
# element's scan input, a lockup latch's D or a scan_out port as chain, and
# anything else as logic
proc chain_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        set kind [expr {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] ? "chain" : "logic"}]
        lappend loads [list $kind [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set output [expr {[is_buffer $master] ? [[$inst findITerm X] getNet] : "NULL"}]
        if {$output ne "NULL"} {
            lappend loads {*}[chain_loads $output]
        } elseif {$pin eq "SCD" || ($pin eq "D" && [$master findMTerm CLK] eq "NULL" && [$master findMTerm Q] ne "NULL")} {
            lappend loads [list chain [$inst getName]/$pin]
        } else {
            lappend loads [list logic [$inst getName]/$pin]
        }
    }
    return $loads
}

# Used cells
# A metal-only change names the spare cells it connected, one a line. Each
# must be a spare gate or flop whose inputs are all connected and which
# drives a load, and the report fails on any line it cannot read.
array set used {}
set used_file ""
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set used_file $::env(USED_SPARES)
    if {[catch {open $used_file} handle]} {
        fail "$used_file cannot be read"
    } else {
        set number 0
        foreach line [split [read $handle] \n] {
            incr number
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $line]} {
                fail "$used_file line $number not read: $line"
            } elseif {[info exists used($line)]} {
                fail "$used_file lists $line twice"
            } else {
                set used($line) 0
            }
        }
        close $handle
        if {![array size used]} {
            fail "$used_file lists no cell"
        }
    }
}

set root_net [[[$block findInst u_clock_switch.u_root] findITerm Y] getNet]
set reset_net [$block findNet core_reset_n]
if {$reset_net eq "NULL"} {
    fail "core_reset_n not found"
}
set scan_enable_net [$block findNet scan_en]
if {$spare_flops_on_chains && $scan_enable_net eq "NULL"} {
    fail "scan_en not found"
}
set functions {}
foreach {function master} $spare_cells {
    lappend functions $function
}
lappend functions tie
array set count {}
set area 0.0
set chained 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([a-z]+)_[0-9]+_([a-z_0-9]+?)(_[0-9]+)?$} $name -> region function]} {
        fail "$name does not name a region and a function"
        continue
    }
    incr count($region,$function)
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        fail "$name is not placed"
    }
    if {[$master findMTerm CLK] eq "NULL" && ![$inst isDoNotTouch]} {
        fail "$name is not kept from repair"
    }
    if {[info exists used($name)]} {
        if {$function eq "tie"} {
            continue
        }
        set used($name) 1
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set loaded 1
                }
            } elseif {$net eq "NULL"} {
                fail "$name/[[$iterm getMTerm] getName] is open"
            }
        }
        if {!$loaded} {
            fail "$name is listed as used but drives nothing"
        }
        continue
    }

    # With spare flops on the chains, a flop whose scan input is not tied
    # must take it from the previous chain element, take scan_en on SCE and
    # feed the next element only.
    set on_chain 0
    if {$function eq "flop"} {
        set scan_net [[$inst findITerm SCD] getNet]
        if {$spare_flops_on_chains && $scan_net ne "NULL" && ![tied $scan_net]} {
            set on_chain 1
            incr chained
        }
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$function eq "tie"} {
                continue
            }
            if {$on_chain && $pin eq "Q"} {
                set next 0
                if {$net ne "NULL"} {
                    foreach load [chain_loads $net] {
                        lassign $load kind load_pin
                        if {$kind eq "logic"} {
                            fail "$name/Q drives the logic pin $load_pin"
                        } elseif {$load_pin eq "$name/SCD"} {
                            fail "$name/Q feeds its own scan input"
                        } else {
                            incr next
                        }
                    }
                }
                if {$next != 1} {
                    fail "$name/Q feeds $next chain elements, not one"
                }
                continue
            }
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                fail "$name/$pin drives a load"
            }
            continue
        }
        if {$net eq "NULL"} {
            fail "$name/$pin is open"
        } elseif {$pin eq "CLK"} {
            if {![fed_from $net $root_net]} {
                fail "$name/CLK is not on the core clock tree"
            }
        } elseif {$pin eq "RESET_B"} {
            if {![fed_from $net $reset_net]} {
                fail "$name/RESET_B is not on the synchronized core reset"
            }
        } elseif {$on_chain && $pin eq "SCD"} {
            if {![from_chain $net]} {
                fail "$name/SCD is not driven by the previous chain element"
            }
        } elseif {$on_chain && $pin eq "SCE"} {
            if {![buffered_from $net $scan_enable_net]} {
                fail "$name/SCE is not on scan_en"
            }
        } elseif {![tied $net]} {
            fail "$name/$pin is not tied"
        }
    }
}
foreach name [lsort [array names used]] {
    if {!$used($name)} {
        fail "$name is listed as used but is not a spare gate or flop"
    }
}

puts [format "%-10s %6s %8s %6s %6s" function west channel east total]
set total 0
foreach function $functions {
    set row 0
    set line [format "%-10s" $function]
    foreach region {west channel east} {
        set n [expr {[info exists count($region,$function)] ? $count($region,$function) : 0}]
        append line [format " %[expr {$region eq "channel" ? 8 : 6}]d" $n]
        incr row $n
    }
    puts "$line [format %6d $row]"
    incr total $row
}
puts [format "%d spare cells, %.0f um2" $total $area]
if {$used_file ne ""} {
    puts "[array size used] used by a change, as $used_file lists"
}
if {$spare_flops_on_chains} {
    set flops 0
    foreach region {west channel east} {
        if {[info exists count($region,flop)]} {
            incr flops $count($region,flop)
        }
    }
    puts "$chained of $flops spare flops on the scan chains"
}
if {$total == 0} {
    fail "no spare cells"
}
foreach message [lrange $failures 0 19] {
    puts "FAIL $message"
}
if {[llength $failures]} {
    puts "SPARE CELLS FAIL, [llength $failures] problems"
    exit 1
}
puts "SPARE CELLS PASS"
