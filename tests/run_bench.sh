#!/usr/bin/env bash
# Builds tb/prach_tb.sv around the RTL with Verilator and runs every bench run.
# Usage: tests/run_bench.sh [plusargs of one run ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench
mkdir -p "$out"
python=${PYTHON_EXE:-python3}

# sources and runs come from design.json when it exists
mapfile -t rtl < <("$python" - <<'PY'
import json, pathlib
design = pathlib.Path("design.json")
if design.exists():
    print("\n".join(json.loads(design.read_text())["files"]))
else:
    print("\n".join(sorted(str(p) for p in pathlib.Path("rtl").glob("*.v"))))
PY
)
if [ $# -gt 0 ]; then
    runs=("$*")
else
    mapfile -t runs < <("$python" - <<'PY'
import json, pathlib
design = pathlib.Path("design.json")
runs = None
if design.exists():
    runs = (json.loads(design.read_text()).get("bench") or {}).get("plusargs")
print("\n".join(runs or [
    "+test=workload", "+test=stalls +seed=1", "+test=beams +seed=2", "+test=shapes +seed=3",
    "+test=edges +seed=4", "+test=malformed +seed=5", "+test=ring +seed=6", "+test=commits +seed=7",
    "+test=core_reset +seed=8", "+test=ring_reset +seed=9", "+test=commit_order +seed=10",
    "+test=after_reset +seed=11"]))
PY
)
fi

start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module prach_tb --Mdir "$out/obj" -o bench -j 4 -Irtl \
    -CFLAGS -O1 tb/prach_tb.sv tb/models/*.v "${rtl[@]}" > "$out/build.log" 2>&1 || {
    grep -m5 "%Error" "$out/build.log" || tail -20 "$out/build.log"
    echo "bench build failed, see $out/build.log"
    exit 1
}
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

failed=0
total=0
printf "%-28s %-6s %8s  %s\n" run result seconds detail
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/run.$name.log"
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- \|^FIGURE\|^$' "$log" | tail -1)
    if grep -q "BENCH FAIL" "$log" || [ "$last" != "BENCH PASS" ]; then
        failed=$((failed + 1))
        detail=$(grep -m1 "BENCH FAIL" "$log" || echo "$last")
        printf "%-28s %-6s %8.2f  %s\n" "$name" FAIL "$seconds" "${detail:0:200}"
    else
        printf "%-28s %-6s %8.2f  %s\n" "$name" PASS "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    fi
done
printf "all runs %.1f s, %d failed\n" "$total" "$failed"
[ "$failed" -eq 0 ]
