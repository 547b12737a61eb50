#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/unit/pilots}
RTL=$ROOT/rtl
CASES=$ROOT/tests/cases/pilots
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

command -v verilator >/dev/null || { echo "FAIL missing tool verilator"; exit 1; }
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "FAIL missing kit model $file"; exit 1; }
done
mkdir -p "$OUT"

# BUILD
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-VARHIDDEN -Wno-UNUSEDPARAM \
  -DFUNCTIONAL --top-module pilot_extract_tb -Mdir "$OUT/obj" \
  "$RTL/pma_pkg.sv" "$RTL/carrier_power.sv" "$RTL/pilot_scale.sv" "$RTL/clock_gate.sv" \
  "$RTL/grid_power.sv" "$RTL/cp_fetch.sv" "$RTL/pilot_extract.sv" "$RTL/sp_window.sv" \
  "$ROOT/tb/unit/pilot_extract_tb.sv" "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
  > "$OUT/build.log" 2>&1 \
  || { echo "FAIL pilot_extract_tb build (see $OUT/build.log)"; exit 1; }

# RUN EACH VECTOR SET
status=0
for set in basic modes short dense wide; do
  [ -f "$CASES/$set/stimulus.hex" ] || { echo "FAIL missing vectors $CASES/$set"; status=1; continue; }
  log=$OUT/$set.log
  if (cd "$ROOT" && "$OUT/obj/Vpilot_extract_tb" +cases="$CASES/$set") > "$log" 2>&1 \
      && grep -q "^PASS pilot_extract_tb" "$log"; then
    echo "PASS pilot_extract_tb $set"
  else
    echo "FAIL pilot_extract_tb $set (see $log)"
    status=1
  fi
done
exit $status
