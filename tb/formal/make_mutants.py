#!/usr/bin/env python3
# Mutated copies of the RTL for the mutant proofs

import re
import sys
from pathlib import Path

# Each mutation rewrites the return line of fef_pkg::frame_after at one call site.
ORIGINAL_RETURN = "return (diff != '0) && !diff[FRAME_W-1];"
MUTATIONS = {
    "m95": "return 1'b1 && !diff[FRAME_W-1];",
    "m98": "return (diff == '0) && !diff[FRAME_W-1];",
    "ranges_control": "return 1'b1;",
}


def fail(text):
    print(f"make_mutants: {text}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"expected exactly one '{old.strip()}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


def package_function(package, name):
    match = re.search(rf"^  function automatic \w+ {name}\(.*?^  endfunction\n", package, re.S | re.M)
    if not match:
        fail(f"function {name} not found in fef_pkg.sv")
    return match.group(0)


def mutant_functions(package, mutation):
    frame_after = package_function(package, "frame_after")
    frame_after = replace_once(frame_after, ORIGINAL_RETURN, MUTATIONS[mutation], "frame_after")
    frame_after = frame_after.replace("frame_after(", "frame_after_mutant(", 1)
    return "  // mutated copy of fef_pkg::frame_after\n" + frame_after + "\n"


# Second module of the refusal ranges, with extra_ahead mutated
def ranges_mutant(source, package, mutation):
    text = replace_once(source, "module fef_refusal_ranges\n", "module fef_refusal_ranges_mutant\n", "fef_refusal_ranges.sv")
    line = "  assign extra_ahead = frame_after(extra_frame_q, prev_frame_q);\n"
    return replace_once(text, line,
                        mutant_functions(package, mutation) + line.replace("frame_after(", "frame_after_mutant("),
                        "fef_refusal_ranges.sv")


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in MUTATIONS:
        fail(f"usage: make_mutants.py RTL_DIR OUT_FILE {'|'.join(MUTATIONS)}")
    rtl = Path(sys.argv[1])
    out = Path(sys.argv[2])
    mutation = sys.argv[3]
    package = (rtl / "fef_pkg.sv").read_text()
    text = ranges_mutant((rtl / "fef_refusal_ranges.sv").read_text(), package, mutation)
    out.write_text(text)
    print(f"make_mutants: {mutation} written to {out}")


main()
