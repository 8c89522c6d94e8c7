#!/bin/sh
# Unit benches of the control side and the top-level smoke run
set -e
cd "$(dirname "$0")/../.."
out=build/control
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
options="--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
  --timescale 1ns/1ps -j ${JOBS:-3} +define+FUNCTIONAL"
mkdir -p $out
status=0

build() {
  top=$1
  shift
  verilator $options --top $top -Mdir $out/$top -o sim tests/unit/pdk_models.vlt "$@" \
    > $out/$top.log 2>&1 || { tail -30 $out/$top.log; exit 1; }
}

check() {
  name=$1
  shift
  if "$@" > $out/$name.run.log 2>&1 && grep -q '^PASS' $out/$name.run.log; then
    echo "$name: PASS"
  else
    echo "$name: FAIL"
    grep -E 'ERROR|Error|FAIL' $out/$name.run.log | head -10
    status=1
  fi
}

# sample FIFO, both resets swept across a transfer
build sample_fifo_tb rtl/sync_2ff.sv rtl/reset_sync.sv rtl/sample_fifo.sv tests/unit/sample_fifo_tb.sv
for seed in ${SEEDS:-1 2 3}; do
  check sample_fifo_seed$seed $out/sample_fifo_tb/sim +verilator+seed+$seed +verilator+rand+reset+2
done

# command, response, capture and BIST control
build control_tb rtl/acq_pkg.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_gate.sv \
  rtl/mbist_compare.sv rtl/sram_1p_512x32.sv rtl/capture_buffer.sv rtl/packet_rx.sv \
  rtl/control.sv rtl/packet_tx.sv rtl/mbist.sv rtl/event_counter.sv tests/unit/control_tb.sv $models
for seed in ${SEEDS:-1 2 3}; do
  check control_seed$seed $out/control_tb/sim +verilator+seed+$seed +verilator+rand+reset+2
done

# whole block on reference cases
build acq_engine_tb rtl/acq_pkg.sv -f tests/unit/search_core.f rtl/reset_sync.sv rtl/sync_2ff.sv \
  rtl/sram_1p_512x32.sv rtl/sample_fifo.sv rtl/capture_buffer.sv rtl/packet_rx.sv rtl/control.sv \
  rtl/packet_tx.sv rtl/mbist.sv rtl/event_counter.sv rtl/acq_engine.sv tests/unit/acq_engine_tb.sv $models
for case in ${CASES:-gps beidou glonass monitor twiddle wrap zero virus}; do
  check acq_engine_$case $out/acq_engine_tb/sim +case=tests/cases/$case
done

exit $status
