# Chains of cells behind a net
# Each cell drives the next, the first takes its input from the net, and the
# loads move to the chain's end, which is returned. Instances are named
# NAME_N and their output nets NAME_net_N, with N counting on over every chain
# of one name.
proc insert_chain {name net loads masters location {net_type ""}} {
    set block [ord::get_db_block]
    foreach master_name $masters {
        set master [[ord::get_db] findMaster $master_name]
        set index [chain_cells $name]
        incr ::chain_cells($name)
        set inst [odb::dbInst_create $block $master ${name}_$index]
        set output [odb::dbNet_create $block ${name}_net_$index]
        if {$net_type ne ""} {
            $output setSigType $net_type
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $net
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                [$inst findITerm [$mterm getName]] connect $output
            }
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set net $output
    }
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            error "a port cannot be moved behind a chain"
        }
        $load disconnect
        $load connect $net
    }
    return $net
}

# Cells placed so far in the chains of one name
proc chain_cells {name} {
    if {![info exists ::chain_cells($name)]} {
        set ::chain_cells($name) 0
    }
    return $::chain_cells($name)
}
