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
    "m100": "return (diff != '0) && diff[FRAME_W-1];",
    "ranges_control": "return 1'b1;",
    "queue_control": "return 1'b0;",
}
RANGES_MUTANTS = ("m95", "m98", "ranges_control")
QUEUE_MUTANTS = ("m100", "queue_control")

SHARE_NAMES = ("write_frame", "share_valid_next", "share_frame_next", "share_count_next", "share_valid",
               "share_frame", "share_count", "share_left", "used", "check_refuse", "u_share")
PROBES = ("share_valid", "share_frame", "share_count")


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


def mutant_functions(package, mutation, with_pos_after):
    frame_after = package_function(package, "frame_after")
    frame_after = replace_once(frame_after, ORIGINAL_RETURN, MUTATIONS[mutation], "frame_after")
    frame_after = frame_after.replace("frame_after(", "frame_after_mutant(", 1)
    text = "  // mutated copy of fef_pkg::frame_after\n" + frame_after
    if with_pos_after:
        pos_after = package_function(package, "pos_after")
        pos_after = pos_after.replace("pos_after(", "pos_after_mutant(", 1)
        pos_after = replace_once(pos_after, "return frame_after(", "return frame_after_mutant(", "pos_after")
        text += "\n" + pos_after
    return text + "\n"


# Second module of the refusal ranges, with extra_ahead mutated
def ranges_mutant(source, package, mutation):
    text = replace_once(source, "module fef_refusal_ranges\n", "module fef_refusal_ranges_mutant\n", "fef_refusal_ranges.sv")
    line = "  assign extra_ahead = frame_after(extra_frame_q, prev_frame_q);\n"
    return replace_once(text, line,
                        mutant_functions(package, mutation, False) + line.replace("frame_after(", "frame_after_mutant("),
                        "fef_refusal_ranges.sv")


# The queue with its share logic doubled, the copy mutated, and both share states on probe ports
def queue_dual(source, package, mutation):
    text = replace_once(source, "module fef_frame_queue\n", "module fef_frame_queue_dual\n", "fef_frame_queue.sv")

    # add the probe ports after check_refuse
    port = re.search(r"^  output logic\s+check_refuse,\n", text, re.M)
    if not port:
        fail("port check_refuse not found in fef_frame_queue.sv")
    declarations = {}
    for name in PROBES + ("share_valid_next", "share_frame_next", "share_count_next", "share_left", "used", "write_frame"):
        found = re.findall(rf"^  logic\s+(\[[^\]]*\])?\s*{name};\n", text, re.M)
        if len(found) != 1:
            fail(f"declaration of {name} not found once in fef_frame_queue.sv")
        declarations[name] = found[0]
    probe_ports = "  output logic               check_refuse_mutant,\n"
    for name in PROBES:
        for suffix in ("", "_mutant"):
            width = declarations[name].replace("SHARE_W", "$clog2(FRAME_SHARE + 1)")
            probe_ports += f"  output logic {width} probe_{name}{suffix},\n"
    text = text[:port.end()] + probe_ports + text[port.end():]

    # copy the share section with every name it drives renamed
    start = text.index("  // Count the records of the frame being written\n")
    end = text.rindex("endmodule")
    section = text[start:end]
    copy = section
    for name in SHARE_NAMES:
        copy = re.sub(rf"\b{name}\b", f"{name}_mutant", copy)
    copy = replace_once(copy, "pos_after(", "pos_after_mutant(", "the share section")

    added = "  // mutated copy of the share logic\n"
    for name, width in declarations.items():
        added += f"  logic {width} {name}_mutant;\n" if width else f"  logic {name}_mutant;\n"
    added += "\n" + mutant_functions(package, mutation, True) + copy
    for name in PROBES:
        added += f"  assign probe_{name} = {name};\n  assign probe_{name}_mutant = {name}_mutant;\n"
    return text[:end] + added + "\n" + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in MUTATIONS:
        fail(f"usage: make_mutants.py RTL_DIR OUT_FILE {'|'.join(MUTATIONS)}")
    rtl = Path(sys.argv[1])
    out = Path(sys.argv[2])
    mutation = sys.argv[3]
    package = (rtl / "fef_pkg.sv").read_text()
    if mutation in RANGES_MUTANTS:
        text = ranges_mutant((rtl / "fef_refusal_ranges.sv").read_text(), package, mutation)
    else:
        text = queue_dual((rtl / "fef_frame_queue.sv").read_text(), package, mutation)
    out.write_text(text)
    print(f"make_mutants: {mutation} written to {out}")


main()
