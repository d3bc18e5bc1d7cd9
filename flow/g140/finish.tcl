# Extracted timing per corner, and the final database, netlist and parasitics of the 140 MHz
# grade, after its last routed ECO: the setup ECO in the partition, the scan clock trim at the top
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_views
read_db $results/$::env(FINISH_INPUT).odb
read_constraints

# Parasitics from the kit's one set of extraction rules, one file for each RC corner
extract_corners final

report_stage 11_finish extracted
tee -file $reports/11_finish.rpt -append -quiet {report_clock_skew -digits 3}
tee -file $reports/11_finish.rpt -append -quiet {check_antennas}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final.pwr.v
