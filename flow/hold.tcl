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
read_db $::env(CTS_DB)

# Scan shift
# In shift every input is timed from the scan_clk pin with no minimum delay,
# while the registers see scan_clk through the whole tree, so each input
# needs about one insertion delay of its own. Each gets a
# chain of delay cells right behind its port buffer, sized at the slow
# corner where the tree is slowest. The forwarded clocks carry no budget in
# this mode, so both corners can be loaded at once.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement
set block [ord::get_db_block]

proc worst_hold_from {port corner} {
    set worst ""
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner \
            -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Every input but the clocks and the static test inputs is a candidate.
set delayed_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {osc_a_clk osc_b_clk scan_clk pclk scan_mode scan_en}} {
        lappend delayed_inputs [get_name $port]
    }
}
foreach port $delayed_inputs {
    # Each corner asks for its own count, since a delay cell's delay and
    # the tree's scale differently between them.
    # The receive inputs have too little setup slack in func8 for the fast
    # corner's count, so they take the slow corner's.
    # The receive inputs' chains end in a smaller delay cell where a whole
    # one would overshoot, since every picosecond there is func8 setup.
    set stages 0
    set slacks {}
    set tail {}
    foreach corner {slow fast} {
        set slack [worst_hold_from $port $corner]
        if {$slack ne ""} {
            lappend slacks [format "%.3f" $slack]
            if {$corner eq "fast" && [string match $shift_slow_count_inputs $port]} {
                continue
            }
            set stages [expr {max($stages, int(ceil(($hold_margin - $slack) / $shift_delay_step($corner))))}]
            if {$corner eq "slow" && [string match $shift_slow_count_inputs $port]} {
                set need [expr {$hold_margin - $slack}]
                set whole [expr {int(floor($need / $shift_delay_step(slow)))}]
                set rest [expr {$need - $whole * $shift_delay_step(slow)}]
                foreach {cell step} $shift_tail_cells {
                    if {$rest <= $step} {
                        set stages $whole
                        set tail $cell
                        break
                    }
                }
            }
        }
    }
    if {$stages <= 0 && $tail eq ""} {
        puts "$port: hold slack $slacks ns in shift, no chain"
        continue
    }
    # The chain starts at the port's own buffer and takes over all its loads.
    set port_net [[$block findBTerm $port] getNet]
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    if {[llength [$port_net getITerms]] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "$port does not drive a single port buffer"
    }
    # Clock gate enables stay ahead of the chain. Shift does not time them,
    # and a chain there would cost setup in func8.
    set net [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && !([[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"
                && [[$iterm getMTerm] getName] eq "GATE")} {
            lappend loads $iterm
        }
    }
    set cells [lrepeat $stages $shift_delay_cell]
    if {$tail ne ""} {
        lappend cells $tail
    }
    set chain_end($port) [insert_chain shift_delay $net $loads $cells [$buffer getLocation]]
    puts "$port: hold slack $slacks ns in shift at the slow and fast corners, [llength $cells] delay cells"
}
detailed_placement
estimate_parasitics -placement

# The tail cells are sized on the estimate, so each receive chain is checked
# at the slow corner and gets one more small cell while it falls short.
set short_chains 0
foreach port [array names chain_end] {
    if {![string match $shift_slow_count_inputs $port]} {
        continue
    }
    for {set round 0} {$round < 3} {incr round} {
        set slack [worst_hold_from $port slow]
        if {$slack eq "" || $slack >= $shift_hold_margin} {
            break
        }
        set net $chain_end($port)
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set chain_end($port) [insert_chain shift_delay $net $loads [list [lindex $shift_tail_cells 0]] [$driver getLocation]]
        incr short_chains
        puts "$port: hold slack [format %.3f $slack] ns at the slow corner, one more delay cell"
        detailed_placement
        estimate_parasitics -placement
    }
}

# What is left in shift is scan data between registers and the paths
# between the functional clock domains, which all run on scan_clk here. The
# ports' paths are served by the chains above, so this repair leaves them
# out: buffers there would cost setup in func8.
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/shift_slack.rpt
report_worst_slack -min -digits 3 >> $report_dir/shift_slack.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report_dir/shift_hold_paths.rpt
puts [exec cat $report_dir/shift_slack.rpt]

write_db $out_dir/$top.odb
