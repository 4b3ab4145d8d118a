#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
started=$SECONDS

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

usage() {
  echo "usage: scripts/scan_shift.sh [--full] [--break[=scan-enable|scan-data|length]] [NETLIST]"
  exit 2
}

# ARGUMENTS
netlist=build/flow/results/sky130hd/ppmrx/base/6_final.v
break_kind=
prepare_options=()
for argument in "$@"; do
  case $argument in
    --break) break_kind=scan-enable ;;
    --break=scan-enable | --break=scan-data | --break=length) break_kind=${argument#--break=} ;;
    --full) prepare_options+=(--full) ;;
    -*) usage ;;
    *) netlist=$argument ;;
  esac
done
folder=${SCAN_SHIFT_WORK:-build/scan_shift}
limit=${SCAN_SHIFT_TIMEOUT:-900}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro_models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog

# TOOLS
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
version=$(iverilog -V 2>&1 | head -n 1)
case $version in
  *"version 13."*) ;;
  *) fail "iverilog 13 is needed, found: $version" ;;
esac
for file in "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$kit/sky130_fd_sc_hd__blackbox.v"; do
  [ -f "$file" ] || fail "missing kit model $file"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$folder" || fail "cannot create $folder"
for file in prepare.log broken.v netlist.v macros.v testbench.v chains.json build.log shift.vvp simulation.log; do
  rm -f "${folder:?}/$file"
done

# TRACE AND TESTBENCH
if [ -n "$break_kind" ] && [ "$break_kind" != length ]; then
  prepare_options+=(--break "$break_kind")
fi
step=$SECONDS
python3 scripts/scan_shift/prepare.py "$netlist" --work "$folder" --kit "$kit" \
    --macro-models "$macro_models" "${prepare_options[@]}" | tee "$folder/prepare.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "no simulation, the chains could not be traced ($((SECONDS - started)) s)"
echo "scan_shift: trace took $((SECONDS - step)) s"

# BUILD
# UNIT_DELAY gives every flop's Q a delay of 1 ns. Without it, a flop behind
# more clock buffers than its neighbour samples that neighbour's new Q.
step=$SECONDS
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s ppmrx_scan_shift_tb -o "$folder/shift.vvp" \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$folder/macros.v" "$folder/netlist.v" \
    "$folder/testbench.v" > "$folder/build.log" 2>&1; then
  grep -m 10 -i 'error' "$folder/build.log"
  fail "iverilog could not build the testbench, see $folder/build.log"
fi
echo "scan_shift: build took $((SECONDS - step)) s"

# SIMULATE
plusargs=()
[ "$break_kind" = length ] && plusargs+=(+length_offset=1)
step=$SECONDS
timeout "$limit" vvp -n "$folder/shift.vvp" "${plusargs[@]}" > "$folder/simulation.log" 2>&1
code=$?
grep -v '^RESULT' "$folder/simulation.log" | grep -v 'finish called' | head -n 40
[ $code -eq 124 ] && fail "simulation stopped after $limit s"
[ $code -eq 0 ] || fail "vvp exited with $code, see $folder/simulation.log"
echo "scan_shift: simulation took $((SECONDS - step)) s"

# VERDICT
# Every traced chain needs a result line with at least 64 compared bits and
# neither a mismatch nor an unknown bit.
python3 - "$folder/chains.json" "$folder/simulation.log" <<'EOF'
import json
import re
import sys

chains = json.load(open(sys.argv[1]))
results = {}
for line in open(sys.argv[2]):
    match = re.match(r"RESULT chain (\d+) length (\d+) cycles (\d+) compared (\d+) mismatches (\d+) unknown (\d+)", line)
    if match:
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
failed = 0
for chain in chains:
    index = chain["index"]
    if index not in results:
        print(f"scan_shift: FAIL chain {index}: no result from the simulation")
        failed += 1
        continue
    length, cycles, compared, mismatches, unknown = results[index]
    summary = (f"chain {index}: {chain['length']} flops on {chain['clock']}, {cycles} cycles shifted, "
               f"{compared} bits compared, {mismatches} mismatches, {unknown} unknown")
    if length != chain["length"] or compared < 64 or mismatches or unknown:
        note = f" (checked as {length} flops)" if length != chain["length"] else ""
        print(f"scan_shift: FAIL {summary}{note}")
        failed += 1
    else:
        print(f"scan_shift: PASS {summary}")
sys.exit(1 if failed else 0)
EOF
verdict=$?
elapsed=$((SECONDS - started))
[ $verdict -eq 0 ] || fail "scan shift mismatch on $netlist ($elapsed s)"
echo "scan_shift: PASS all chains of $netlist ($elapsed s)"
