#!/bin/sh
# Lint of the search core with the kit's memory and clock-gate models
set -e
cd "$(dirname "$0")/../.."
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for butterflies in 1 2; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top search_core -GNUM_BUTTERFLIES=$butterflies +define+FUNCTIONAL \
    tests/unit/pdk_models.vlt \
    -f tests/unit/search_core.f \
    -v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v -v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    -v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v -v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v
done
