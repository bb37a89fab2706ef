#!/usr/bin/env python3
# SRAM read access simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

from flat_netlist import DEVICES, Flattener, NetlistError, library_subcircuits, read_extracted, read_macro, \
    substitute_leaf

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL = "sky130_fd_bd_sram__openram_dp_cell"
PRECHARGE = "precharge_0"
ROWS = 128
COLUMNS = 128
MUX = 4
WORD_BITS = 32

CORNERS = {
    "ss": ("ss", 1.60, 100.0),
    "tt": ("tt", 1.80, 25.0),
    "ff": ("ff", 1.95, -40.0),
}

PERIOD = 9.615
settings = {"high": PERIOD / 2, "low": PERIOD / 2, "threads": 4}
FIRST_EDGE = 1.0
CLOCK_RAMP = 0.1
INPUT_RAMP = 0.05

# Port 0 reads a random warm-up word, then all ones, then all zeros.
# Port 1 reads the same two words in the opposite order, so both ports
# show a read of ones after a read of other data.
WORD_ONES = 127 * MUX + 3
WORD_ZEROS = 0 * MUX + 0
WARMUP = (64 * MUX + 1, 63 * MUX + 2)
SEQUENCE = (
    (WARMUP[0], WORD_ONES, WORD_ZEROS),
    (WARMUP[1], WORD_ZEROS, WORD_ONES),
)
KEPT_ROWS = sorted({address // MUX for port in SEQUENCE for address in port})


def limited_threads():
    environment = dict(os.environ)
    environment["OMP_NUM_THREADS"] = str(settings["threads"])
    return environment


def log(message):
    print(f"sram_read: {message}", flush=True)


def word_data(seed):
    generator = random.Random(seed)
    data = [generator.getrandbits(WORD_BITS) for _ in range(ROWS * MUX)]
    data[WORD_ONES] = (1 << WORD_BITS) - 1
    data[WORD_ZEROS] = 0
    return data


def cell_value(data, row, column):
    return (data[row * MUX + column % MUX] >> (column // MUX)) & 1


def lump_value(column):
    # Give the unselected cells of a read column the complement of the
    # bit that is read there, which is the worst case for bitline leakage.
    select = column % MUX
    if select == WORD_ONES % MUX:
        return 0
    if select == WORD_ZEROS % MUX:
        return 1
    return (column // MUX) % 2


def reduce_array(subcircuits):
    ports, body = subcircuits["bitcell_array"]
    kept = []
    lumped = {}
    pattern = re.compile(r"^xbit_r(\d+)_c(\d+)$")
    for statement in body:
        words = statement.split()
        match = pattern.match(words[0].lower())
        if not match or words[-1].lower() != CELL:
            raise NetlistError(f"bitcell_array: unexpected statement {statement[:60]}")
        row = int(match.group(1))
        column = int(match.group(2))
        if row in KEPT_ROWS:
            kept.append(statement)
            continue
        if column not in lumped:
            nodes = words[1:9]
            nodes[4] = nodes[7]
            nodes[5] = nodes[7]
            lumped[column] = [nodes, 0]
        lumped[column][1] += 1

    # Replace the unselected rows of each column by one cell multiplied by
    # their count, with its word lines grounded. These cells only load the
    # bitlines, so the multiplied cell loads them exactly as they do.
    for column in sorted(lumped):
        nodes, count = lumped[column]
        kept.append(f"Xlump_c{column} {' '.join(nodes)} {CELL} m={count}")
    subcircuits["bitcell_array"] = (ports, kept)
    if len(lumped) != COLUMNS:
        raise NetlistError("bitcell_array: unexpected column count")
    return {column: count for column, (nodes, count) in lumped.items()}


def cell_of(statement):
    return [word for word in statement.split() if "=" not in word][-1].lower()


def layout_name(cell):
    if cell.startswith("sky130_fd_bd_sram__"):
        return cell
    return f"{MACRO}_{cell}"


def name_storage_nodes(statements):
    storage = {}
    for statement in statements:
        words = [word.lower() for word in statement.split()]
        if not words[0].startswith("x") or words[2] != "wl0":
            continue
        for bitline, name in (("bl0", "q"), ("br0", "q_bar")):
            if bitline in (words[1], words[3]):
                storage[words[3] if words[1] == bitline else words[1]] = name
    if sorted(storage.values()) != ["q", "q_bar"]:
        raise NetlistError(f"{CELL}: storage nodes not found in the extracted cell")
    renamed = []
    for statement in statements:
        renamed.append(" ".join(storage.get(word.lower(), word) for word in statement.split()))
    return renamed


def extract_leaf_cells(work, subcircuits, templates, gds):
    leaves = [name for name, (ports, body) in subcircuits.items()
              if body and all(cell_of(statement) in templates for statement in body)]
    folder = os.path.join(work, "extract")
    os.makedirs(folder, exist_ok=True)
    script = [f"gds read {gds}"]
    for leaf in leaves:
        script += [f"load {layout_name(leaf)}", "extract all", "ext2spice hierarchy off",
                   "ext2spice cthresh 0", "ext2spice format ngspice", f"ext2spice -o {leaf}.spice"]
    script.append("quit -noprompt")
    with open(os.path.join(folder, "extract.tcl"), "w") as target:
        target.write("\n".join(script) + "\n")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    magic_rc = f"{pdk_root}/sky130A/libs.tech/magic/sky130A.magicrc"
    if shutil.which("magic") is None or not os.path.exists(magic_rc):
        sys.exit("sram_read: magic or its sky130A set-up not found")
    with open(os.path.join(folder, "magic.log"), "w") as output:
        status = subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", magic_rc, "extract.tcl"],
                                cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL).returncode
    if status != 0:
        sys.exit(f"sram_read: layout extraction failed, see {folder}/magic.log")

    substituted = []
    for leaf in leaves:
        path = os.path.join(folder, f"{leaf}.spice")
        statements = read_extracted(path) if os.path.exists(path) else []
        if not any(statement.lower().startswith("x") for statement in statements):
            log(f"extraction: {leaf} kept from the kit netlist, not found in the layout")
            continue
        if leaf == CELL:
            statements = name_storage_nodes(statements)
        reason = substitute_leaf(subcircuits, leaf, statements, templates)
        if reason:
            log(f"extraction: {leaf} kept from the kit netlist, {reason}")
        else:
            substituted.append(leaf)
    log(f"extraction: {len(substituted)} of {len(leaves)} leaf cells taken from the layout")
    if CELL not in substituted:
        sys.exit(f"sram_read: {CELL} could not be taken from the layout")


def edge(cycle):
    return FIRST_EDGE + cycle * (settings["high"] + settings["low"])


def address_source(name, net, port, vdd):
    points = []
    for cycle, address in enumerate(SEQUENCE[port]):
        start = 0.0 if cycle == 0 else edge(cycle) - settings["low"]
        points.append((start, address))
    bits = len(format(ROWS * MUX - 1, "b"))
    lines = []
    for bit in range(bits):
        wave = []
        level = None
        for start, address in points:
            value = vdd * ((address >> bit) & 1)
            if level is None:
                wave.append(f"0 {value}")
            elif value != level:
                wave.append(f"{start}n {level} {start + INPUT_RAMP}n {value}")
            level = value
        lines.append(f"V{name}{bit} {net}{bit} 0 PWL({' '.join(wave)})")
    return lines


def pin_nets():
    nets = []
    nets += [f"din0_{bit}" for bit in reversed(range(WORD_BITS))]
    nets += [f"addr0_{bit}" for bit in reversed(range(9))]
    nets += [f"addr1_{bit}" for bit in reversed(range(9))]
    nets += ["csb0", "csb1", "web0", "clk", "clk"]
    nets += [f"wmask0_{bit}" for bit in reversed(range(4))]
    nets += [f"dout0_{bit}" for bit in reversed(range(WORD_BITS))]
    nets += [f"dout1_{bit}" for bit in reversed(range(WORD_BITS))]
    nets += ["vdd", "0"]
    return nets


PROBES = {
    "clk_buf": "xsram.clk_buf0",
    "wl_en": "xsram.wl_en0",
    "wordline": f"xsram.xbank0.wl_0_{WORD_ONES // MUX}",
    "replica_bitline": "xsram.rbl_bl0",
    "s_en": "xsram.s_en0",
    "p_en_bar": "xsram.p_en_bar0",
    "bitline": f"xsram.xbank0.bl_0_{COLUMNS - 1}",
    "bitline_bar": f"xsram.xbank0.br_0_{COLUMNS - 1}",
    "sense_input": f"xsram.xbank0.xport_data0.bl_out_{WORD_BITS - 1}",
    "sense_input_bar": f"xsram.xbank0.xport_data0.br_out_{WORD_BITS - 1}",
}
SENSED = ("bitline", "bitline_bar", "sense_input", "sense_input_bar")


def write_circuit(path, library, corner, load):
    section, vdd, temperature = CORNERS[corner]
    lines = [f"* {MACRO} read access circuit, {corner} {vdd:.2f} V {temperature:g} C"]
    lines.append(f".lib {library} {section}")
    lines.append(".include device_models.spice")
    lines.append(".include macro_flat.spice")
    lines.append(f".temp {temperature}")
    # Shunt every node with 1 TOhm, so that the nodes that the extracted
    # cells leave without a DC path let the operating point converge.
    lines.append(".options klu rshunt=1e12")
    lines.append("")

    lines.append("* supply")
    lines.append(f"Vvdd vdd 0 {vdd}")
    lines.append("")

    lines.append("* clock and controls")
    delay = FIRST_EDGE - CLOCK_RAMP / 2
    width = settings["high"] - CLOCK_RAMP
    period = settings["high"] + settings["low"]
    lines.append(f"Vclk clk 0 PULSE(0 {vdd} {delay}n {CLOCK_RAMP}n {CLOCK_RAMP}n {width:.4f}n {period:.4f}n)")
    lines.append("Vcsb0 csb0 0 0")
    lines.append("Vcsb1 csb1 0 0")
    lines.append(f"Vweb0 web0 0 {vdd}")
    for bit in range(WORD_BITS):
        lines.append(f"Vdin{bit} din0_{bit} 0 0")
    for bit in range(4):
        lines.append(f"Vwmask{bit} wmask0_{bit} 0 0")
    lines += address_source("a0_", "addr0_", 0, vdd)
    lines += address_source("a1_", "addr1_", 1, vdd)
    lines.append("")

    lines.append("* capture flop and wire on every output")
    for port in (0, 1):
        for bit in range(WORD_BITS):
            lines.append(f"Cload{port}_{bit} dout{port}_{bit} 0 {load}f")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def write_deck(path, title, includes, control):
    lines = [f"* {MACRO} {title}"] + [f".include {name}" for name in includes]
    lines += [".control", f"set num_threads={settings['threads']}"] + control + [".endc", ".end"]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def stored_data(data, lump_counts, vdd):
    array = "xsram.xbank0.xbitcell_array.xbitcell_array"
    levels = {}
    for row in KEPT_ROWS:
        for column in range(COLUMNS):
            value = cell_value(data, row, column)
            levels[f"{array}.xbit_r{row}_c{column}.q"] = vdd * value
            levels[f"{array}.xbit_r{row}_c{column}.q_bar"] = vdd * (1 - value)
    for column in lump_counts:
        value = lump_value(column)
        levels[f"{array}.xlump_c{column}.q"] = vdd * value
        levels[f"{array}.xlump_c{column}.q_bar"] = vdd * (1 - value)
    return levels


def read_operating_point(path):
    with open(path) as source:
        lines = source.read().split("\n")
    names = []
    values = []
    section = None
    for line in lines:
        if line.startswith("Variables:"):
            section = "names"
            continue
        if line.startswith("Values:"):
            section = "values"
            continue
        words = line.split()
        if section == "names" and len(words) >= 3:
            names.append(words[1])
        elif section == "values" and words:
            values.append(float(words[-1]))
    if not names or len(names) != len(values):
        raise NetlistError(f"{path}: operating point not readable")
    voltages = {}
    for name, value in zip(names, values):
        if name.startswith("v(") and name.endswith(")"):
            voltages[name[2:-1]] = value
    return voltages


def write_initial_state(path, operating_point, levels):
    conditions = []
    for name, value in operating_point.items():
        # Leave out the transistors' internal body nodes, which .ic cannot set
        if "#" in name or name in levels:
            continue
        conditions.append(f"v({name})={value:.6g}")
    missing = [name for name in levels if name not in operating_point]
    if missing:
        raise NetlistError(f"stored data nodes missing from the operating point: {missing[:3]}")
    conditions += [f"v({name})={value:.6g}" for name, value in levels.items()]
    with open(path, "w") as target:
        target.write("* initial state, operating point with the stored data\n")
        for start in range(0, len(conditions), 4):
            target.write(".ic " + " ".join(conditions[start:start + 4]) + "\n")
    return len(conditions)


def load_waves(path):
    with open(path) as source:
        names = source.readline().split()
        rows = [[float(value) for value in line.split()] for line in source if line.strip()]
    columns = list(zip(*rows))
    return {name: list(column) for name, column in zip(names, columns)}


def crossings(time_axis, wave, level, start, stop):
    found = []
    for index in range(1, len(time_axis)):
        t0, t1 = time_axis[index - 1], time_axis[index]
        if t1 < start or t0 > stop:
            continue
        v0, v1 = wave[index - 1], wave[index]
        if (v0 - level) * (v1 - level) < 0 or (v1 == level and v0 != level):
            t = t0 + (level - v0) * (t1 - t0) / (v1 - v0)
            if start <= t <= stop:
                found.append((t, 1 if v1 > v0 else -1))
    return found


def sample(time_axis, wave, t):
    for index in range(1, len(time_axis)):
        if time_axis[index] >= t:
            t0, t1 = time_axis[index - 1], time_axis[index]
            v0, v1 = wave[index - 1], wave[index]
            return v0 + (v1 - v0) * (t - t0) / (t1 - t0)
    return wave[-1]


def measure(waves, corner, data):
    vdd = CORNERS[corner][1]
    half = vdd / 2
    time_axis = [t * 1e9 for t in waves["time"]]
    clock = waves["v(clk)"]
    rising = [t for t, d in crossings(time_axis, clock, half, 0, time_axis[-1]) if d > 0]
    falling = [t for t, d in crossings(time_axis, clock, half, 0, time_axis[-1]) if d < 0]
    cycles = len(SEQUENCE[0])
    if len(rising) < cycles + 1 or len(falling) < cycles:
        sys.exit("sram_read: clock edges missing from the waveform")

    report = {"errors": []}
    for port in (0, 1):
        for cycle, address in enumerate(SEQUENCE[port]):
            begin, end = rising[cycle], rising[cycle + 1]
            expected = data[address]
            read = 0
            for bit in range(WORD_BITS):
                wave = waves[f"v(dout{port}_{bit})"]
                if sample(time_axis, wave, end - 0.01) > half:
                    read |= 1 << bit
            if read != expected:
                report["errors"].append(
                    f"port {port} cycle {cycle} address {address}: read {read:08x}, stored {expected:08x}")

            if expected != (1 << WORD_BITS) - 1:
                continue
            valid = []
            invalid = []
            for bit in range(WORD_BITS):
                wave = waves[f"v(dout{port}_{bit})"]
                ups = [t for t, d in crossings(time_axis, wave, half, begin, end) if d > 0]
                downs = [t for t, d in crossings(time_axis, wave, half, end, end + settings["high"]) if d < 0]
                if ups:
                    valid.append(ups[-1])
                if downs:
                    invalid.append(downs[0])
            key = f"port{port}"
            if len(valid) == WORD_BITS:
                report[key + "_rise_to_valid"] = (min(valid) - begin, max(valid) - begin)
                report[key + "_fall_to_valid"] = (min(valid) - falling[cycle], max(valid) - falling[cycle])
            if len(invalid) == WORD_BITS:
                report[key + "_rise_to_invalid"] = (min(invalid) - end, max(invalid) - end)

    cycle = 1
    fall = falling[cycle]
    for name, node in PROBES.items():
        wave = waves[f"v({node})"]
        events = crossings(time_axis, wave, half, fall - 0.2, rising[cycle + 1])
        if events:
            report["probe_" + name] = (events[0][0] - fall, "rises" if events[0][1] > 0 else "falls")

    # Record the levels of the read column of bit 31 when sense enable rises
    if "probe_s_en" in report:
        moment = fall + report["probe_s_en"][0]
        report["sensed"] = {name: sample(time_axis, waves[f"v({PROBES[name]})"], moment) for name in SENSED}
    return report


CHECK_CIRCUIT = (
    "Xcontrol csb web clk rbl s_en w_en p_en_bar wl_en clk_buf vdd gnd control_logic_rw",
    "Xreplica_driver wl_en vdd rbl_wl vdd gnd and2_dec_0",
    "Xreplica_precharge rbl rbl_bar p_en_bar vdd precharge_0",
    f"Xreplica rbl rbl_bar vdd vdd rbl_wl gnd vdd gnd {CELL}_replica",
    f"Xreplica_load rbl rbl_bar vdd vdd gnd gnd vdd gnd {CELL}_replica m=8",
    "Xdecoder clk_buf decoded vdd gnd pinv_dec",
    "Xword_driver wl_en vdd wl vdd gnd and2_dec_0",
    "Xprecharge bl br p_en_bar vdd precharge_0",
    f"Xcell bl br vdd vdd wl gnd vdd gnd {CELL}",
    f"Xcell_load bl br vdd vdd gnd gnd vdd gnd {CELL} m=16",
    "Xsense bl br dout s_en vdd gnd sky130_fd_bd_sram__openram_sense_amp",
)
CHECK_NODES = ("s_en", "p_en_bar", "wl_en", "rbl", "wl", "bl", "br", "dout", "decoded")


def check_models(work, library, corner, kit_netlist, templates):
    section, vdd, temperature = CORNERS[corner]
    subcircuits, order = read_macro(kit_netlist)
    ports = ["clk", "csb", "web", "vdd", "gnd"]
    subcircuits["check_top"] = (ports, list(CHECK_CIRCUIT))
    flattener = Flattener(subcircuits, templates)
    flattener.write(os.path.join(work, "check_devices.spice"), os.path.join(work, "check_models.spice"),
                    "xcheck.", "check_top", ["clk", "0", "vdd", "vdd", "0"])

    common = [f".lib {library} {section}", f".temp {temperature}", f"Vvdd vdd 0 {vdd}",
              f"Vclk clk 0 PULSE(0 {vdd} {FIRST_EDGE - CLOCK_RAMP / 2}n {CLOCK_RAMP}n {CLOCK_RAMP}n "
              f"{PERIOD / 2 - CLOCK_RAMP}n {PERIOD}n)",
              f".ic v(xcheck.xcell.q)={vdd} v(xcheck.xcell.q_bar)=0",
              f".ic v(xcheck.xcell_load.q)=0 v(xcheck.xcell_load.q_bar)={vdd}",
              "Cdout xcheck.dout 0 5f"]
    vectors = " ".join(f"v(xcheck.{node})" for node in CHECK_NODES)
    decks = {
        "kit": [f".include {kit_netlist}", ".subckt check_top " + " ".join(ports)]
        + list(CHECK_CIRCUIT) + [".ends", "Xcheck clk 0 vdd vdd 0 check_top"],
        "flat": [".include check_models.spice", ".include check_devices.spice"],
    }
    waves = {}
    start = FIRST_EDGE + PERIOD
    stop = FIRST_EDGE + 2 * PERIOD + 2.0
    for name, body in decks.items():
        lines = [f"* device model check, {name} netlist"] + common + body
        lines += [".control", "set wr_singlescale", "set wr_vecnames", f"tran 2p {stop}n 0 10p",
                  f"wrdata check_{name}.txt {vectors}", ".endc", ".end"]
        with open(os.path.join(work, f"check_{name}.spice"), "w") as target:
            target.write("\n".join(lines) + "\n")
        with open(os.path.join(work, f"check_{name}.log"), "w") as output:
            status = subprocess.run(["ngspice", "-b", f"check_{name}.spice"], cwd=work, env=limited_threads(),
                                    stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
        result = os.path.join(work, f"check_{name}.txt")
        if status != 0 or not os.path.exists(result):
            sys.exit(f"sram_read: model check deck {name} failed, see {work}/check_{name}.log")
        waves[name] = load_waves(result)

    # Compare every probe after the first cycle, which settles the
    # flip-flops that the operating point leaves in either state
    worst_voltage = 0.0
    worst_time = 0.0
    reference_time = [t * 1e9 for t in waves["kit"]["time"]]
    flat_time = [t * 1e9 for t in waves["flat"]["time"]]
    for node in CHECK_NODES:
        key = f"v(xcheck.{node})"
        reference = waves["kit"][key]
        flat = waves["flat"][key]
        for index in range(0, len(reference_time), 10):
            if reference_time[index] < start:
                continue
            difference = abs(reference[index] - sample(flat_time, flat, reference_time[index]))
            worst_voltage = max(worst_voltage, difference)
        first = crossings(reference_time, reference, vdd / 2, start, stop)
        second = crossings(flat_time, flat, vdd / 2, start, stop)
        if len(first) != len(second):
            sys.exit(f"sram_read: model check: {node} switches {len(first)} times in the kit netlist, "
                     f"{len(second)} times flat")
        for (t1, d1), (t2, d2) in zip(first, second):
            worst_time = max(worst_time, abs(t1 - t2))
    log(f"{corner}: device model check, largest difference {worst_voltage * 1e3:.1f} mV, "
        f"{worst_time * 1e3:.2f} ps")
    # Judge by the crossings, because a shift of 3 ps on a fast edge already
    # reads as tens of millivolts
    if worst_voltage > 0.1 * vdd or worst_time > 0.005:
        sys.exit("sram_read: flat netlist does not match the kit netlist")


def run_ngspice(work, deck):
    log(f"running ngspice on {work}/{deck}.spice")
    started = time.time()
    with open(os.path.join(work, f"{deck}.log"), "w") as output:
        status = subprocess.run(["ngspice", "-b", f"{deck}.spice"], cwd=work, env=limited_threads(),
                                stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    elapsed = time.time() - started
    log(f"ngspice exit {status} after {elapsed:.0f} s")
    if status != 0:
        sys.exit(f"sram_read: ngspice failed, see {work}/{deck}.log")
    return elapsed


def check_lumping(work, library, corner, subcircuits, templates):
    section, vdd, temperature = CORNERS[corner]
    count = ROWS - 1
    common = [f"Xprecharge bl br precharge vdd {PRECHARGE}", f"Xread bl br vdd vdd wordline gnd vdd gnd {CELL}"]
    bodies = {
        "explicit": common + [f"Xunselected{row} bl br vdd vdd gnd gnd vdd gnd {CELL}" for row in range(count)],
        "lumped": common + [f"Xunselected bl br vdd vdd gnd gnd vdd gnd {CELL} m={count}"],
    }
    conditions = [f"v(xcheck.xread.q)={vdd}", "v(xcheck.xread.q_bar)=0"]
    waves = {}
    for name, body in bodies.items():
        cells = dict(subcircuits)
        cells["lump_top"] = (["precharge", "wordline", "vdd", "gnd"], body)
        Flattener(cells, templates).write(os.path.join(work, f"lump_{name}_devices.spice"),
                                          os.path.join(work, f"lump_{name}_models.spice"),
                                          "xcheck.", "lump_top", ["precharge", "wordline", "vdd", "0"])
        stored = [f"v(xcheck.xunselected{row}.q)=0 v(xcheck.xunselected{row}.q_bar)={vdd}"
                  for row in range(count)] if name == "explicit" else \
            [f"v(xcheck.xunselected.q)=0 v(xcheck.xunselected.q_bar)={vdd}"]
        lines = [f"* lumped column check, {name}", f".lib {library} {section}", f".temp {temperature}",
                 f".include lump_{name}_models.spice", f".include lump_{name}_devices.spice",
                 ".options klu rshunt=1e12", f"Vvdd vdd 0 {vdd}",
                 f"Vprecharge precharge 0 PWL(0 0 1n 0 1.05n {vdd})",
                 f"Vwordline wordline 0 PWL(0 0 1.5n 0 1.6n {vdd})",
                 ".ic " + " ".join(conditions)] + [".ic " + line for line in stored]
        lines += [".control", f"set num_threads={settings['threads']}", "set wr_singlescale", "set wr_vecnames",
                  "tran 2p 6n 0 10p", f"wrdata lump_{name}.txt v(xcheck.bl) v(xcheck.br)", ".endc", ".end"]
        with open(os.path.join(work, f"lump_{name}.spice"), "w") as target:
            target.write("\n".join(lines) + "\n")
        with open(os.path.join(work, f"lump_{name}.log"), "w") as output:
            status = subprocess.run(["ngspice", "-b", f"lump_{name}.spice"], cwd=work, env=limited_threads(),
                                    stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
        result = os.path.join(work, f"lump_{name}.txt")
        if status != 0 or not os.path.exists(result):
            sys.exit(f"sram_read: lumped column check {name} failed, see {work}/lump_{name}.log")
        waves[name] = load_waves(result)

    # Compare the bitlines of one column read through explicit and lumped cells
    worst = 0.0
    explicit_time = [t * 1e9 for t in waves["explicit"]["time"]]
    lumped_time = [t * 1e9 for t in waves["lumped"]["time"]]
    for node in ("v(xcheck.bl)", "v(xcheck.br)"):
        for index in range(0, len(explicit_time), 5):
            difference = abs(waves["explicit"][node][index]
                             - sample(lumped_time, waves["lumped"][node], explicit_time[index]))
            worst = max(worst, difference)
    log(f"{corner}: lumped column check, largest bitline difference {worst * 1e3:.2f} mV")
    if worst > 0.005:
        sys.exit("sram_read: the lumped column does not match the explicit column")


def main():
    parser = argparse.ArgumentParser(description="read access of the SRAM macro in ngspice")
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--netlist", choices=("kit", "extracted"), default="kit",
                        help="kit: the kit's netlist as it is; extracted: leaf cells taken from the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--load", type=float, default=6.89, help="output load in fF")
    parser.add_argument("--seed", type=int, default=104)
    parser.add_argument("--low-phase", type=float, default=PERIOD / 2,
                        help="clock low time in ns, the high time stays at half the design period")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allow-incomplete", action="store_true",
                        help="report a read that is wrong or not complete at the next rising edge, without failing")
    arguments = parser.parse_args()
    settings["low"] = arguments.low_phase
    settings["threads"] = arguments.threads

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit_netlist = f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/spice/{MACRO}.spice"
    spice_init = f"{pdk_root}/sky130A/libs.tech/combined/spinit"
    library = f"{pdk_root}/sky130A/libs.tech/combined/sky130.lib.spice"
    for path in (kit_netlist, spice_init, library):
        if not os.path.exists(path):
            sys.exit(f"sram_read: missing {path}")
    if shutil.which("ngspice") is None:
        sys.exit("sram_read: ngspice not found")

    # Check the shared device models against the kit's own subcircuits
    section = CORNERS[arguments.corner][0]
    clock_name = "design" if abs(arguments.low_phase - PERIOD / 2) < 1e-6 else f"low{arguments.low_phase:g}"
    work = os.path.join(os.path.abspath(arguments.out), arguments.netlist, f"{arguments.corner}_{clock_name}")
    os.makedirs(work, exist_ok=True)
    shutil.copy(spice_init, os.path.join(work, ".spiceinit"))
    templates = library_subcircuits(library, section, set(DEVICES))
    check_models(work, library, arguments.corner, kit_netlist, templates)

    # Write the reduced flat macro and the testbench
    subcircuits, order = read_macro(kit_netlist)
    if arguments.netlist == "extracted":
        extract_leaf_cells(work, subcircuits, templates, f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/gds/{MACRO}.gds")
    check_lumping(work, library, arguments.corner, subcircuits, templates)
    counts = reduce_array(subcircuits)
    flattener = Flattener(subcircuits, templates)
    devices, models, capacitors = flattener.write(os.path.join(work, "macro_flat.spice"),
                                                  os.path.join(work, "device_models.spice"), "xsram.", MACRO,
                                                  pin_nets())
    log(f"{arguments.corner}: kept rows {KEPT_ROWS}, {sum(counts.values())} cells lumped in "
        f"{len(counts)} columns, {devices} transistors, {models} device sizes, {capacitors} capacitors")
    data = word_data(arguments.seed)
    waves_path = os.path.join(work, "waves.txt")
    for stale in (waves_path, os.path.join(work, "operating_point.raw")):
        if os.path.exists(stale):
            os.remove(stale)
    write_circuit(os.path.join(work, "circuit.spice"), library, arguments.corner, arguments.load)

    # Find the operating point without the stored data
    # The operating point with the data held by .ic did not converge in 20
    # minutes on the extracted netlist, so the transient starts from this
    # point with the data forced into the cells (uic).
    write_deck(os.path.join(work, "operating_point.spice"), "operating point", ["circuit.spice"],
               ["set filetype=ascii", "op", "write operating_point.raw"])
    run_ngspice(work, "operating_point")
    vdd = CORNERS[arguments.corner][1]
    conditions = write_initial_state(os.path.join(work, "initial_state.spice"),
                                     read_operating_point(os.path.join(work, "operating_point.raw")),
                                     stored_data(data, counts, vdd))
    log(f"{arguments.corner}: initial state of {conditions} nodes written")

    # Run the read transient
    stop = edge(len(SEQUENCE[0])) + settings["high"]
    vectors = ["v(clk)"]
    vectors += [f"v(dout{port}_{bit})" for port in (0, 1) for bit in range(WORD_BITS)]
    vectors += [f"v({node})" for node in PROBES.values()]
    write_deck(os.path.join(work, "read_access.spice"), "read access",
               ["circuit.spice", "initial_state.spice"],
               ["set wr_singlescale", "set wr_vecnames", "save " + " ".join(vectors),
                f"tran 2p {stop:.3f}n 0 20p uic", "wrdata waves.txt " + " ".join(vectors), "rusage time"])
    elapsed = run_ngspice(work, "read_access")
    if not os.path.exists(waves_path):
        sys.exit(f"sram_read: no waveforms, see {work}/read_access.log")

    # Measure and report
    report = measure(load_waves(waves_path), arguments.corner, data)
    section, vdd, temperature = CORNERS[arguments.corner]
    lines = [f"netlist {arguments.netlist}, corner {arguments.corner} {vdd:.2f} V {temperature:g} C, "
             f"clock high {settings['high']:.4f} ns low {settings['low']:.4f} ns, "
             f"load {arguments.load} fF, ngspice {elapsed:.0f} s"]
    for port in (0, 1):
        key = f"port{port}"
        if key + "_rise_to_valid" not in report:
            lines.append(f"{key} read incomplete: not every bit of the word of ones is valid at the next rising edge")
        for name in ("rise_to_valid", "fall_to_valid", "rise_to_invalid"):
            if key + "_" + name in report:
                low, high = report[key + "_" + name]
                lines.append(f"{key} {name} min {low:.3f} ns max {high:.3f} ns")
    for name in PROBES:
        if "probe_" + name in report:
            delay, direction = report["probe_" + name]
            lines.append(f"port0 falling edge to {name} {direction} {delay:.3f} ns")
    if "sensed" in report:
        levels = " ".join(f"{name} {value:.2f} V" for name, value in report["sensed"].items())
        lines.append(f"port0 bit 31 at sense enable: {levels}")
    for error in report["errors"]:
        lines.append(f"data error: {error}")
    with open(os.path.join(work, "result.txt"), "w") as target:
        target.write("\n".join(lines) + "\n")
    for line in lines:
        log(line)
    complete = not report["errors"] and "port0_rise_to_valid" in report and "port1_rise_to_valid" in report
    if not complete and not arguments.allow_incomplete:
        sys.exit(f"sram_read: {arguments.corner}: read data wrong or missing")


if __name__ == "__main__":
    main()
