# SHORT_SYMBOL on run 23's spare cells: the new connections
# The framer's cluster computes symbol_short from three framer registers, and
# the register handshake's cluster holds the flag and puts it on the core's
# read word. Every other cell keeps its pins, so only the nets listed in
# changed_nets.txt lose their wires here and are routed by the next step.
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set changed {}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[instance $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin has no net"
    }
    return $net
}

proc remember {net} {
    if {[lsearch -exact $::changed [$net getName]] < 0} {
        lappend ::changed [$net getName]
    }
}

# Moves a pin to a net, and keeps both nets on the list of changed nets
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        remember $old
        $iterm disconnect
    }
    $iterm connect $net
    remember $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    remember $net
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets the change joins, found by their registers
set symbol_stored [pin_net symbol_stored_reg Q]
set stored_buffer [pin_net stored_buffer_reg Q]
set fill_buffer [pin_net fill_buffer_reg Q]
set access_status [pin_net access_status_reg Q]
set access_write [pin_net access_write_reg Q]
set read_register [instance {access_read_data\[8\]_reg}]
set read_next [pin_net {access_read_data\[8\]_reg} D]

# The response clock gate's enable is serve. Its driver inverts the nand of
# the synchronized request and access_idle, whose output is taken as is.
set serve [pin_net u_config_sync.u_response_gate.u_cell GATE]
set serve_driver [[$serve getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$serve_driver getMaster] getName]]} {
    error "serve is driven by [[$serve_driver getMaster] getName], not an inverter"
}
set serve_inverted [[$serve_driver findITerm A] getNet]

# Free clusters
# A cluster is free while every cell's output is open and every input sits
# on the cluster's own tie nets.
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+_[0-9]+)_flop$} [$inst getName] -> cluster]} {
        continue
    }
    set free 1
    foreach function {nand2 nor2 inverter buffer mux2 and_or flop} {
        foreach iterm [[instance ${cluster}_$function] getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    set free 0
                }
            } elseif {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "RESET_B" \
                    && ($net eq "NULL" || ![string match ${cluster}_tie_net_* [$net getName]])} {
                set free 0
            }
        }
    }
    if {$free} {
        lappend clusters $cluster
    }
}

# The free cluster with the least Manhattan distance to the given points
proc nearest_cluster {points} {
    set best ""
    foreach cluster $::clusters {
        lassign [center [instance ${cluster}_flop]] x y
        set length 0
        foreach point $points {
            lassign $point px py
            incr length [expr {abs($x - $px) + abs($y - $py)}]
        }
        if {$best eq "" || $length < $best_length} {
            set best $cluster
            set best_length $length
        }
    }
    puts [format "eco: %s chosen, %.1f um to %d points" $best [expr {$best_length / 1000.0}] [llength $points]]
    return $best
}

proc driver_point {net} {
    return [center [[$net getFirstOutput] getInst]]
}

set flag_cluster [nearest_cluster [list [center $read_register] [driver_point $access_status] \
    [driver_point $access_write] [driver_point $serve_inverted] [driver_point $read_next]]]
set clusters [lsearch -all -inline -not -exact $clusters $flag_cluster]
set framer_cluster [nearest_cluster [list [driver_point $symbol_stored] [driver_point $stored_buffer] \
    [driver_point $fill_buffer] [center [instance ${flag_cluster}_and_or]]]]

# Spares are dont_touch, which also bars new connections.
foreach cluster [list $framer_cluster $flag_cluster] {
    foreach function {nor2 nand2 inverter mux2 and_or flop} {
        [instance ${cluster}_$function] setDoNotTouch 0
    }
    foreach net [$block getNets] {
        if {[string match ${cluster}_tie_net_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
}

# Framer cluster
# symbol_short = symbol_stored & (stored_buffer ^ fill_buffer): the mux
# selects the inverted stored buffer when fill_buffer is high.
set inverter [instance ${framer_cluster}_inverter]
set mux [instance ${framer_cluster}_mux2]
set and_or [instance ${framer_cluster}_and_or]
set stored_inverted [new_net symbol_short.stored_buffer_inverted]
set buffers_differ [new_net symbol_short.buffers_differ]
set symbol_short [new_net symbol_short]
join_pin $inverter A $stored_buffer
join_pin $inverter Y $stored_inverted
join_pin $mux A0 $stored_buffer
join_pin $mux A1 $stored_inverted
join_pin $mux S $fill_buffer
join_pin $mux X $buffers_differ
join_pin $and_or A1 $symbol_stored
join_pin $and_or A2 $buffers_differ
join_pin $and_or X $symbol_short

# Handshake cluster
# status_read = serve & ~access_write & access_status, and the flag's next
# state is symbol_short | (short_symbol & ~status_read). Bit 8 of the read
# word takes the flag for STATUS, and the old term, which equals STEP's low
# bit whenever access_status is low, for CANCELLER.
set nor [instance ${flag_cluster}_nor2]
set nand [instance ${flag_cluster}_nand2]
set and_or [instance ${flag_cluster}_and_or]
set flop [instance ${flag_cluster}_flop]
set mux [instance ${flag_cluster}_mux2]
set serve_read [new_net u_config_sync.serve_read]
set status_read_inverted [new_net u_config_sync.status_read_inverted]
set flag_next [new_net u_config_sync.short_symbol_next]
set flag [new_net u_config_sync.short_symbol]
set read_bit [new_net u_config_sync.read_bit_8]
join_pin $nor A $serve_inverted
join_pin $nor B $access_write
join_pin $nor Y $serve_read
join_pin $nand A $serve_read
join_pin $nand B $access_status
join_pin $nand Y $status_read_inverted
join_pin $and_or A1 $flag
join_pin $and_or A2 $status_read_inverted
join_pin $and_or B1 $symbol_short
join_pin $and_or X $flag_next
join_pin $flop D $flag_next
join_pin $flop Q $flag
join_pin $mux A0 $read_next
join_pin $mux A1 $flag
join_pin $mux S $access_status
join_pin $mux X $read_bit
join_pin $read_register D $read_bit

foreach cluster [list $framer_cluster $flag_cluster] {
    foreach function {nor2 nand2 inverter mux2 and_or} {
        [instance ${cluster}_$function] setDoNotTouch 1
    }
}

# Changed nets lose their wires
set handle [open $out_dir/changed_nets.txt w]
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    set routed [expr {$wire ne "NULL"}]
    if {$routed} {
        odb::dbWire_destroy $wire
    }
    puts $handle $name
    puts [format "eco: %-40s %2d pins %s" $name [llength [$net getITerms]] [expr {$routed ? "wire removed" : "new"}]]
}
close $handle
puts "eco: [llength $changed] nets changed, clusters $framer_cluster and $flag_cluster"

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
