source flow/settings.tcl
source flow/delay_chain.tcl
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner slow $sram_lib_slow
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $sram_lib_fast
read_db $::env(INPUT_DB)

# Constraints before the tree
# The port budgets count from the mean register arrival, which needs the tree,
# so the SDC is read here with ideal clocks and again once the tree is built.
proc read_main_sdc {} {
    utl::teeStringBegin
    read_sdc $::main_sdc
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING} $messages]} {
        error "$::main_sdc does not read cleanly"
    }
    # As in placement, scan_en is timed as a core input so that repair sees
    # its net and the shift paths get hold repair.
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock core 0.0 [get_ports scan_en]
}
read_main_sdc

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $cts_min_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# Output net of a clock tree cell, or empty for a sink
proc clock_node_output {inst} {
    set master [[$inst getMaster] getName]
    foreach {pattern pin} {sg13g2_buf_* X sg13g2_inv_* Y sg13g2_nand2_* Y sg13g2_*lgcp_* GCLK} {
        if {[string match $pattern $master]} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                return ""
            }
            return $net
        }
    }
    return ""
}

# Forwarded clock ports and SRAM clocks
# The tree builder takes no port as a sink, and it would put the SRAM clock
# pins on the tree of the clock gates, whose branches run early. So the port
# buffers that placement put on rx_clk and tx_clk and the SRAM clock pins are
# cut off the root net here and hung on the built tree further down. The
# forwarded clocks share that net until then, and two clocks on one net stop
# the tree builder (CTS-0114), so they are dropped until the constraints are
# read again.
set root_net [[[$block findInst u_clock_switch.u_root] findITerm Y] getNet]
set detached {}
foreach port {rx_clk tx_clk} {
    set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    # The forwarded clocks' port buffers take a size whose rising edge is
    # no slower than its falling one, since nothing follows them.
    $buffer swapMaster [[ord::get_db] findMaster $forwarded_port_buffer]
    set input [$buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    lappend detached $input
    # Repair buffers left between the root and the port buffer go too.
    while {$net ne $root_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            error "$port is not driven from the root net through buffers alone"
        }
        set inst [$driver getInst]
        set net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set input [$inst findITerm A_CLK]
        if {[$input getNet] ne $root_net} {
            error "[$inst getName] is not clocked from the root net"
        }
        $input disconnect
        lappend detached $input
    }
}
delete_generated_clock [get_clocks {rx_clk tx_clk}]

# Clock input ports
# Every switching port drives one buffer at its pin. The oscillator and scan
# clock inputs feed the switch's gates and test muxes, so placement leaves
# them alone and the buffers go in here.
foreach port {osc_a_clk osc_b_clk scan_clk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer($port)] clkport_$port]
    set buffered [odb::dbNet_create $block clkport_${port}_net]
    $buffered setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    # Beside the switch, so that the port's own driver carries the wire down
    # from the pin and the buffer drives only the switch's short inputs.
    $buffer setLocation {*}[[$block findInst u_clock_switch.u_gate_a] getLocation]
    $buffer setPlacementStatus PLACED
}
detailed_placement

# Trunk
# The root drives a balanced trunk of inverters along the middle of the
# central channel: a driver pair at the root, then four levels that halve
# the strip each time and end in sixteen taps. Inverters of one size in
# pairs keep the difference between rise and fall delay small, and each
# level is one stage where a buffer would be two. The clock gates of each
# tap's sixteenth of the strip hang on the tap itself, high in their local
# trees, and its free registers on one buffer that the tree builder builds
# below.
set root [$block findInst u_clock_switch.u_root]
set root_net [[$root findITerm Y] getNet]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set channel_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc clock_cell {name master input_net x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block [string map {clktrunk clktrunknet clktap clktapnet} $name]]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
}
set root_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
    }
}

