# Abstract LEF of a routed level, for the pin comparison of lp with revision B
# (RESULTS names the level's build folder, PIN_LEF the file to write)
read_db $::env(RESULTS)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(PIN_LEF)
