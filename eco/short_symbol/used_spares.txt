# Spare cells that release 1.2's change connects, typed from the table of
# spare cells in the Plan section of the record "SHORT_SYMBOL by metal-only
# change, run 24"
spare_west_30_inverter
spare_west_30_mux2
spare_west_30_and_or
spare_west_02_nor2
spare_west_02_nand2
spare_west_02_and_or
spare_west_02_flop
spare_west_02_mux2
