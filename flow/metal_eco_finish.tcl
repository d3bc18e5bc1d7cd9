# Metal-only ECO, last step: the spliced layout as the level's final database, netlist and
# parasitics, with its timing at the slow corner in both modes
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/metal_eco.settings.tcl

set ::clock_tree_built 1
read_views
read_def $::env(ECO_DEF)
read_constraints

extract_corners final
report_stage eco_finish extracted
tee -file $reports/eco_finish.rpt -append -quiet {report_clock_skew -digits 3}
tee -file $reports/eco_finish.rpt -append -quiet {check_antennas}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final.pwr.v
