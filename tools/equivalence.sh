#!/usr/bin/env bash
# Equivalence of a netlist to the RTL
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: equivalence.sh THREADS SYNTH_NETLIST NETLIST FOLDER RTL..." >&2
    exit 1
fi
threads=$1
stages=$(dirname "$2")/stages
netlist=$3
work=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

for file in "$netlist" "$cell_lib" "$sram_lib" "$stages/hints.lec" "$@"; do
    if [ ! -f "$file" ]; then
        echo "equivalence: FAIL, $file is missing"
        exit 1
    fi
done

# Gather the inputs one folder below the working folder
# eqcheck refuses a path through a link and inputs in its working folder, and
# build/ is a link, so the job runs in the real folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$cell_lib" "$sram_lib" "$work/in/"
cp -r "$stages" "$work/in/stages"
{
    cat tools/equivalence.yaml
    echo "threads: $threads"
} > "$work/job.yaml"

# Write the reference without the scan outputs
# The chains are stitched in layout, so the RTL ties scan_out to 0 and the
# netlist drives it from the last flop of each chain.
echo "equivalence: writing the reference of $# RTL files"
gatesyn ref --top hdm --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# Take the scan outputs off a copy of the netlist
python3 tools/remove_port.py "$netlist" "$work/in/netlist.v" scan_out

echo "equivalence: proving $netlist against the RTL in $work"
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?

# Pass on exit 0 alone
case $status in
    0) echo "equivalence: PASS, $netlist is equivalent to the RTL ($SECONDS s)" ;;
    1) echo "equivalence: FAIL, $netlist differs from the RTL (see $work/report.json)" ;;
    2) echo "equivalence: FAIL, no answer (exit 2, see $work/eqcheck.log)" ;;
    *) echo "equivalence: FAIL, eqcheck could not judge the job (exit $status, see $work/eqcheck.log)" ;;
esac
exit $(( status != 0 ))
