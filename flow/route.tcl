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
