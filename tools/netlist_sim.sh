#!/usr/bin/env bash
# Netlist simulations in poppy

set -euo pipefail

usage() {
    echo "usage: tools/netlist_sim.sh scan-flush|reset-x NETLIST [--out DIR] [--lengths FILE] [--seed N]" >&2
    exit 2
}

check=${1:-}
netlist=${2:-}
[[ $check == scan-flush || $check == reset-x ]] || usage
[[ -n $netlist ]] || usage
shift 2
out=build/netlist_sim/$check
lengths=""
seed=1
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --lengths) lengths=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) usage ;;
    esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${SIM_THREADS:-2}
time_limit=${SIM_TIME_LIMIT:-1800}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
fail() {
    echo "$check: FAIL, $*"
    exit 1
}

# Check the inputs
command -v poppy >/dev/null || fail "the simulator poppy is not installed"
command -v tclsh >/dev/null || fail "tclsh is not installed"
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$root/tb/netlist/${check/-/_}_tb.sv"; do
    [[ -s $file ]] || fail "$file is missing"
done
mkdir -p "$out"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
echo "$check: netlist $netlist ($(date -u -r "$netlist" '+%F %T UTC'))"

# Trace the chains unless lengths are given
plusargs=()
if [[ $check == scan-flush ]]; then
    if [[ -z $lengths ]]; then
        lengths=$out/chains.args
        rm -f "$lengths"
        tclsh "$root/tb/netlist/scan_chains.tcl" "$netlist" "$lengths" | tee "$out/chains.log" \
            || fail "the chain trace failed"
    else
        echo "$check: lengths from $lengths"
    fi
    [[ -s $lengths ]] || fail "no chain lengths"
    mapfile -t plusargs < "$lengths"
fi

# Write the simulator's option file
# The cells are the kit's functional models without timing. Flip-flops and latches take a
# 1 ns clock-to-output delay (UNIT_DELAY) and gates none, so that clock buffers and clock
# gates, which add only zero-time steps, never race the data in a zero-delay run.
top=${check/-/_}_tb
cat > "$out/poppy.f" <<EOF
-nospecify
+define+FUNCTIONAL
+define+UNIT_DELAY=#1
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
$netlist
$root/tb/netlist/$top.sv
--top $top
--seed $seed
--threads $threads
--build-threads $threads
EOF

# Simulate
echo "$check: poppy sim -f $out/poppy.f, $threads threads, up to $time_limit s"
start=$(date +%s)
status=0
timeout "$time_limit" poppy sim -f "$out/poppy.f" "${plusargs[@]}" "+seed=$seed" > "$out/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^$check:|ERROR|Error|FATAL|Fatal" "$out/sim.log" || true
echo "$check: simulator exit $status after $seconds s, log $out/sim.log"

# Judge by the exit code and the closing line
[[ $status -ne 124 ]] || fail "time limit of $time_limit s reached"
[[ $status -eq 0 ]] || fail "the simulator exited with $status"
grep -q "^$check: [0-9]* passed, 0 failed$" "$out/sim.log" || fail "no passing closing line in the log"
echo "$check: PASS"
