#!/usr/bin/env bash
# Formal proofs of the surviving mutants

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MUTANT_PROOFS_OUT:-$root/build/mutant_proofs}
limit=${MUTANT_PROOF_SECONDS:-1200}
cd "$root"

fail() {
    echo "mutant-proofs: FAIL, $*"
    exit 1
}

# Check the tools
for tool in sby yosys yosys-abc z3 python3; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

ranges_files=(rtl/fef_pkg.sv rtl/fef_register_bank.sv rtl/fef_clock_gate.sv tb/models/kit_cells.v
              rtl/fef_refusal_ranges.sv tb/formal/ranges_check.v)

# Run one task of one case and print its status
# The controls are mutations that the same checks must find different, so that a proof that
# passes can't owe its pass to assumptions that exclude every trace.
run_task() {
    local case=$1 mutation=$2 kind=$3 task=$4
    local dir=$out/$case
    local -n files=${kind}_files
    mkdir -p "$dir"
    python3 tb/formal/make_mutants.py rtl "$dir/mutant.sv" "$mutation" > /dev/null || return 1
    cp "tb/formal/$kind.sby" "$dir/proof.sby"
    for file in "${files[@]}"; do
        echo "$root/$file" >> "$dir/proof.sby"
    done
    echo "$dir/mutant.sv" >> "$dir/proof.sby"
    rm -rf "$dir/proof_$task"
    timeout "$limit" sby -f "$dir/proof.sby" "$task" > "$dir/$task.log" 2>&1
    if [[ -s $dir/proof_$task/status ]]; then
        awk '{print $1; exit}' "$dir/proof_$task/status"
    else
        echo "ERROR"
    fi
}

rm -rf "$out"
mkdir -p "$out"
failed=0
printf '%-16s %-6s %-8s %-8s %s\n' case task expected result log

# Prove each survivor equal under the assumptions, and show that its checks can be reached
for entry in "m95 ranges" "m98 ranges" "ranges_control ranges"; do
    read -r case kind <<< "$entry"
    if [[ $case == *control ]]; then
        tasks="prove:FAIL"
    else
        tasks="prove:PASS cover:PASS"
    fi
    for pair in $tasks; do
        task=${pair%%:*}
        expected=${pair##*:}
        echo "mutant-proofs: running $case $task"
        result=$(run_task "$case" "$case" "$kind" "$task")
        printf '%-16s %-6s %-8s %-8s %s\n' "$case" "$task" "$expected" "$result" "$out/$case/$task.log"
        if [[ $result != "$expected" ]]; then
            failed=$((failed + 1))
        fi
    done
done

if [[ $failed -ne 0 ]]; then
    fail "$failed results differ from the expected ones"
fi
echo "mutant-proofs: PASS, mutants 95 and 98 equal under the stated assumptions"
