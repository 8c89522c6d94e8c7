#!/bin/bash
# ============================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ============================================================================
# Exit status is eqcheck's: 0 equivalent, 1 not equivalent, 2 no answer,
# 3 and 4 refused, 5 could not run. A fault of this script is a 5 too.

set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 RUN_FOLDER NETLIST STAGES [netlist copy options]" >&2
  exit 5
fi
run=$1
netlist=$2
stages=$3
shift 3

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"

cannot_run() {
  echo "equiv: $1" >&2
  exit 5
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in "$synth" "$equiv"; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done
[ -f "$netlist" ] || cannot_run "no netlist $netlist; run the flow first"
[ -d "$stages" ]  || cannot_run "no synthesis stages in $stages; run the flow first"
[ -n "${RTL_FILES:-}" ] || cannot_run "RTL_FILES is empty"

libraries=("$cells/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
  libraries+=("$memories/${macro}_slow_1p08V_125C.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || cannot_run "no Liberty file $library"
done

# eqcheck refuses a path through a symbolic link, and inputs in its own folder.
repository=$(pwd)
rm -rf "$run"
mkdir -p "$run/inputs" || cannot_run "cannot make $run"
folder=$(realpath "$run")

# ----------------------------------------------------------------------------
# Reference and netlist copy
# ----------------------------------------------------------------------------
# scan_out is tied low in the RTL and is the chains' end in the netlist, so
# it leaves both sides. test_bypass has no RTL port, and eqcheck refuses a
# port that the reference lacks, so the netlist copy holds it at 0, which is
# functional mode.
$synth ref --top acq_engine $(printf -- '--lib %s ' "${libraries[@]}") \
  --remove-port scan_out --threads 4 --findings "$folder/inputs/reference.findings" \
  -o "$folder/inputs/reference.v" $RTL_FILES > "$folder/reference.log" 2>&1 \
  || { tail -20 "$folder/reference.log"; cannot_run "the reference was not written"; }

python3 checks/equiv_netlist.py --remove-port scan_out --tie-port test_bypass=0 "$@" \
  "$netlist" "$folder/inputs/netlist.v" \
  || cannot_run "the netlist copy was not written"

cp -r "$stages" "$folder/inputs/stages" || cannot_run "cannot copy $stages"

library_list=$(printf "'%s', " "${libraries[@]}")
sed "s|LIBERTY_FILES|[${library_list%, }]|" tools/equiv.yaml > "$folder/job.yaml" \
  || cannot_run "cannot write the job"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
cd "$folder"
start=$(date +%s)
$equiv --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
cd "$repository"

grep -h "Verdict:\|diagnosis: suspect" "$folder/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-300
echo "equiv: exit $status after $seconds s, log in $run/equiv.log"

# The report must agree with the exit status, or the run is not believed.
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$folder/report.json" 2>/dev/null)
case "$status:$verdict" in
  0:EQUIVALENT)     exit 0 ;;
  0:*)              cannot_run "exit 0 but the report says '$verdict'" ;;
  1:NOT-EQUIVALENT) exit 1 ;;
  1:*)              cannot_run "exit 1 but the report says '$verdict'" ;;
  *)                exit $status ;;
esac
