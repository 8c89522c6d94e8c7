#!/bin/sh
# Unit cases of the search core with one and two butterflies
set -e
cd "$(dirname "$0")/../.."
out=build/datapath
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python3 tests/unit/search_core_model.py $out/cases
status=0
for butterflies in ${BUTTERFLIES:-2 1}; do
  build=$out/sim$butterflies
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps -j 4 --top tb_search_core -GNUM_BUTTERFLIES=$butterflies \
    +define+FUNCTIONAL -Mdir $build -o tb \
    tests/unit/pdk_models.vlt -f tests/unit/search_core.f tests/unit/tb_search_core.sv \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    > $build.log 2>&1 || { tail -30 $build.log; exit 1; }
  for case in ${CASES:-search zero monitor bist guard}; do
    case "$case" in
      bist)  arguments=+bist ;;
      guard) arguments="+case=$out/cases/zero +guard" ;;
      *)     arguments=+case=$out/cases/$case ;;
    esac
    $build/tb $arguments > $out/$case-$butterflies.log 2>&1 || true
    result=$(grep -E "^(PASS|FAIL)" $out/$case-$butterflies.log || echo "FAIL without a verdict")
    # the guard case passes when the assertion stops the run
    if [ "$case" = guard ]; then
      if grep -q "Assertion failed" $out/$case-$butterflies.log; then
        result="PASS, assertion fired"
      else
        result="FAIL, no assertion"
      fi
    fi
    echo "$butterflies butterflies, $case: $result"
    grep -E "took" $out/$case-$butterflies.log || true
    case "$result" in PASS*) ;; *) status=1 ;; esac
  done
done
exit $status
