#!/usr/bin/env bash
# Four-state Icarus simulation of the RTL: no control output may be unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/xcheck}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

# A run-time copy of the kit model: Icarus cannot read its specify block,
# and it ORs each write into the old word, which a real write does not.
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"
grep -q '<= wd_in;' "$out/fakeram_256x64.v" || { echo "xcheck: kit model changed, write not corrected"; exit 1; }

iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s sbt_engine_xcheck_tb \
  "$rtl/sbt_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/sbt_pkg.sv$') \
  macros/sram_128x64_1r1w/sram_128x64_1r1w.v \
  "$out/fakeram_256x64.v" \
  tests/xcheck/icg_model.v tests/xcheck/sbt_engine_xcheck_tb.sv 2>&1 | tee "$out/build.log"

vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q '^XCHECK PASS' "$out/run.log"
