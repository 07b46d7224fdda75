source flow/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_slow
read_liberty $sram_lib_slow
read_verilog $::env(NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Cell and macro area
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
    } else {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]
set macro_area [expr {[llength $srams] * $sram_width * $sram_height}]
puts "cells [format %.0f $cell_area] um2, [llength $srams] SRAMs [format %.0f $macro_area] um2"

# Outline
lassign $die_size die_width die_height
lassign $core_size core_width core_height
set core_x0 [expr {($die_width - $core_width) / 2}]
set core_y0 [expr {($die_height - $core_height) / 2}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts "core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
puts "utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% at synthesis"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Routing tracks on the cell grid: 0.48 um across for the upright layers and
# 0.42 um for the flat ones, which the kit's own pitches don't both give.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM columns
# The middle gap sits at the center of the strip with column 1 west of it and
# columns 2 and 3 east. North macros keep R0, south ones are mirrored (MX):
# the macro's pins are on its bottom edge, so both pin edges face the channel.
# A derivative may move the middle gap off the centre and narrow the second
# gap.
if {[info exists middle_gap_center]} {
    set middle [expr {$core_x0 + $middle_gap_center}]
} else {
    set middle [expr {($core_x0 + $core_x1) / 2}]
}
if {![info exists second_gap]} {
    set second_gap $column_gap
}
set column_x(1) [expr {$middle - $column_gap / 2 - $sram_width}]
set column_x(2) [expr {$middle + $column_gap / 2}]
set column_x(3) [expr {$column_x(2) + $sram_width + $second_gap}]
foreach column {1 2 3} {
    set column_x($column) [expr {$core_x0 + round(($column_x($column) - $core_x0) / $site_width) * $site_width}]
}
if {$column_x(1) - $core_x0 < 2 * $column_gap || $core_x1 - ($column_x(3) + $sram_width) < $second_gap} {
    error "core of [format %.0f $core_width] um leaves no west or east region beside the SRAM columns"
}

set sram_slot {
    u_rxbuf0  {1 north}
    u_rxbuf1  {1 south}
    u_pilots  {2 north}
    u_weights {2 south}
    u_txbuf0  {3 north}
    u_txbuf1  {3 south}
}
foreach inst $srams {
    set wrapper [lindex [split [$inst getName] "./"] 0]
    if {![dict exists $sram_slot $wrapper]} {
        error "SRAM [$inst getName] has no place in the floorplan"
    }
    lassign [dict get $sram_slot $wrapper] column side
    if {$side eq "north"} {
        place_macro -macro_name [$inst getName] -location [list $column_x($column) [expr {$core_y1 - $sram_height}]] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $column_x($column) $core_y0] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}
if {[llength $srams] != [dict size $sram_slot]} {
    error "expected [dict size $sram_slot] SRAMs, found [llength $srams]"
}

# Keep-outs
# Rows stop short of each macro, with more room on the pin edge for its
# escape routing and the hold delay cells on its inputs.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo_pin_side

# Clock switch
# The oscillator gates, the combiner, the root driver and the test muxes of
# the switch's own registers stand fixed in the middle gap, a few hundred
# microns below the clock ports, so that the placer cannot pull them towards
# the west registers they also clock.
set switch_x [expr {$core_x0 + round(($middle - 12.0 - $core_x0) / $site_width) * $site_width}]
set switch_row [expr {int(($die_height - $switch_depth - $core_y0) / $row_height)}]
set switch_cells {
    u_clock_switch.u_gate_a    0.0  2
    u_clock_switch.u_gate_b    0.0  1
    u_clock_switch.u_gate_scan 12.0 2
    u_clock_switch.u_combine   12.0 1
    u_clock_switch.u_root      12.0 0
    u_clock_switch.u_clock_a_mux.u_cell -12.0 2
    u_clock_switch.u_clock_b_mux.u_cell -12.0 1
}
proc place_switch_cell {name offset row} {
    global block switch_x switch_row core_y0 row_height dbu
    if {[$block findInst $name] eq "NULL"} {
        error "clock switch cell $name not found"
    }
    set y [expr {$core_y0 + ($switch_row + $row) * $row_height}]
    set orientation R0
    foreach site_row [$block getRows] {
        if {[[$site_row getBBox] yMin] == round($y * $dbu)} {
            set orientation [$site_row getOrient]
        }
    }
    place_inst -name $name -location [list [expr {$switch_x + $offset}] $y] -orientation $orientation -status FIRM
}
foreach {name offset row} $switch_cells {
    place_switch_cell $name $offset $row
}

# A derivative may also fix the switch's own registers in the rows below,
# so that the gate enables they drive stay short. Repair passes over those
# nets, because every mode holds the enables by case analysis.
if {[info exists switch_registers]} {
    foreach {name offset row} $switch_registers {
        place_switch_cell $name $offset $row
    }
}

# Soft blockages fill the gaps between the columns beside the SRAMs, so that
# logic stays in the channel and the gaps keep their vertical routing.
set channel_y0 [expr {$core_y0 + $sram_height + $sram_halo_pin_side}]
set channel_y1 [expr {$core_y1 - $sram_height - $sram_halo_pin_side}]
foreach {west east} [list [expr {$column_x(1) + $sram_width}] $column_x(2) [expr {$column_x(2) + $sram_width}] $column_x(3)] {
    foreach {lower upper} [list $core_y0 $channel_y0 $channel_y1 $core_y1] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($west * $dbu)}] [expr {round($lower * $dbu)}] \
            [expr {round($east * $dbu)}] [expr {round($upper * $dbu)}]]
        $blockage setSoft
    }
}

