# Floorplan
# Release 1.3 keeps run 23's die height in a strip a fifth shorter. The
# derivation is in the specification's section on the compact derivative.
set die_size {3307.68 1047.06}
set core_size {3288.48 1024.38}
set utilization 0.666
set column_gap 80.0
set second_gap 40.0
set middle_gap_center 1479.52
set transmit_inset 20.0
# Spare cells
# The spare flops join the scan chains, so that a flop taken by a metal-only
# change is tested by scan. The spare cells are then added ahead of scan.
set spare_flops_on_chains 1