# Gate cloning
# A few gates serve registers spread over half the strip, and their local
# trees took 0.9 to 1.0 ns where the others take 0.3 to 0.7. Such a gate is
# cloned, each copy serving the registers of one stretch of the strip with
# the same enable and test enable, and each copy hangs on its own tap.
set clone_count 0
foreach iterm $root_loads {
    set gate [$iterm getInst]
    set master [$gate getMaster]
    if {![string match sg13g2_*lgcp* [$master getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found x y
            lappend sinks [list $x $y $load]
        }
    }
    set sinks [lsort -integer -index 0 $sinks]
    set west [lindex $sinks 0 0]
    set span [expr {[lindex $sinks end 0] - $west}]
    set pieces [expr {int(ceil($span / ($gate_clone_span * 1000.0)))}]
    if {$pieces < 2} {
        continue
    }
    set width [expr {double($span) / $pieces}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set group {}
        foreach sink $sinks {
            if {min($pieces - 1, int(([lindex $sink 0] - $west) / $width)) == $piece} {
                lappend group $sink
            }
        }
        if {![llength $group]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        if {$piece == 0} {
            $gate setLocation {*}$location
            continue
        }
        set clone [odb::dbInst_create $block $master [$gate getName]_clone_$piece]
        set clone_net [odb::dbNet_create $block [$gated getName]_clone_$piece]
        $clone_net setSigType CLOCK
        foreach pin {GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm CLK] connect $root_net
        [$clone findITerm GCLK] connect $clone_net
        foreach sink $group {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $clone_net
        }
        $clone setLocation {*}$location
        $clone setPlacementStatus PLACED
        lappend root_loads [$clone findITerm CLK]
        incr clone_count
    }
    puts [format "%s: registers over %.0f um, %d copies" [$gate getName] [expr {$span / 1000.0}] $pieces]
}
puts "$clone_count gate copies"

# The combiner's NOR3 pulls up through three transistors in series, so the
# falling edge leaves the root later than the rising one: 116 ps at the slow
# corner behind the RTL's inv_4, which would leave the low phase at the root
# under 4.5 ns. The smallest driver on the light load of the trunk's first
# inverter halves that.
$root swapMaster [[ord::get_db] findMaster $root_driver]
lassign [$root getLocation] root_x root_y
# Each half of the strip has its own second head inverter, so that no stage
# drives both long first-level wires.
set net [clock_cell clktrunk_head_0 $trunk_head_inverter $root_net $root_x $root_y]
set level_nets [list \
    [clock_cell clktrunk_head_west $trunk_inverter $net $root_x $root_y] \
    [clock_cell clktrunk_head_east $trunk_inverter $net $root_x $root_y]]
for {set level 1} {$level <= $trunk_levels} {incr level} {
    set next {}
    set spacing [expr {$core_width / double(1 << $level)}]
    for {set k 0} {$k < (1 << $level)} {incr k} {
        set x [expr {$core_x0 + ($k + 0.5) * $spacing}]
        set parent [expr {$level == 1 ? $k : $k / 2}]
        lappend next [clock_cell clktrunk_${level}_$k $trunk_inverter [lindex $level_nets $parent] $x $channel_y]
    }
    set level_nets $next
}
set tap_nets $level_nets
set tap_width [expr {$core_width / double([llength $tap_nets])}]
set free_nets {}
for {set k 0} {$k < [llength $tap_nets]} {incr k} {
    lappend free_nets [clock_cell clktap_free_$k $free_tap_buffer [lindex $tap_nets $k] \
        [expr {$core_x0 + ($k + 0.5) * $tap_width}] $channel_y]
}
# A tap takes at most six gates beside its free buffer, so a crowded
# sixteenth passes its extra gates to the nearest tap with room.
set gate_count 0
foreach iterm $root_loads {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
        set order {}
        for {set k 0} {$k < [llength $tap_nets]} {incr k} {
            lappend order [list $k [expr {abs($x - ($core_x0 + ($k + 0.5) * $tap_width))}]]
        }
        foreach candidate [lsort -real -index 1 $order] {
            set k [lindex $candidate 0]
            if {[llength [[lindex $tap_nets $k] getITerms]] < $cts_cluster_size} {
                break
            }
        }
        $iterm connect [lindex $tap_nets $k]
        incr gate_count
    } else {
        set k [expr {min([llength $tap_nets] - 1, max(0, int(($x - $core_x0) / $tap_width)))}]
        $iterm connect [lindex $free_nets $k]
    }
}
puts "trunk: $gate_count clock gates on [llength $tap_nets] taps, [expr {[llength $root_loads] - $gate_count}] registers below them"

# Clock nets
# The tree is built below the trunk's taps and the switch's test muxes, down
# through every clock gate. The trunk itself is left as it is.
set clock_sources {
    u_clock_switch.u_clock_a_mux.u_cell X
    u_clock_switch.u_clock_b_mux.u_cell X
    u_pclk_mux.u_cell X
}
set clock_nets {}
set pending $free_nets
foreach {name pin} $clock_sources {
    lappend pending [[[$block findInst $name] findITerm $pin] getNet]
}
foreach net $tap_nets {
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
        }
    }
}
puts "clock nets [llength $clock_nets]"

