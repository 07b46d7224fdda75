source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_db $::env(SCAN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Logic cells and regions
# The west and east regions lie beside the SRAM columns. Everything between
# them, the central channel and the gaps between the columns, counts as the
# channel.
set logic {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
    } elseif {[$master isCore]} {
        lappend logic [center $inst]
    }
}
set sram_x0 1e9
set sram_x1 -1e9
foreach inst $srams {
    set box [$inst getBBox]
    set sram_x0 [expr {min($sram_x0, [microns [$box xMin]])}]
    set sram_x1 [expr {max($sram_x1, [microns [$box xMax]])}]
}
proc region {x} {
    if {$x < $::sram_x0} {
        return west
    } elseif {$x > $::sram_x1} {
        return east
    }
    return channel
}
proc over_sram {x y} {
    foreach inst $::srams {
        set box [$inst getBBox]
        if {$x >= [microns [$box xMin]] - $::sram_halo && $x <= [microns [$box xMax]] + $::sram_halo
                && $y >= [microns [$box yMin]] - $::sram_halo && $y <= [microns [$box yMax]] + $::sram_halo} {
            return 1
        }
    }
    return 0
}

# Cluster sites
# One cluster in each square of the spare grid that holds logic, at the
# square's centre. Where the centre lies on an SRAM, the cluster goes to the
# logic cell of that square nearest the centre instead.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set columns [expr {int(ceil([microns [$core dx]] / $spare_pitch_x))}]
set rows [expr {int(round([microns [$core dy]] / $spare_pitch_y))}]
set pitch_y [expr {[microns [$core dy]] / $rows}]
array set square {}
foreach cell $logic {
    lassign $cell x y
    set column [expr {min($columns - 1, int(($x - $core_x0) / $spare_pitch_x))}]
    set row [expr {min($rows - 1, int(($y - $core_y0) / $pitch_y))}]
    lappend square($column,$row) $cell
}
set sites {}
foreach key [lsort -dictionary [array names square]] {
    if {[llength $square($key)] < $spare_min_cells} {
        continue
    }
    lassign [split $key ,] column row
    set x [expr {$core_x0 + ($column + 0.5) * $spare_pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    if {[over_sram $x $y]} {
        set best ""
        foreach cell $square($key) {
            set distance [expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $cell
            }
        }
        lassign $nearest x y
    }
    lappend sites [list $x $y]
}

# Spare flops on the chains
# Where the setting asks for it, a spare flop takes the scan enable of the
# nearest register whose enable net is still under the kit's fanout limit of
# 8, a leaf of the buffered scan_en tree. Its scan input is left open for the
# scan stage, which must then come after this one.
set chained [expr {[info exists spare_flops_on_chains] && $spare_flops_on_chains}]
set enables {}
if {$chained} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            error "[$inst getName] is already on a chain, so the spare flops would be left off"
        }
        lappend enables [list {*}[center $inst] [[$inst findITerm SCE] getNet]]
    }
}
proc nearest_enable {x y} {
    set candidates {}
    foreach entry $::enables {
        lassign $entry register_x register_y net
        lappend candidates [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $net]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set net [lindex $candidate 1]
        if {[llength [$net getITerms]] <= 8} {
            return $net
        }
    }
    error "no scan enable net has a load to spare"
}

# Clusters
# Every input is tied low through the cluster's own tie cells, at most eight
# pins a tie, and every output is left open. A flop takes the core clock at
# the root net, so that the clock tree stage hangs it on a free tap like any
# ungated register, and the synchronized core reset, so that a metal change
# needs neither.
set root_net [[[$block findInst u_clock_switch.u_root] findITerm Y] getNet]
set reset_net [$block findNet core_reset_n]
if {$reset_net eq "NULL"} {
    error "core_reset_n not found"
}
set count(west) 0
set count(channel) 0
set count(east) 0
set spare_area 0.0
foreach site [lsort -real -index 0 $sites] {
    lassign $site x y
    set region [region $x]
    set prefix [format "spare_%s_%02d" $region $count($region)]
    incr count($region)
    # The cluster's cells stand in one row, centred on its site.
    set width 0.0
    foreach {function master_name} $spare_cells {
        set width [expr {$width + [microns [[$db findMaster $master_name] getWidth]]}]
    }
    set offset [expr {-$width / 2}]
    set tied {}
    foreach {function master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$function]
        $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [microns [$master getWidth]]}]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [$inst findITerm [$mterm getName]]
            switch [$mterm getName] {
                CLK {
                    $pin connect $root_net
                }
                RESET_B {
                    $pin connect $reset_net
                }
                SCE {
                    if {$chained} {
                        $pin connect [nearest_enable $x $y]
                    } else {
                        lappend tied $pin
                    }
                }
                SCD {
                    if {!$chained} {
                        lappend tied $pin
                    }
                }
                default {
                    lappend tied $pin
                }
            }
        }
    }
    set ties [expr {int(ceil([llength $tied] / 8.0))}]
    for {set k 0} {$k < $ties} {incr k} {
        set master [$db findMaster [lindex $tie_low 0]]
        set inst [odb::dbInst_create $block $master ${prefix}_tie_$k]
        set net [odb::dbNet_create $block ${prefix}_tie_net_$k]
        [$inst findITerm [lindex $tie_low 1]] connect $net
        foreach pin [lrange $tied [expr {8 * $k}] [expr {8 * $k + 7}]] {
            $pin connect $net
        }
        $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [microns [$master getWidth]]}]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Gates, ties and their nets are kept from repair once their supplies are
# joined, since global_connect passes over a cell marked so. Flops stay free,
# because a flop that the tree builder may not touch stops it.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
    }
}

# Reach
# Distance from every logic cell to the centre of its nearest cluster
array set members {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> cluster]} {
        lappend members($cluster) [center $inst]
    }
}
set clusters {}
foreach cluster [array names members] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $members($cluster) {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend clusters [list [expr {$sum_x / [llength $members($cluster)]}] [expr {$sum_y / [llength $members($cluster)]}]]
}
set farthest 0.0
foreach cell $logic {
    lassign $cell x y
    set nearest 1e9
    foreach cluster $clusters {
        set distance [expr {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell $cell
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match spare_* [$inst getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set report [open $report_dir/spares.rpt w]
puts $report [format "clusters %d (west %d, channel %d, east %d), grid %.1f x %.1f um" \
    [llength $clusters] $count(west) $count(channel) $count(east) $spare_pitch_x $pitch_y]
puts $report [format "spare area %.0f um2, %.2f%% of %.0f um2 of logic" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $report [format "farthest logic cell %.1f um from a cluster, at (%.1f, %.1f)" $farthest {*}$farthest_cell]
close $report
puts [exec cat $report_dir/spares.rpt]
if {$farthest > $spare_reach} {
    error [format "a logic cell lies %.1f um from the nearest spare cluster, over %.1f" $farthest $spare_reach]
}

write_db $out_dir/$top.odb
