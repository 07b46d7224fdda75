# Timing views of the final layout: parasitics, a timing model or the
# constraints as written by the timer. A session holds one corner only, so
# that a view gets that corner's clock-to-output.
source flow/settings.tcl
set final_dir $::env(FINAL_DIR)
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)
set corner $::env(CORNER)
set spef_file $view_dir/${top}_$corner.spef

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set cell_lib_$corner]
read_liberty [set sram_lib_$corner]
read_db $final_dir/$top.odb

# Parasitics
# The kit has one set of extraction rules. The slow and fast corners scale
# its capacitance by 1.12 and 0.88 (maximum and minimum RC), as sign-off's
# own extraction does, so that the chip's timing run sees the same loads.
if {$view eq "spef"} {
    set capacitance_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
    write_spef $spef_file
    exit
}

read_spef $spef_file
set mode $::env(MODE)
set ::clock_tree_built 1

# Constraints of one mode, resolved by the timer for the chip's timing run
if {$view eq "sdc"} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/$top.$mode.sdc
    exit
}

# Timing model
# The chip's timing run drives our inputs with its own cells, so the model
# is made without the neighbours' driving cells.
set ::port_drivers 0
read_sdc constraints/$mode.sdc

# A model relates each arc to a clock port. The clocks created on the
# switch's root and on the forwarded clock ports are removed, so that the
# running oscillator's clock reaches every register through the switch and
# both forwarded clocks become outputs timed from it.
delete_generated_clock [get_clocks {core rx_clk tx_clk}]
set_propagated_clock [all_clocks]

set library ${top}_${mode}_$corner
set model_file $view_dir/$library.lib
write_timing_model -library_name $library -cell_name $top $model_file.raw
set raw [open $model_file.raw]
set text [read $raw]
close $raw
file delete $model_file.raw

# Edges of the forwarded clocks
# The model writer gives every clock edge of an output both a rise and a fall
# table, and fills one that no path makes from an arrival that does not
# exist, so its value changed with the thread count. Which transition each
# oscillator edge makes at a clock output is found by walking the timing arcs
# back to the oscillator ports, because after the clocks above are deleted an
# arrival search stops on their reference pins (ORD-2018). Outputs timed from
# registers make both transitions.
proc clock_edges {pin} {
    global clock_edges_found
    set name [get_full_name $pin]
    if {[dict exists $clock_edges_found $name]} {
        return [dict get $clock_edges_found $name]
    }
    dict set clock_edges_found $name {}
    set found {}
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        dict set found $name {{rise rise} {fall fall}}
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational} || [$edge is_disabled_constant]
            || ![sta::is_clock [$edge from_pin]]} {
            continue
        }
        dict for {source pairs} [clock_edges [$edge from_pin]] {
            foreach arc [$edge timing_arcs] {
                foreach pair $pairs {
                    if {[lindex $pair 1] eq [$arc from_edge_name]} {
                        dict lappend found $source [list [lindex $pair 0] [$arc to_edge_name]]
                    }
                }
            }
        }
    }
    $edges finish
    dict for {source pairs} $found {
        dict set found $source [lsort -unique $pairs]
    }
    dict set clock_edges_found $name $found
    return $found
}

set clock_edges_found {}
set forwarded {}
foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} {
        dict set forwarded [get_full_name $port] [clock_edges $pin]
    }
}

# Tables without a path
set lines {}
set removed {}
set depth 0
set pin ""
set related ""
set edge ""
foreach line [split [string trimright $text \n] \n] {
    if {$depth > 0} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    regexp {^\s*(?:pin|bus)\("([^"]*)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
        set edge ""
    }
    regexp {^\s*related_pin : "([^"]*)";} $line -> related
    if {[regexp {^\s*timing_type : (rising|falling)_edge;} $line -> type]} {
        set edge [string map {rising rise falling fall} $type]
    }
    if {[dict exists $forwarded $pin] && $edge ne ""
        && [regexp {^\s*(?:cell_|)(rise|fall)(?:_transition|)\(} $line -> transition]} {
        if {![dict exists $forwarded $pin $related]} {
            error "no path from $related to $pin, but the model has an arc"
        }
        if {[list $edge $transition] ni [dict get $forwarded $pin $related]} {
            set depth 1
            set note "$pin $transition after $edge of $related"
            if {$note ni $removed} {
                lappend removed $note
            }
            continue
        }
    }
    lappend lines $line
}

set model [open $model_file w]
puts $model "/* Generated by flow/views.tcl (make views) from the final layout, mode $mode at the $corner corner. Do not edit. */"
if {$removed ne ""} {
    puts $model "/* Tables removed from the model writer's output, having no path in the block: [join $removed {, }]. */"
}
puts $model [join $lines \n]
close $model
