# Decap count, capacitance and placement on a final database.
# Run from the project root: INPUT_DB=build/final/haboob_ecr.odb openroad -exit scripts/decap_report.tcl

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_db $::env(INPUT_DB)

# Capacitance of each decap cell in fF
# Small-signal capacitance between VDD and VSS at 1.2 V and 25 C with the
# kit's typical MOS models (mos_tt), from scripts/decap_capacitance.py on the
# kit's transistor netlist of each cell. These are estimates from a typical
# model: the slow corner gives 5% less and the fast corner 4% more.
set decap_capacitance(sg13g2_decap_4) 17.92
set decap_capacitance(sg13g2_decap_8) 35.47

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc fail {message} {
    puts "decap: FAIL $message"
    exit 1
}

proc box_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Decap cells
set decaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_decap_* $master]} {
        continue
    }
    if {![info exists decap_capacitance($master)]} {
        fail "no capacitance figure for $master ([$inst getName])"
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    lappend decaps [list $master {*}[box_of $inst]]
}
if {[llength $decaps] == 0} {
    fail "the database holds no decap cell"
}

puts [format "%-18s %8s %10s %12s" cell count "fF each" "total pF"]
set total 0.0
foreach master [lsort [array names decap_capacitance]] {
    set count 0
    foreach decap $decaps {
        if {[lindex $decap 0] eq $master} {
            incr count
        }
    }
    set capacitance [expr {$count * $decap_capacitance($master)}]
    set total [expr {$total + $capacitance}]
    puts [format "%-18s %8d %10.2f %12.2f" $master $count $decap_capacitance($master) [expr {$capacitance / 1000.0}]]
}
puts [format "%-18s %8d %10s %12.2f" total [llength $decaps] "" [expr {$total / 1000.0}]]

# Clock cells
# Every driver of a net that carries a clock in the main mode, and every
# clock gate, whether or not that mode runs its clock.
set ::clock_tree_built 1
read_sdc $main_sdc
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set clock_cells_by_name([[$iterm getInst] getName]) [$iterm getInst]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_lgcp_1 sg13g2_slgcp_1}} {
        set clock_cells_by_name([$inst getName]) $inst
    }
}
if {[array size clock_cells_by_name] == 0} {
    fail "no clock cell found"
}
foreach name [lsort [array names clock_cells_by_name]] {
    lappend clock_cells [box_of $clock_cells_by_name($name)]
    set kind [[$clock_cells_by_name($name) getMaster] getName]
    if {![info exists clock_kinds($kind)]} {
        set clock_kinds($kind) 0
    }
    incr clock_kinds($kind)
}

# Decap near the clock cells
# Distance is the gap between the two cell outlines. A decap cell counts once
# however many clock cells it is near.
set bin 25.0
foreach decap $decaps {
    lassign $decap master x0 y0 x1 y1
    set key [expr {int(($x0 + $x1) / 2 / $bin)}],[expr {int(($y0 + $y1) / 2 / $bin)}]
    lappend decap_bins($key) $decap
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0.0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0.0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($dx, $dy)}]
}

puts ""
puts "clock cells [llength $clock_cells]:"
foreach kind [lsort [array names clock_kinds]] {
    puts [format "  %-22s %6d" $kind $clock_kinds($kind)]
}
puts [format "%-12s %8s %12s %16s %18s" within decaps "total pF" "clocks with none" "mean per clock"]
foreach radius {10 25} {
    array unset near
    set bare 0
    set sum 0.0
    foreach box $clock_cells {
        lassign $box x0 y0 x1 y1
        set own 0.0
        for {set i [expr {int($x0 / $bin) - 2}]} {$i <= int($x1 / $bin) + 2} {incr i} {
            for {set j [expr {int($y0 / $bin) - 2}]} {$j <= int($y1 / $bin) + 2} {incr j} {
                if {![info exists decap_bins($i,$j)]} {
                    continue
                }
                foreach decap $decap_bins($i,$j) {
                    if {[gap $box [lrange $decap 1 4]] <= $radius} {
                        set near($decap) 1
                        set own [expr {$own + $decap_capacitance([lindex $decap 0])}]
                    }
                }
            }
        }
        if {$own == 0.0} {
            incr bare
        }
        set sum [expr {$sum + $own}]
    }
    set capacitance 0.0
    foreach decap [array names near] {
        set capacitance [expr {$capacitance + $decap_capacitance([lindex $decap 0])}]
    }
    puts [format "%-12s %8d %12.2f %16d %15.1f fF" "$radius um" [array size near] [expr {$capacitance / 1000.0}] $bare \
        [expr {$sum / [llength $clock_cells]}]]
}

# Floorplan regions
# The SRAM columns are found from the macros, two to a column. West and east
# lie outside the columns, the channel inside them, the gaps between them.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lassign [box_of $inst] x0 y0 x1 y1
        set column [format %.2f $x0]
        if {![info exists column_edges($column)]} {
            set column_edges($column) [list $x0 $x1]
            lappend columns $column
        }
    }
}
if {[llength $columns] != 3} {
    fail "[llength $columns] SRAM columns, expected 3"
}
set columns [lsort -real $columns]
set regions {west channel "middle gap" "second gap" east}
foreach region $regions {
    set region_count($region) 0
    set region_capacitance($region) 0.0
}
lassign $column_edges([lindex $columns 0]) west_edge column_1_east
lassign $column_edges([lindex $columns 1]) column_2_west column_2_east
lassign $column_edges([lindex $columns 2]) column_3_west east_edge
foreach decap $decaps {
    lassign $decap master x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {$x < $west_edge} {
        set region west
    } elseif {$x > $east_edge} {
        set region east
    } elseif {$x > $column_1_east && $x < $column_2_west} {
        set region "middle gap"
    } elseif {$x > $column_2_east && $x < $column_3_west} {
        set region "second gap"
    } else {
        set region channel
    }
    incr region_count($region)
    set region_capacitance($region) [expr {$region_capacitance($region) + $decap_capacitance($master)}]
}
puts ""
puts [format "columns at x %.2f to %.2f, %.2f to %.2f and %.2f to %.2f um" \
    {*}$column_edges([lindex $columns 0]) {*}$column_edges([lindex $columns 1]) {*}$column_edges([lindex $columns 2])]
puts [format "%-12s %8s %12s" region decaps "total pF"]
foreach region $regions {
    puts [format "%-12s %8d %12.2f" $region $region_count($region) [expr {$region_capacitance($region) / 1000.0}]]
}
puts "decap: PASS"
