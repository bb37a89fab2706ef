#!/usr/bin/env bash
# Testbench run outside the sign-off set

set -euo pipefail

if [[ $# -lt 1 ]]; then
    echo "usage: scripts/run_bench.sh +test=NAME [+PLUSARG ...]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/bench_extra}
name=$(printf '%s' "$*" | tr -c 'A-Za-z0-9=_' '_')
cd "$root"

fail() {
    echo "bench: FAIL, $*"
    exit 1
}

# Check the tools and the design description
command -v verilator >/dev/null || fail "verilator is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
[[ -f design.json ]] || fail "design.json is missing"

# List the sources and the period from the design description
# The kit's two cells in the RTL take the behavioural models of tb/models, since the kit's own
# models are written for gate-level simulators.
mapfile -t sources < <(python3 -c '
import json
d = json.load(open("design.json"))
for f in d["files"] + d["bench"]["files"]:
    print(f)
')
sources+=(tb/models/kit_cells.v)
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Build the bench
echo "bench: building $top from ${#sources[@]} files"
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal --top-module "$top" --timescale "$timescale" \
    -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "the build failed"; }

# Run it
# The simulator's closing report, whose lines begin with a dash, follows the bench's last line.
echo "bench: running $* +period_ns=$period"
status=0
timeout 600 "$out/obj/V$top" "$@" "+period_ns=$period" > "$out/$name.log" 2>&1 || status=$?
tail -n 5 "$out/$name.log"
last=$(grep -v '^\s*$\|^- ' "$out/$name.log" | tail -n 1 || true)
if [[ $status -ne 0 ]]; then
    fail "the run exited with $status"
fi
if grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$out/$name.log" || [[ $last != "BENCH PASS" ]]; then
    fail "the run did not end with BENCH PASS"
fi
echo "bench: PASS"
