#!/bin/bash
# SRAM read access runs
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${OUT:-$root/build/sram_read}
corners=${CORNERS:-ss tt ff}
netlists=${NETLISTS:-kit extracted}
threads=${THREADS:-4}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

for netlist in $netlists; do
  # Report wrong reads of the extracted netlist instead of stopping, because
  # they are a result there. The kit netlist must read correctly.
  tolerance=""
  if [ "$netlist" = extracted ]; then
    tolerance=--allow-incomplete
  fi

  # Measure the access with a 10 ns low phase, so that every read can complete
  for corner in $corners; do
    echo "run.sh: $netlist netlist at $corner, 10 ns low phase"
    python3 "$here/sram_read.py" --corner "$corner" --netlist "$netlist" --low-phase 10 \
      --threads "$threads" $tolerance --out "$out"
  done

  # Run the design clock at the slow corner
  echo "run.sh: $netlist netlist at ss, design clock"
  python3 "$here/sram_read.py" --corner ss --netlist "$netlist" --threads "$threads" \
    --allow-incomplete --out "$out"
done

# Collect the results
summary="$out/summary_${netlists// /_}.txt"
for netlist in $netlists; do
  for corner in $corners; do
    cat "$out/$netlist/${corner}_low10/result.txt"
  done
  cat "$out/$netlist/ss_design/result.txt"
done > "$summary"
echo "run.sh: results in $summary"
