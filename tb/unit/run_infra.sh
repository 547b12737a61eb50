#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/unit}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL=$ROOT/rtl
TB=$ROOT/tb/unit

for tool in iverilog vvp verilator; do
  command -v "$tool" >/dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v"; do
  [ -f "$file" ] || { echo "FAIL missing kit model $file"; exit 1; }
done
mkdir -p "$OUT"

KIT_CELLS=("$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v")
SP_MODEL=("$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
TP_MODEL=("$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

status=0

# judge a log by its last PASS or FAIL line
judge() {
  local name=$1 log=$2 word=$3
  if grep -q "^$word $name" "$log" && ! grep -q "FAIL\|ERROR\|%Error" "$log"; then
    echo "PASS $(basename "$log" .log)"
  else
    echo "FAIL $(basename "$log" .log) (see $log)"
    status=1
  fi
}

# ICARUS BENCHES WITH THE KIT CELL MODELS
build_icarus() {
  local name=$1
  shift
  iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$OUT/$name.vvp" -s "$name" "$@" \
    >"$OUT/$name.build.log" 2>&1 || { echo "FAIL $name build"; exit 1; }
}

run_icarus() {
  local name=$1 run=$2
  shift 2
  timeout 60 vvp -n "$OUT/$name.vvp" "$@" >"$OUT/$run.log" 2>&1 || true
  judge "$name" "$OUT/$run.log" PASS
}

build_icarus clk_rst_tb "$TB/clk_rst_tb.sv" "$RTL/clk_rst.sv" "$RTL/capture_pulse.sv" "$RTL/rst_sync.sv" \
  "$RTL/clock_mux.sv" "$RTL/clock_gate.sv" "$RTL/sync_2ff.sv" "${KIT_CELLS[@]}"
run_icarus clk_rst_tb clk_rst_tb

build_icarus car_ingress_tb "$TB/car_ingress_tb.sv" "$RTL/car_ingress.sv" "$RTL/sync_2ff.sv" "$RTL/clock_gate.sv" \
  "${KIT_CELLS[@]}"
run_icarus car_ingress_tb car_ingress_tb

build_icarus spi_regs_tb "$RTL/pma_pkg.sv" "$TB/spi_regs_tb.sv" "$RTL/spi_regs.sv" "$RTL/sync_2ff.sv" \
  "$RTL/clock_gate.sv" "$RTL/sram_sp512x32.sv" "${KIT_CELLS[@]}" "${SP_MODEL[@]}"
run_icarus spi_regs_tb spi_regs_tb
run_icarus spi_regs_tb spi_regs_tb_status_windows +status_windows

# Icarus skips the controller's concurrent assertions, and the testbench repeats
# their checks. +request_skew writes 0b11 with the two request lines one core
# edge apart, either way round, and in step.
build_icarus mbist_ctrl_tb "$RTL/pma_pkg.sv" "$TB/mbist_ctrl_tb.sv" "$RTL/mbist_ctrl.sv" "$RTL/mbist_march.sv" \
  "$RTL/sync_2ff.sv" "${KIT_CELLS[@]}"
for run in "" +request_skew; do
  log="$OUT/mbist_ctrl_tb${run:+_${run#+}}.log"
  timeout 60 vvp -n "$OUT/mbist_ctrl_tb.vvp" $run >"$log" 2>&1 || true
  judge mbist_ctrl_tb "$log" "BENCH PASS"
done

# VERILATOR BENCH FOR THE WRAPPER ASSERTIONS
# Icarus skips concurrent assertions, so the BIST_EN guard runs here, once
# legal and once with an access next to a BIST_EN change, which must fail.
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module sram_wrap_tb -Mdir "$OUT/sram_wrap_tb" "$TB/sram_wrap_tb.sv" \
  "$RTL/sram_sp512x32.sv" "$RTL/sram_tp256x32.sv" "${SP_MODEL[@]}" "${TP_MODEL[@]}" \
  >"$OUT/sram_wrap_tb.build.log" 2>&1 || { echo "FAIL sram_wrap_tb build"; exit 1; }
timeout 60 "$OUT/sram_wrap_tb/Vsram_wrap_tb" >"$OUT/sram_wrap_tb.log" 2>&1 || true
judge sram_wrap_tb "$OUT/sram_wrap_tb.log" "BENCH PASS"
if timeout 60 "$OUT/sram_wrap_tb/Vsram_wrap_tb" +break_guard >"$OUT/sram_wrap_guard.log" 2>&1; then
  echo "FAIL sram_wrap_tb +break_guard: the BIST_EN guard did not fire"
  status=1
elif grep -q "Assertion failed.*bist_en_guard" "$OUT/sram_wrap_guard.log"; then
  echo "PASS sram_wrap_tb +break_guard (assertion fired as intended)"
else
  echo "FAIL sram_wrap_tb +break_guard: stopped without the guard assertion"
  status=1
fi

# A functional pin of the single-port wrapper moved between edges, once with
# clk low and once with clk high, must fire the matching pin assertion.
for phase in low high; do
  log="$OUT/sram_wrap_pins_$phase.log"
  if timeout 60 "$OUT/sram_wrap_tb/Vsram_wrap_tb" "+break_pins_$phase" >"$log" 2>&1; then
    echo "FAIL sram_wrap_tb +break_pins_$phase: no pin assertion fired"
    status=1
  elif grep -q "Assertion failed.*pins_clk_$phase" "$log"; then
    echo "PASS sram_wrap_tb +break_pins_$phase (assertion fired as intended)"
  else
    echo "FAIL sram_wrap_tb +break_pins_$phase: stopped without pins_clk_$phase"
    status=1
  fi
done

exit $status
