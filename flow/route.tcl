source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_db $::env(CTS_DB)

set ::clock_tree_built 1
read_sdc $main_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use

# Diodes at the SRAMs
# The SRAM's LEF gives only part of its own input wire, which takes up to
# 41% of the antenna limit in the layout, and the check on the detailed
# wires cannot see it. Every SRAM input therefore gets a diode in the rows
# just outside the halo beside its pin, and every gate that an SRAM output
# drives gets one beside it. They go in ahead of the global route, so that
# the router joins each diode on the pin's own low metal.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_width [$diode_master getWidth]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set diode_reach [expr {round($sram_diode_reach * $dbu)}]

proc add_diode {name net x y orient status} {
    global block diode_master
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus $status
    [$diode findITerm A] connect $net
    return $diode
}

# Rows on the pin side of an SRAM, nearest first
proc pin_side_rows {sram} {
    global block
    set box [$sram getBBox]
    set pins_down [expr {[$sram getOrient] eq "R0"}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$pins_down && [$row_box yMax] <= [$box yMin]} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {!$pins_down && [$row_box yMin] >= [$box yMax]} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    set nearest {}
    foreach entry [lsort -integer -index 0 $rows] {
        lappend nearest [lindex $entry 1]
    }
    return $nearest
}

# Cells that the legalizer will not move keep their place in those rows.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc fixed_spans {row} {
    global fixed_boxes
    set row_box [$row getBBox]
    set spans {}
    foreach box $fixed_boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
            lappend spans [list $x0 $x1]
        }
    }
    return $spans
}

proc span_free {spans x0 x1} {
    foreach span $spans {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

set input_diodes 0
set output_diodes 0
set diode_offsets {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} {
        continue
    }
    set rows [lrange [pin_side_rows $sram] 0 [expr {$sram_diode_rows - 1}]]
    set cursor {}
    set spans {}
    foreach row $rows {
        lappend cursor [[$row getBBox] xMin]
        lappend spans [fixed_spans $row]
    }
    set pins {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set pin_box [$iterm getBBox]
            lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            foreach sink [$net getITerms] {
                if {[$sink getInst] eq $sram || ![$sink isInputSignal]} {
                    continue
                }
                set load [$sink getInst]
                set x [[$load getBBox] xMax]
                set y [[$load getBBox] yMin]
                add_diode sram_output_diode_$output_diodes $net $x $y [$load getOrient] PLACED
                incr output_diodes
            }
        }
    }
    # Each input's diode takes the nearest row where it lands within reach
    # of its pin, and the farthest row's free place after that.
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_x iterm
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row [lindex $rows $index]
            set origin [[$row getBBox] xMin]
            set x [expr {$pin_x - $diode_width / 2}]
            set x [expr {$origin + int(round(double($x - $origin) / $site_step)) * $site_step}]
            set x [expr {max($x, [lindex $cursor $index])}]
            while {![span_free [lindex $spans $index] $x [expr {$x + $diode_width}]]} {
                incr x $site_step
            }
            if {$x + $diode_width / 2 - $pin_x <= $diode_reach || $index == [llength $rows] - 1} {
                add_diode sram_input_diode_$input_diodes [$iterm getNet] $x [[$row getBBox] yMin] [$row getOrient] FIRM
                lset cursor $index [expr {$x + $diode_width}]
                lappend diode_offsets [expr {abs($x + $diode_width / 2 - $pin_x) / double($dbu)}]
                incr input_diodes
                break
            }
        }
    }
}
detailed_placement

# The diodes load the SRAM input nets, and a write mask net that serves
# several SRAM pins went over the slew limit at sign-off, so those nets are
# repaired again with the clock tree stage's margins.
estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin
detailed_placement
check_placement -verbose
global_connect
set diode_report [open $report_dir/sram_diodes.rpt w]
puts $diode_report "$input_diodes diodes at SRAM inputs, widest x offset from the pin [format %.2f [tcl::mathfunc::max {*}$diode_offsets]] um"
puts $diode_report "$output_diodes diodes beside gates that SRAM outputs drive"
close $diode_report
puts [exec cat $report_dir/sram_diodes.rpt]

# Global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $cts_min_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
write_guides $out_dir/$top.guide

# Timing at global route, judged before the detailed route is spent
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report_dir/global_route_slack.rpt
report_tns -digits 3 >> $report_dir/global_route_slack.rpt
report_worst_slack -min -digits 3 >> $report_dir/global_route_slack.rpt
puts [exec cat $report_dir/global_route_slack.rpt]

# Antennas
# Diodes go in on the global route, and fill follows them so that it takes
# only the space they leave.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/antenna_global.rpt

# Decap and fill
# Decap takes every free site where one fits, ahead of the detailed route, so
# that the router sees its Metal1 supply shapes, which reach deep into the
# cell. Plain fill takes the rest of each gap. The placer fills a gap with the
# first cell of the list that fits, so the decap cells lead it.
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose
global_connect
write_db $out_dir/$top.global.odb

# Detailed route
set_routing_layers -signal $detail_min_layer-$max_routing_layer -clock $cts_min_layer-$max_routing_layer
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $detail_iterations -verbose 1

# Saved apart from the stage's result, which make removes if a later step fails
write_db $out_dir/$top.detailed.odb

# A second antenna round only where the detailed wires still break the rule.
# The fill comes out first to leave room for the diodes.
if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $detail_iterations -verbose 1
    check_antennas -report_file $report_dir/antenna.rpt
}

write_db $out_dir/$top.odb
