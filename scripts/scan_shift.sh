#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fault=()
if [ "${1:-}" = "--fault" ]; then
  fault=(--fault "$2")
  shift 2
fi
if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh [--fault FILE] NETLIST OUTDIR" >&2
  exit 2
fi
netlist=$1
out=$2
chains=$(sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)
threads=${SCAN_THREADS:-4}
started=$SECONDS

fail() {
  echo "scan: $*"
  echo "scan: 0 of ${chains:-16} chains pass"
  exit 1
}

# INPUTS AND TOOLS
[ -n "$chains" ] || fail "SCAN_CHAINS not found in flow/config.mk"
[ -f "$netlist" ] || fail "netlist $netlist does not exist"
[ ${#fault[@]} -eq 0 ] || [ -f "${fault[1]}" ] || fail "fault file ${fault[1]} does not exist"
for tool in python3 yosys verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# Combinational cells and flops come from the function statements of the SS
# Liberty of the three threshold voltages. Yosys leaves out the clock gates,
# so each one in the netlist gets the four-state clock gate model under its
# own name. The macros are off the chains and only need their ports.
libraries=()
for group in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    file=$(ls "$liberty"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$file" ] || fail "no SS Liberty for $group $vt under $liberty"
    libraries+=("$file")
  done
done
script=""
for file in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
timeout 300 yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null 2>&1 ||
  fail "yosys could not build the cell models (see $out/cells.log)"

sram_liberty=macros/sram_128x64_1r1w/sram_128x64_1r1w.lib
fakeram_liberty=$liberty/fakeram_256x64.lib
timeout 300 yosys -q -l "$out/macros.log" \
  -p "read_liberty -lib $sram_liberty; read_liberty -lib $fakeram_liberty; write_verilog -noattr -blackboxes $out/macros.v" \
  > /dev/null 2>&1 || fail "yosys could not build the macro stubs (see $out/macros.log)"

gate_model=tests/xcheck/icg_model.v
[ -f "$gate_model" ] || fail "$gate_model does not exist"
: > "$out/clock_gates.v"
for cell in $(grep -oE '^ *ICG[A-Za-z0-9_]+' "$netlist" | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$cell/" "$gate_model" >> "$out/clock_gates.v"
done

# TRACE
models=("$out/cells.v" "$out/macros.v" "$out/clock_gates.v")
cycles=$(timeout 300 python3 scripts/scan_trace.py prepare "$netlist" "$out" "${fault[@]}" \
           --chains "$chains" --models "${models[@]}" 2> "$out/trace.log") ||
  fail "trace failed: $(tail -1 "$out/trace.log")"

# SIMULATION
# The C++ is compiled without optimization, which halves the build time of a
# netlist this size and costs well under a second of simulation.
timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb --x-initial unique -j "$threads" --build-jobs "$threads" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$out/obj" -o scan_shift \
  tb/scan_shift_tb.sv "$out/scan_netlist.v" "${models[@]}" > "$out/build.log" 2>&1 ||
  fail "verilator build failed or timed out (see $out/build.log)"

timeout 300 "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 \
  +cycles="$cycles" +pattern="$out/pattern.hex" +observed="$out/observed.hex" > "$out/run.log" 2>&1 ||
  fail "simulation failed or timed out (see $out/run.log)"

# COMPARE
echo "netlist: $netlist, $cycles shift cycles, $((SECONDS - started)) s"
python3 scripts/scan_trace.py compare "$out"
