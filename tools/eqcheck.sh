#!/bin/sh
# Equivalence of a netlist with its RTL reference. eqcheck refuses paths through symbolic links
# and inputs in its working folder, so the job runs in the real folder with its inputs in in/.
set -e
# With a file list as the eighth word the netlist is a scanned one: the reference is rebuilt
# without the scan outputs, and they become inner wires of a copy of the netlist.
reference=$1 netlist=$2 top=$3 folder=$4 stages=$5 clocks=$6 resets=$7 file_list=$8 boxes=$9
std_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" && mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"
if [ -n "$file_list" ]; then
    box_options=
    for box in $boxes; do box_options="$box_options --blackbox $box"; done
    "${SYNTHESIS:-gatesyn}" ref --top "$top" --lib "$std_lib" --lib "$sram_lib" $box_options --remove-port scan_out \
        --findings "$folder/in/ref.findings" -f "$file_list" -o "$folder/in/ref.v" > "$folder/ref.log" 2>&1
    perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/output (\[\d+:\d+\] )?scan_out;/wire $1scan_out;/' \
        "$netlist" > "$folder/in/net.v"
    findings=$folder/in/ref.findings
else
    cp "$reference" "$folder/in/ref.v"
    cp "$reference.boxes" "$folder/in/ref.v.boxes"
    cp "$netlist" "$folder/in/net.v"
    findings=${reference%.v}.findings
fi

# Where the reference holds x (a read past an array's end, an x constant), any value of the
# netlist must pass there; the findings of the reference tell.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$findings"; then
    golden_x=dont_care
    echo "eqcheck.sh: the reference holds x, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$findings" | sed 's/^/    /'
fi

libs="'$std_lib', '$sram_lib'"
clock_list=$(printf "%s\n" $clocks | sed "s/.*/'&'/" | paste -sd, -)
reset_list=$(printf "%s\n" $resets | sed "s/.*/&: 0/" | paste -sd, - | sed "s/,/, /g")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$clock_list|" -e "s|@RESETS@|$reset_list|" \
    -e "s|@GOLDEN_X@|$golden_x|" "$(dirname "$0")/eqcheck.yaml.in" > "$folder/job.yaml"
cd "$folder" && "${EQUIVALENCE:-eqcheck}" --config job.yaml
