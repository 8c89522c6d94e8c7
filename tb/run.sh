#!/bin/sh
# ============================================================================
# run.sh : build the top-level testbench and run it
# ============================================================================
# usage: tb/run.sh [run ...]    (default: every run of tb/README.rst)
set -e
cd "$(dirname "$0")/.."

out=${OUT:-build/bench}
period=${PERIOD_NS:-8.566}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# RTL files from design.json unless RTL names them
if [ -z "$RTL" ]; then
  RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

runs="$*"
if [ -z "$runs" ]; then
  runs="gps beidou glonass cases packets contention bist macro_faults overrun reset_acq reset_fe reset_both virus"
fi

# The macro sites are bound into every build, so every run checks the BIST
# enable guard. Their stuck bits stay released unless the macro_faults run
# selects one.
bench="tb/acq_engine_tb.sv tests/bench/macro_sites.sv"

# build
mkdir -p $out
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -j ${JOBS:-3} +define+FUNCTIONAL \
  --top acq_engine_tb -Mdir $out/obj -o sim \
  $RTL $bench $models > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# run
status=0
for run in $runs; do
  name=${run%%,*}
  args="+test=$name"
  case $run in
    *,*) args="$args +seed=${run#*,}" ;;
  esac
  start=$(date +%s.%N)
  $out/obj/sim $args +period_ns=$period > $out/$name.log 2>&1 || true
  end=$(date +%s.%N)
  wall=$(echo "$end - $start" | bc)
  simulated=$(grep -o '^simulated [0-9.]* us' $out/$name.log | tail -1 | cut -d' ' -f2)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $out/$name.log | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  printf '%-12s %-26s simulated %8s us  wall %5.1f s\n' "$name" "$verdict" "$simulated" "$wall"
  grep -E '^(ERROR|FIGURE|NOTE)' $out/$name.log | head -8
  case $verdict in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
