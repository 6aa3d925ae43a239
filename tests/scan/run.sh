#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "scan: $*" >&2
  echo "SCAN FAIL"
  exit 1
}

[ $# -eq 1 ] || fail "usage: run.sh NETLIST"
netlist=$1
[ -f "$netlist" ] || fail "netlist $netlist is missing"
command -v python3 >/dev/null || fail "python3 is not installed"
command -v verilator >/dev/null || fail "verilator is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog
out=build/gates/scan/$(basename "$netlist" .v)
rm -rf "$out"
mkdir -p "$out"

# chains from the netlist
python3 tests/scan/chains.py "$netlist" "$out/chains.hex" | tee "$out/chains.log"
traced=${PIPESTATUS[0]}
[ "$traced" = 0 ] || [ "$traced" = 2 ] || fail "the chains cannot be traced"

# shift simulation
python3 tests/xcheck/cell_library.py --registers behavioral "$kit" "$out/models" > "$out/models.txt" \
  || fail "the cell models cannot be written"
mapfile -t library < "$out/models.txt"
timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module bromyard_tq_scan --Mdir "$out/obj" -o scan tests/scan/bromyard_tq_scan.sv "$netlist" "${library[@]}" \
  > "$out/build.log" 2>&1 || { grep "%Error" "$out/build.log" | head -20 >&2; fail "the simulation does not build"; }
timeout 600 "$out/obj/scan" +chains="$out/chains.hex" > "$out/sim.log" 2>&1 \
  || { tail -20 "$out/sim.log" >&2; fail "the simulation did not run"; }
grep "^chain" "$out/sim.log"

grep -q "^SCAN SIMULATION DONE$" "$out/sim.log" || fail "the simulation did not finish, see $out/sim.log"
[ "$traced" = 0 ] || fail "the netlist has chain faults"
[ "$(grep -c '^chain .* pass$' "$out/sim.log")" = 16 ] || fail "scan_out differs from the shifted pattern"
echo "SCAN PASS"