# Pins
# Each interface is listed in its order along the edge, west to east on the
# north and south edges and south to north on the west and east edges.
proc bus {name high} {
    set bits {}
    for {set bit $high} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc interleave {first second high} {
    set bits {}
    for {set bit $high} {$bit >= 0} {incr bit -1} {
        lappend bits "$first\[$bit\]" "$second\[$bit\]"
    }
    return $bits
}

proc place_edge {edge names start} {
    global pin_tracks pin_layer_vertical pin_layer_horizontal track_pitch_x track_pitch_y die_width die_height
    set track [expr {$edge in {north south} ? $track_pitch_x : $track_pitch_y}]
    set position [expr {round($start / $track) * $track}]
    foreach name $names {
        if {$edge in {north south}} {
            set y [expr {$edge eq "north" ? $die_height - 0.4 : 0.4}]
            place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $y] -pin_size {0.2 0.8} -placed_status
        } else {
            set x [expr {$edge eq "east" ? $die_width - 0.4 : 0.4}]
            place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $position] -pin_size {0.8 0.2} -placed_status
        }
        set position [expr {$position + $pin_tracks * $track}]
    }
}

# Receive port in the front end's order: clock, qualifiers, guard, then the
# sample with I and Q bits side by side from the most significant bit.
set receive [concat rx_clk rx_valid rx_sym_start [bus rx_guard 1] [interleave rx_i rx_q 11]]
place_edge north $receive [expr {$core_x0 + 2 * $column_gap}]

# Transmit port at the east end, ending with its clock
set transmit [concat tx_sym_start tx_valid [interleave tx_i tx_q 11] tx_clk]
if {![info exists transmit_inset]} {
    set transmit_inset [expr {2 * $column_gap}]
}
place_edge south $transmit [expr {$core_x1 - $transmit_inset - [llength $transmit] * $pin_tracks * $track_pitch_x}]

# Clocks above the middle gap
set clocks {osc_a_clk osc_b_clk scan_clk}
place_edge north $clocks [expr {$middle - $pin_tracks * $track_pitch_x}]

# APB, resets and test inputs on the west edge, centered
set west [concat [bus scan_in 7] scan_en scan_mode core_rst_n \
    apb_pslverr apb_pready [bus apb_prdata 31] [bus apb_pwdata 31] [bus apb_paddr 11] \
    apb_pwrite apb_penable apb_psel apb_presetn pclk]
place_edge west $west [expr {$die_height / 2 - [llength $west] * $pin_tracks * $track_pitch_y / 2}]

# Scan outputs on the east edge, centered
set east [bus scan_out 7]
place_edge east $east [expr {$die_height / 2 - [llength $east] * $pin_tracks * $track_pitch_y / 2}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the outline"
    }
}

# Tie cells next to their loads
set tie_high_port [get_lib_pins */[join $tie_high /]]
set tie_low_port [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation $tie_separation $tie_high_port
repair_tie_fanout -separation $tie_separation $tie_low_port

# Scan flops
# Every flop becomes its scan twin now, because scan_replace stops on IHP once
# the power grid is built. The chains are stitched after placement.
set_dft_config -max_chains 8
scan_replace

# Scan enables go to the scan_en port now, so that placement and buffering
# see that net at its full fanout. Scan inputs stay open until stitching.
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $scan_enable
    }
}

report_design_area
write_db $out_dir/$top.odb
