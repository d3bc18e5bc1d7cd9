#!/bin/sh
# Register-by-register equivalence of a synthesized netlist with clock enables against the
# synthesized netlist of the RTL without them: registers paired one to one (mode strict, from any
# state), clock gates read as enables, scan held off. It decides that each added enable is exact
# (the register's next value equals its value whenever its gate is closed). The golden is a
# netlist, not the RTL's reference, because the reference leaves open values (out-of-range
# indexes) that a paired proof can't take as don't-cares; each netlist is proved equal to its
# own RTL by the ordinary equivalence job. eqcheck refuses paths through symbolic links and
# inputs in its working folder, so the job runs in the real folder with its inputs in in/.
# Words: golden netlist, its reference's boxes file, candidate netlist, top, folder, the
# candidate's synthesis stages, clocks.
set -e
golden=$1 boxes=$2 candidate=$3 top=$4 folder=$5 stages=$6 clocks=$7
std_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" && mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"
cp "$golden" "$folder/in/golden.v"
cp "$boxes" "$folder/in/golden.v.boxes"
cp "$candidate" "$folder/in/candidate.v"
libs="'$std_lib', '$sram_lib'"
clock_list=$(printf "%s\n" $clocks | sed "s/.*/'&'/" | paste -sd, -)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$clock_list|" \
    "$(dirname "$0")/eqcheck_enables.yaml.in" > "$folder/job.yaml"
cd "$folder" && "${EQUIVALENCE:-eqcheck}" --config job.yaml
