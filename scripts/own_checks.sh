#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

results=build/flow/results/sky130hd/ppmrx/${FLOW_VARIANT:-base}
final_odb=$results/6_final.odb
final_netlist=$results/6_final.v
logs=build/checks/own
rm -rf "$logs"
mkdir -p "$logs"

# A miss whose key stands in signoff/pending is reported as open, as the
# sign-off command does for its own rows. Any other miss, and any check
# that cannot run, fails the target.
pending_keys=$(awk '$1 !~ /:/ {print $1}' "${OWN_CHECKS_PENDING:-signoff/pending}" 2>/dev/null)
failed=0
summary=()

run_check() {
  local key=$1
  shift
  local log=$logs/$key.log
  local started=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=PASS
  if [ $status -ne 0 ]; then
    if grep -qx "$key" <<< "$pending_keys"; then
      verdict=OPEN
    else
      verdict=FAIL
      failed=1
    fi
  fi
  summary+=("$(printf '%-16s %-5s %5ds  %s' "$key" "$verdict" $((SECONDS - started)) "$(tail -n 1 "$log")")")
  echo "${summary[-1]}"
}

openroad_python() {
  openroad -python -no_init -no_splash -exit "$@"
}

# CHECKS
run_check bank_proof python3 model/bank_proof.py
run_check fourstate scripts/fourstate.sh
run_check windows scripts/bench_windows.sh
run_check scan_shift scripts/scan_shift.sh "$final_netlist"
run_check utilisation openroad_python scripts/utilisation.py --odb "$final_odb"
run_check clock_report openroad_python scripts/clock_report.py --odb "$final_odb"
run_check reserved_tracks openroad_python scripts/reserved_tracks.py --odb "$final_odb"
run_check padding_count openroad_python scripts/padding_count.py --odb "$final_odb"
# Without activity files from a netlist run of the workload, idle power is
# estimated from RTL activity, and the script says so.
if [ -n "${WORKLOAD_FULL:-}" ]; then
  run_check idle_power python3 scripts/idle_power.py --odb "$final_odb" \
    --figures "${WORKLOAD_FIGURES:-}" --full-activity "$WORKLOAD_FULL" --idle-activity "${WORKLOAD_IDLE:-}"
else
  run_check idle_power python3 scripts/idle_power.py --odb "$final_odb" --simulate-rtl
fi

echo
printf '%s\n' "${summary[@]}" > "$logs/summary.txt"
if [ $failed -ne 0 ]; then
  echo "own checks: FAIL (logs in $logs)"
  exit 1
fi
echo "own checks: PASS or OPEN as listed (logs in $logs)"