# Tree
# Without non-default rules on the tree, because timing repair after the tree
# stopped on them in this flow's kit (ODB-0445).
clock_tree_synthesis -clk_nets [join $clock_nets " "] -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -balance_levels -apply_ndr none -repair_clock_nets

# Wide tree nets
# The tree builder leaves a few first-level nets of local trees with 16
# loads, over the kit's fanout limit. Their loads are split west to east
# into groups of at most 8, each behind a new buffer.
set split_count 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $cts_cluster_size} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
        set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers end]] clkbuf_split_$split_count]
        set group_net [odb::dbNet_create $block clknet_split_$split_count]
        $group_net setSigType CLOCK
        incr split_count
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $group_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
}
puts "$split_count buffers split wide tree nets"

# Port and SRAM taps
# Each detached pin gets a tap buffer of its own, driven from the branch net
# of the core tree that feeds the nearest leaf buffer, ahead of any clock
# gate. Where that net has no load to spare the next net up is taken.
set leaf_buffers {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set tap_loads($net) 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr tap_loads($net)
        set inst [$iterm getInst]
        if {![regexp {^clk(buf|trunk|tap)} [$inst getName]]} {
            continue
        }
        set output [clock_node_output $inst]
        if {$output eq ""} {
            continue
        }
        lappend pending $output
        # A leaf buffer drives registers or clock gates, not only buffers.
        # The trunk's inverters are left out, since half of its nets carry
        # the inverted clock.
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            continue
        }
        foreach load [$output getITerms] {
            set name [[$load getInst] getName]
            if {[$load isInputSignal] && ![regexp {^clk(buf|trunk|tap)} $name]} {
                lappend leaf_buffers $inst
                break
            }
        }
    }
}

# Tap buffers
proc late_arrival {pin {clock core}} {
    set found ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock \\^" [$path tag]]} {
                set time [$path arrival]
                if {$found eq "" || $time > $found} {
                    set found $time
                }
            }
        }
        $paths finish
    }
    return $found
}

proc add_buffer {name master input_net location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output_net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $output_net
}

set tap_count 0
# A tap buffer never hangs on a free tap's own net. The tap's buf_4 was
# chosen for its rise and fall on the light load of one tree buffer, and a
# long wire to a tap buffer there made its branch up to 35 ps more uneven.
# Such a pin takes the next nearest leaf buffer instead.
proc tap_branch {leaf} {
    global tap_loads cts_cluster_size
    set branch [[$leaf findITerm A] getNet]
    while {$tap_loads($branch) >= $cts_cluster_size} {
        set driver [[$branch getFirstOutput] getInst]
        if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return ""
        }
        set branch [[$driver findITerm A] getNet]
    }
    if {[string match clktap_* [[[$branch getFirstOutput] getInst] getName]]} {
        return ""
    }
    return $branch
}
foreach input $detached {
    lassign [$input getAvgXY] found x y
    set candidates {}
    foreach inst $leaf_buffers {
        lassign [$inst getLocation] leaf_x leaf_y
        lappend candidates [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $inst]
    }
    set branch ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate nearest_distance nearest
        set branch [tap_branch $nearest]
        if {$branch ne ""} {
            break
        }
    }
    if {$branch eq ""} {
        error "no buffered tree net has a load to spare for [[$input getInst] getName]"
    }
    incr tap_loads($branch)
    # The tap buffer stands at the pin, and the skew balancing below gives
    # it the delay it needs.
    set net [add_buffer clkbuf_tap_$tap_count [lindex $cts_buffers end] $branch [list $x $y]]
    incr tap_count
    $input connect $net
    puts "[[$input getInst] getName] from [$branch getName], [expr {$nearest_distance / 1000.0}] um from [$nearest getName]"
}
global_connect

