#!/usr/bin/env bash
# Equivalence check of a netlist against the RTL

set -euo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
    echo "usage: tools/equiv.sh NETLIST.v|LAYOUT.odb [WORK_DIR]" >&2
    exit 2
fi

# Settings
root=$(cd "$(dirname "$0")/.." && pwd -P)
top=${TOP:-fef_top}
window_depth=${WINDOW_DEPTH:-32}
budget=${EQUIV_BUDGET:-1800}
threads=${EQUIV_THREADS:-2}
scan_outputs=${EQUIV_SCAN_OUTPUTS:-scan_out}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
laypnr=${LAYPNR:-laypnr}
lib_dir=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
libraries=(
    "$lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    "$lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
)

# Resolve every path
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real work folder and reads copies one folder below.
design=$(realpath -e "$1") || { echo "equiv: FAIL, $1 is missing"; exit 1; }
work=$(realpath -m "${2:-$root/build/flow/equiv}")
hint_dir=${EQUIV_HINTS-$root/build/flow/synth/stages}
hints=
if [[ -n $hint_dir ]]; then
    hints=$(realpath -e "$hint_dir") || { echo "equiv: FAIL, the hints folder $hint_dir is missing"; exit 1; }
fi
cd "$root"
rtl_files=(${RTL_FILES:-rtl/fef_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/fef_pkg\.sv$')})
for library in "${libraries[@]}"; do
    [[ -f $library ]] || { echo "equiv: missing $library" >&2; exit 1; }
done
for tool in "$gatesyn" "$eqcheck"; do
    command -v "$tool" > /dev/null || { echo "equiv: $tool is not installed" >&2; exit 1; }
done

# Start a clean work folder
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: design $design"
echo "equiv: work folder $work"

# Write the netlist of a layout database
netlist=$design
if [[ $design == *.odb ]]; then
    netlist=$work/layout.v
    echo "equiv: writing the netlist of $design"
    command -v "$laypnr" > /dev/null || { echo "equiv: $laypnr is not installed" >&2; exit 1; }
    if ! NETLIST_DB=$design NETLIST_OUT=$netlist "$laypnr" -exit tools/write_netlist.tcl \
            > "$work/netlist.log" 2>&1; then
        tail -n 20 "$work/netlist.log"
        echo "equiv: FAIL, the netlist was not written"
        exit 1
    fi
fi

# Write the reference
# The scan outputs are tied low in the RTL and carry the chains in the layout, so they are
# left out of both designs.
echo "equiv: writing the reference of $top with WINDOW_DEPTH=$window_depth"
remove_ports=()
for port in $scan_outputs; do
    remove_ports+=(--remove-port "$port")
done
library_args=()
for library in "${libraries[@]}"; do
    library_args+=(--lib "$library")
done
if ! "$gatesyn" ref --top "$top" -G "WINDOW_DEPTH=$window_depth" "${library_args[@]}" \
        "${remove_ports[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
        "${rtl_files[@]}" > "$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log"
    echo "equiv: FAIL, the reference was not written"
    exit 1
fi
if grep -q '^stop' "$work/in/ref.findings"; then
    grep '^stop' "$work/in/ref.findings"
    echo "equiv: FAIL, the reference was refused"
    exit 1
fi
grep -v '^\(wire\|file\|module\|memory\) ' "$work/in/ref.findings" | sed 's/^/equiv: reference finding: /' || true

# Copy the netlist without the scan outputs
# Each port leaves the module's port list, which can span lines, and its declaration becomes a
# wire.
echo "equiv: copying the netlist without $scan_outputs"
cp "$netlist" "$work/in/net.v"
for port in $scan_outputs; do
    PORT=$port perl -0777 -i -pe '
        my $port = $ENV{PORT};
        s{(^\s*module\s+\S+\s*\()([^;]*?)(\)\s*;)}{
            my ($open, $list, $close) = ($1, $2, $3);
            $list =~ s/\s*,\s*\Q$port\E\b// or $list =~ s/\b\Q$port\E\s*,\s*//;
            "$open$list$close"
        }me;
        s/^(\s*)output(\s+(\[[^\]]*\]\s*)?\Q$port\E\s*;)/$1wire$2/m;
    ' "$work/in/net.v"
    header=$(sed -n '/^\s*module\s/,/)\s*;/p' "$work/in/net.v")
    if grep -qw "$port" <<< "$header" || grep -q "^\s*output\b.*\b$port\b" "$work/in/net.v" \
            || ! grep -q "^\s*wire\b.*\b$port\s*;" "$work/in/net.v"; then
        echo "equiv: FAIL, $port could not be taken off the netlist"
        exit 1
    fi
done

# Copy the synthesis hints
# The hints only steer the search, so a run without them proves the same, more slowly.
hint_rule="s|@HINTS@|'in/hints'|"
if [[ -n $hints ]]; then
    echo "equiv: hints from $hints"
    cp -r "$hints" "$work/in/hints"
else
    echo "equiv: no hints"
    hint_rule="/@HINTS@/d"
fi

# Write the job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "$hint_rule" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/eqcheck/job.yaml > "$work/job.yaml"

# Prove
# The outer time-out only catches a checker that overruns its own budget.
echo "equiv: proving on $threads threads within $budget s"
start=$(date +%s)
set +e
(cd "$work" && timeout --kill-after=60 $((budget + 300)) "$eqcheck" --config job.yaml > run.log 2>&1)
status=$?
set -e
elapsed=$(( $(date +%s) - start ))
tail -n 15 "$work/run.log"

# Judge
# Only exit 0 with a verdict of equivalence in the report is a proof. Exit 1 is a difference,
# and 2 or a time-out leaves the question open.
if [[ $status -eq 0 ]] && ! grep -q '"verdict": *"EQUIVALENT"' "$work/report.json"; then
    status=99
fi
case $status in
    0) echo "equiv: PASS, $top proven equal in $elapsed s" ;;
    1) echo "equiv: FAIL, not equivalent ($elapsed s)" ;;
    2) echo "equiv: FAIL, no answer ($elapsed s)" ;;
    124|137) echo "equiv: FAIL, timed out after $elapsed s" ;;
    99) echo "equiv: FAIL, exit 0 but the report holds no verdict of equivalence" ;;
    *) echo "equiv: FAIL, the checker stopped with exit $status ($elapsed s)" ;;
esac
if [[ $status -eq 0 ]]; then
    exit 0
fi
exit 1
