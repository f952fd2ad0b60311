#!/usr/bin/env bash
# ============================================================================
# prove.sh : eqcheck of one level's netlist against its RTL
# ============================================================================
# tools/eqcheck/prove.sh LEVEL NETLIST FILE_LIST OUT_DIR THREADS WALL_S HINTS_DIR [NAME=VALUE ..]
set -euo pipefail

level=$1
netlist=$2
file_list=$3
out=$4
threads=$5
wall=$6
hints=$7
shift 7
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links, so it works in the real folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out"/ref "$out"/net "$out"/st "$out"/job.yaml "$out"/report.json "$out"/eqcheck.log
mkdir -p "$out"/ref "$out"/net

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# Reference
reference=()
for library in "${libraries[@]}"; do
  reference+=(--lib "$library")
done
for define in "$@"; do
  reference+=(-D "$define")
done
if [ "$level" = ebro_gdm ]; then
  reference+=(--blackbox gdm_core)
fi
mapfile -t sources < "$file_list"
gatesyn ref --top "$level" "${reference[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$out"/ref/findings.txt -o "$out"/ref/"$level".ref.v "${sources[@]}"

# Netlist, with the scan outputs that the reference lacks made wires
tclsh "$here"/drop_ports.tcl "$netlist" "$out"/net/"$level".v "$level" scan_out

# Hints from the synthesis stages
hint_list=""
if [ -d "$hints" ]; then
  cp -r "$hints" "$out"/st
  hint_list="'st'"
fi

# Job
liberty_list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty_list%, }|" -e "s|@HINTS@|$hint_list|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$here/$level.yaml.in" > "$out"/job.yaml

# Only exit 0 is a proof; 1 is a difference and 2 no answer
cd "$out"
status=0
timeout $((wall + 600)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
exit $status