# Rise and fall at the heads of local trees
# A clock gate driving a tree's first buf_16 rises about 40 ps slower than
# it falls at the slow corner, a free tap's buf_4 about 35 ps, and the
# buffers below add up to 20 ps more. That took some registers past the
# plan's 40 ps budget for the difference of rise and fall delay. Where a
# local tree's worst register exceeds gate_pair_threshold, its first buffer
# becomes an inverter pair whose small first stage, loaded by the large
# second one, delays the falling edge at the output instead. A pair is
# about 30 ps slower than the buffer, which the skew balancing below takes
# up. A tree whose earliest register would then pass the budget the other
# way is left alone.
proc edge_arrival {pin edge} {
    set found ""
    set edge_time [[sta::find_clock core] time $edge]
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ core ([v^]) \(clock prop} [$path tag] -> mark]} {
                continue
            }
            if {($mark eq "^") != ($edge eq "rise")} {
                continue
            }
            set time [expr {[$path arrival] - $edge_time}]
            if {$found eq "" || $time > $found} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}
# Least and greatest rise minus fall over the registers below a net
proc rise_fall_range {net} {
    set range {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [clock_node_output [$iterm getInst]]
        if {$output ne ""} {
            set below [rise_fall_range $output]
        } else {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set rise [edge_arrival $pin rise]
            set fall [edge_arrival $pin fall]
            if {$rise eq "" || $fall eq ""} {
                continue
            }
            set difference [sta::time_sta_ui [expr {$rise - $fall}]]
            set below [list $difference $difference]
        }
        if {![llength $below]} {
            continue
        }
        if {![llength $range]} {
            set range $below
        } else {
            set range [list [expr {min([lindex $range 0], [lindex $below 0])}] [expr {max([lindex $range 1], [lindex $below 1])}]]
        }
    }
    return $range
}
proc report_rise_fall {label} {
    global root_net
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    lassign [rise_fall_range $root_net] least greatest
    puts [format "%s: register rise minus fall %.1f to %.1f ps" $label [expr {1000 * $least}] [expr {1000 * $greatest}]]
}
report_rise_fall "before inverter pairs"
set heads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
        lappend heads [[$inst findITerm GCLK] getNet]
    } elseif {[string match clktap_free_* [$inst getName]]} {
        lappend heads [[$inst findITerm X] getNet]
    }
}
set pair_count 0
foreach head $heads {
    set loads {}
    foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    if {![string match clkbuf* [$first getName]] || ![string match sg13g2_buf_* [[$first getMaster] getName]]} {
        continue
    }
    set output [[$first findITerm X] getNet]
    lassign [rise_fall_range $output] least greatest
    if {$greatest eq "" || $greatest <= $gate_pair_threshold || $least - $gate_pair_gain < -$gate_pair_threshold} {
        continue
    }
    lassign [$first getLocation] x y
    set name [$first getName]
    odb::dbInst_destroy $first
    set middle [odb::dbNet_create $block ${name}_pair]
    $middle setSigType CLOCK
    set stage_1 [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $gate_pair 0]] ${name}_pair_1]
    set stage_2 [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $gate_pair 1]] ${name}_pair_2]
    [$stage_1 findITerm A] connect $head
    [$stage_1 findITerm Y] connect $middle
    [$stage_2 findITerm A] connect $middle
    [$stage_2 findITerm Y] connect $output
    foreach stage [list $stage_1 $stage_2] {
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
    }
    puts [format "%s: registers %.1f to %.1f ps, first buffer made a pair" [$head getName] [expr {1000 * $least}] [expr {1000 * $greatest}]]
    incr pair_count
}
puts "$pair_count local trees given an inverter pair"
detailed_placement
global_connect
report_rise_fall "after inverter pairs"

# Skew balancing
# The tree builder leaves the gated branches up to 0.9 ns later than the free
# ones. Walking the tree from the root, each branch whose latest sink is
# early gets pairs of like inverters ahead of its driver, so that every sink
# lands within about one pair's delay of the latest sink. Pairs of one cell
# add little to the difference between rise and fall delay. An SRAM clock pin
# is aimed earlier by the lead that its input hold needs.
proc sink_late {iterm_or_bterm} {
    if {[string match *dbBTerm* $iterm_or_bterm]} {
        set pin [sta::find_pin [$iterm_or_bterm getName]]
    } else {
        set pin [sta::find_pin [[$iterm_or_bterm getInst] getName]/[[$iterm_or_bterm getMTerm] getName]]
    }
    return [late_arrival $pin $::balance_clock]
}
proc tree_latest {net} {
    global latest_below sink_arrival sram_master sram_clock_lead
    set latest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        # The tree builder's dummy loads have no output and are no sinks.
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [clock_node_output $inst] eq ""} {
            continue
        }
        set output [clock_node_output $inst]
        if {$output ne ""} {
            set time [tree_latest $output]
            set latest_below($iterm) $time
        } else {
            set time [sink_late $iterm]
            if {$time eq ""} {
                continue
            }
            set time [sta::time_sta_ui $time]
            if {[[$inst getMaster] getName] eq $sram_master} {
                set time [expr {$time + $sram_clock_lead}]
            }
            set sink_arrival($iterm) $time
        }
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    foreach bterm [$net getBTerms] {
        set time [sink_late $bterm]
        if {$time ne ""} {
            set time [sta::time_sta_ui $time]
            set sink_arrival($bterm) $time
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    return $latest
}
proc add_pairs {net loads pairs location} {
    global pad_inverter pad_driver
    # The last stage drives what the branch's own driver drove.
    set masters [lrepeat [expr {2 * $pairs - 1}] $pad_inverter]
    lappend masters $pad_driver
    insert_chain clkpad $net $loads $masters $location CLOCK
}
# One level of the tree at a time, on fresh arrivals, so that each level
# takes up what the pads above it gave too little. Floor rounding and a
# generous pair delay keep any sink from passing the target.
proc balance_level {nets} {
    global latest_below sink_arrival balance_target pad_pair_delay
    set next {}
    foreach net $nets {
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[info exists latest_below($iterm)]} {
                if {$latest_below($iterm) eq ""} {
                    continue
                }
                set pairs [expr {int(floor(($balance_target - $latest_below($iterm)) / $pad_pair_delay))}]
                if {$pairs > 0} {
                    add_pairs $net [list $iterm] $pairs [[$iterm getInst] getLocation]
                }
                lappend next [clock_node_output [$iterm getInst]]
            } elseif {[info exists sink_arrival($iterm)]} {
                set pairs [expr {int(floor(($balance_target - $sink_arrival($iterm)) / $pad_pair_delay))}]
                if {$pairs > 0} {
                    dict lappend groups $pairs $iterm
                }
            }
        }
        # Sinks that share a net and a pad count share one chain, placed at their middle.
        dict for {pairs loads} $groups {
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                lassign [$load getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $loads]
            add_pairs $net $loads $pairs [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    return $next
}
proc sink_times {} {
    global latest_below sink_arrival balance_root
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    array unset latest_below
    array unset sink_arrival
    tree_latest $balance_root
    set times {}
    foreach {key time} [array get sink_arrival] {
        lappend times $time
    }
    return [lsort -real $times]
}
proc report_sink_times {label times} {
    puts [format "%s: %d sinks, late arrival %.3f to %.3f ns, median %.3f" $label [llength $times] \
        [lindex $times 0] [lindex $times end] [lindex $times [expr {[llength $times] / 2}]]]
}
# An inv_2 ahead of the inv_8 made the falling edge about 11 ps slower than
# the rising one for each pair at the slow corner, and an inv_4 makes it 2 to
# 5 ps slower, so the padded free branches stay near the gated ones.
set pad_inverter sg13g2_inv_4
set pad_driver sg13g2_inv_8
set balance_clock core
set balance_root $root_net
set times [sink_times]
report_sink_times "before balancing" $times
set latest {}
foreach {key time} [array get sink_arrival] {
    lappend latest [list $time $key]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 4] {
    lassign $entry time key
    set name [expr {[string match *dbBTerm* $key] ? [$key getName] : "[[$key getInst] getName]/[[$key getMTerm] getName]"}]
    puts [format "  latest sink %s at %.3f ns" $name $time]
}
# The target sits a little under the latest sink, because legalizing the
# pads lengthens their wires after the fact.
set balance_target [expr {[lindex $times end] - $balance_margin}]
set level 0
set nets [list $root_net]
while {[llength $nets]} {
    set before [chain_cells clkpad]
    set nets [balance_level $nets]
    incr level
    if {[chain_cells clkpad] > $before} {
        puts "balance level $level: [expr {[chain_cells clkpad] - $before}] pad inverters"
        detailed_placement
        set times [sink_times]
    }
}
report_sink_times "after balancing" [sink_times]
report_rise_fall "after balancing"

# In scan shift the register file runs on scan_clk through its own test
# multiplexer and tree, which is 1.2 ns shorter than the core's, and both
# hold port registers. Its tree is brought to the core's target as well.
set balance_clock pclk
set balance_root [[[$block findInst u_pclk_mux.u_cell] findITerm X] getNet]
set times [sink_times]
report_sink_times "register file before balancing" $times
set nets [list $balance_root]
while {[llength $nets]} {
    set before [chain_cells clkpad]
    set nets [balance_level $nets]
    if {[chain_cells clkpad] > $before} {
        puts "register file: [expr {[chain_cells clkpad] - $before}] pad inverters"
        detailed_placement
        set times [sink_times]
    }
}
report_sink_times "register file after balancing" $times

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt

detailed_placement
check_placement -verbose
write_db $out_dir/$top.tree.odb

# Copy of the B enable for the core
# on_osc_b_reg launches on osc_b through the switch's test mux, and in func7
# the core takes it at the same edge through the whole tree, so its path
# needs about one insertion delay for hold. The flow repairs in func8, where
# this register is held at 0, so a fixed chain of delay cells behind it
# serves, sized for the slow corner's tree.
set copy [$block findInst on_osc_b_reg]
if {$copy eq "NULL"} {
    error "on_osc_b_reg not found"
}
set net [[$copy findITerm Q] getNet]
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
insert_chain copy_delay $net $loads [lrepeat $copy_delay_cells $copy_delay_cell] [$copy getLocation]
detailed_placement

# Constraints on the built tree
set ::clock_tree_built 1
read_main_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
# With both corners in one session the forwarded clocks' latency mixes them,
# which makes the ports' hold look about 1 ns worse than at either corner
# alone. The port paths are left out of this repair only, and sign-off
# times them one corner at a time.
# Slew and load limits with margin, because the routed wires of the transmit
# return came out half again as heavy as placement estimated.
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_false_path -hold -from [get_ports {rx_valid rx_sym_start rx_guard* rx_i* rx_q*}]
set_false_path -hold -to [get_ports {tx_valid tx_sym_start tx_i* tx_q*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Timing on placement parasitics
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/worst_slack.rpt
report_tns -digits 3 >> $report_dir/worst_slack.rpt
report_worst_slack -min -digits 3 >> $report_dir/worst_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report_dir/hold_paths.rpt
# report_check_types stops on a Tcl error in this tool version when it meets
# some violators, so a failure is written into the report and the stage goes on.
if {[catch {report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt} message]} {
    set out [open $report_dir/electrical.rpt a]
    puts $out "report_check_types failed: $message"
    close $out
}
puts [exec cat $report_dir/worst_slack.rpt]

write_db $out_dir/$top.odb
