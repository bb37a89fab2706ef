# Flat macro netlist with shared device models

import os
import re

DEVICES = (
    "sky130_fd_pr__nfet_01v8",
    "sky130_fd_pr__pfet_01v8",
    "sky130_fd_pr__special_nfet_01v8",
    "sky130_fd_pr__special_nfet_latch",
    "sky130_fd_pr__special_pfet_latch",
)

PARAMETER = re.compile(r"([A-Za-z_]\w*)\s*=\s*(\{[^}]*\}|[^\s{}=]+)")
IDENTIFIER = re.compile(r"(?<![\w.])([A-Za-z_]\w*)(?![\w(])")


class NetlistError(Exception):
    pass


def logical_lines(lines):
    merged = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("*"):
            continue
        if stripped.startswith("+"):
            if not merged:
                raise NetlistError("continuation line without a statement")
            merged[-1] += " " + stripped[1:]
        else:
            merged.append(stripped)
    return merged


def library_subcircuits(path, section, wanted):
    found = {}

    def read(file_path, section_name):
        with open(file_path, errors="replace") as source:
            lines = source.read().split("\n")
        directory = os.path.dirname(file_path)
        inside = section_name is None
        block = None
        for line in lines:
            words = line.split()
            if not words:
                if block is not None:
                    block[1].append(line)
                continue
            head = words[0].lower()
            if section_name is not None:
                if head == ".lib" and len(words) == 2 and words[1].lower() == section_name:
                    inside = True
                    continue
                if head == ".endl" and inside:
                    return
            if not inside:
                continue
            if block is not None:
                block[1].append(line)
                if head == ".ends":
                    name, text = block
                    if name in wanted and name not in found:
                        found[name] = text
                    block = None
                continue
            if head == ".subckt":
                block = [words[1].lower(), [line]]
            elif head == ".include":
                read(os.path.join(directory, words[1].strip("\"'")), None)
            elif head == ".lib" and len(words) == 3:
                read(os.path.join(directory, words[1].strip("\"'")), words[2].lower())

    read(path, section)
    missing = set(wanted) - set(found)
    if missing:
        raise NetlistError(f"device models not found in {path}: {sorted(missing)}")
    return {name: DeviceTemplate(name, text) for name, text in found.items()}


def number(text):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3}
    text = text.lower()
    if text[-1] in scale:
        return float(text[:-1]) * scale[text[-1]]
    return float(text)


class DeviceTemplate:
    def __init__(self, name, lines):
        self.name = name
        statements = logical_lines(lines)
        self.defaults = []
        self.instance = None
        self.models = []
        header = statements[0].split()
        self.defaults += PARAMETER.findall(" ".join(header[2:]))
        for statement in statements[1:]:
            head = statement.split()[0].lower()
            if head == ".param":
                self.defaults += PARAMETER.findall(statement[len(".param"):])
            elif head.startswith("m") and self.instance is None:
                words = statement.split()
                self.instance = (words[5], PARAMETER.findall(" ".join(words[6:])))
            elif head == ".model":
                words = statement.split()
                self.models.append((words[1], words[2], PARAMETER.findall(" ".join(words[3:]))))
            elif head == ".ends":
                break
            else:
                raise NetlistError(f"{name}: unexpected statement {statement[:60]}")
        if self.instance is None or not self.models:
            raise NetlistError(f"{name}: no device or model found")
        self.local = {key.lower() for key, value in self.defaults}

    def rename(self, value, prefix):
        if not value.startswith("{"):
            return value
        return IDENTIFIER.sub(
            lambda match: prefix + match.group(1).lower() if match.group(1).lower() in self.local else match.group(1),
            value)

    def select_model(self, length, width):
        chosen = []
        base = self.instance[0].lower()
        for name, kind, parameters in self.models:
            if name.lower().split(".")[0] != base:
                continue
            values = {key.lower(): value for key, value in parameters}
            try:
                bounds = [number(values[key]) for key in ("lmin", "lmax", "wmin", "wmax")]
            except (KeyError, ValueError):
                chosen.append((name, kind, parameters))
                continue
            lmin, lmax, wmin, wmax = bounds
            tolerance = 1e-9
            if lmin * (1 - tolerance) <= length < lmax * (1 - tolerance) and \
                    wmin * (1 - tolerance) <= width < wmax * (1 - tolerance):
                chosen.append((name, kind, parameters))
        if len(chosen) != 1:
            raise NetlistError(f"{self.name}: {len(chosen)} model bins for l={length} w={width}")
        return chosen[0]

    # Write one top-level model card for a device size. The kit keeps its
    # cards inside the device subcircuits, and ngspice copies them for every
    # instance, which does not scale to a macro.
    def hoist(self, label, overrides):
        prefix = label + "_"
        values = {}
        order = []
        for key, value in self.defaults:
            key = key.lower()
            if key not in values:
                order.append(key)
            values[key] = value
        for key, value in overrides.items():
            if key not in values:
                raise NetlistError(f"{self.name}: unknown parameter {key}")
            values[key] = value
        lines = [f"* {self.name} " + " ".join(f"{key}={value}" for key, value in sorted(overrides.items()))]
        for key in order:
            lines.append(f".param {prefix}{key} = {self.rename(values[key], prefix)}")

        length = number(values["l"]) * 1e-6
        width = number(values["w"]) * 1e-6 / number(values.get("nf", "1"))
        name, kind, parameters = self.select_model(length, width)
        lines.append(f".model {label} {kind}")
        for key, value in parameters:
            lines.append(f"+ {key} = {self.rename(value, prefix)}")
        instance = " ".join(f"{key} = {self.rename(value, prefix)}" for key, value in self.instance[1])
        return "\n".join(lines), instance


def read_macro(path):
    subcircuits = {}
    order = []
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            head = words[0].lower()
            if head == ".subckt":
                current = words[1].lower()
                subcircuits[current] = ([word.lower() for word in words[2:]], [])
                order.append(current)
            elif head == ".ends":
                current = None
            elif current is not None:
                if head.startswith("+"):
                    subcircuits[current][1][-1] += " " + line.strip()[1:]
                else:
                    subcircuits[current][1].append(line.strip())
    return subcircuits, order


def clean(net):
    return net.lower().replace("[", "_").replace("]", "").replace("#", "_n").replace("/", ".")


def read_extracted(path):
    statements = []
    with open(path) as source:
        for line in source:
            line = line.split("$")[0].strip()
            if not line or line.startswith("*"):
                continue
            if line.startswith("+"):
                statements[-1] += " " + line[1:].strip()
            else:
                statements.append(line)
    return statements


def device_widths(statements, templates):
    widths = {}
    for statement in statements:
        words = statement.split()
        if not words[0].lower().startswith("x"):
            continue
        cell = [word for word in words if "=" not in word][-1].lower()
        if cell not in templates:
            return None
        values = dict(word.lower().split("=", 1) for word in words if "=" in word)
        polarity = "p" if "pfet" in cell else "n"
        widths[polarity] = widths.get(polarity, 0.0) + number(values["w"]) * number(values.get("m", "1"))
    return widths


def substitute_leaf(subcircuits, name, statements, templates):
    ports, body = subcircuits[name]
    if any(not statement.split()[0].lower().startswith(("x", "c")) for statement in statements):
        return "holds elements other than transistors and capacitors"
    nodes = set()
    for statement in statements:
        words = [word.lower() for word in statement.split() if "=" not in word]
        nodes.update(words[1:5] if words[0].startswith("x") else words[1:3])
    missing = [port for port in ports if port not in nodes]
    if missing:
        return f"ports {missing} not found"
    kit = device_widths(body, templates)
    extracted = device_widths(statements, templates)
    if kit is None or extracted is None:
        return "unknown device"
    for polarity in set(kit) | set(extracted):
        if abs(kit.get(polarity, 0.0) - extracted.get(polarity, 0.0)) > 0.02 * max(kit.get(polarity, 0.0), 1e-9):
            return f"{polarity}-channel width {extracted.get(polarity, 0.0):.2f} against {kit.get(polarity, 0.0):.2f}"
    # Drop capacitors on isolated shapes (a well without a tap, for example),
    # which would leave nodes without a path to ground.
    connected = set(ports) | {"0"}
    for statement in statements:
        words = [word.lower() for word in statement.split() if "=" not in word]
        if words[0].startswith("x"):
            connected.update(words[1:5])
    kept = [statement for statement in statements
            if statement.lower().startswith("x") or all(node.lower() in connected for node in statement.split()[1:3])]
    subcircuits[name] = (ports, kept)
    return None


class Flattener:
    def __init__(self, subcircuits, templates):
        self.subcircuits = subcircuits
        self.templates = templates
        self.keys = {}
        self.devices = []
        self.capacitors = []

    def device(self, name, nodes, cell, parameters, multiplier):
        overrides = {}
        for key, value in parameters.items():
            if key == "m":
                multiplier *= number(value)
            else:
                overrides[key] = value
        key = (cell, tuple(sorted(overrides.items())))
        if key not in self.keys:
            self.keys[key] = f"h{len(self.keys)}"
        multiplier_text = f"{multiplier:g}"
        self.devices.append(f"M{name} {' '.join(nodes)} {self.keys[key]} {{instance_{self.keys[key]}}} m={multiplier_text}")

    def expand(self, cell, prefix, nets, multiplier):
        ports, body = self.subcircuits[cell]
        for statement in body:
            words = statement.split()
            if words[0].lower().startswith("c") and len(words) == 4:
                first, second = [nets.get(node.lower(), prefix + clean(node)) if node != "0" else "0"
                                 for node in words[1:3]]
                value = number(words[3]) * multiplier
                if value > 0 and first != second:
                    self.capacitors.append(f"C{prefix}{words[0].lower()} {first} {second} {value:.6g}")
                continue
            if not words[0].lower().startswith("x"):
                raise NetlistError(f"{cell}: only subcircuit instances are handled, found {words[0]}")
            parameters = {}
            rest = []
            for word in words[1:]:
                if "=" in word:
                    key, value = word.split("=", 1)
                    parameters[key.lower()] = value
                else:
                    rest.append(word)
            target = rest[-1].lower()
            nodes = []
            for node in rest[:-1]:
                node = node.lower()
                if node in nets:
                    nodes.append(nets[node])
                elif node == "0":
                    nodes.append("0")
                else:
                    nodes.append(prefix + clean(node))
            name = prefix + words[0].lower()
            if target in self.subcircuits:
                inner_ports = self.subcircuits[target][0]
                if len(inner_ports) != len(nodes):
                    raise NetlistError(f"{name}: {len(nodes)} nodes for {len(inner_ports)} ports of {target}")
                factor = multiplier * number(parameters.pop("m", "1"))
                if parameters:
                    raise NetlistError(f"{name}: parameters on a subcircuit instance")
                self.expand(target, name + ".", dict(zip(inner_ports, nodes)), factor)
            elif target in self.templates:
                self.device(name, nodes, target, parameters, multiplier)
            else:
                raise NetlistError(f"{name}: unknown cell {target}")

    def write(self, devices_path, models_path, instance_prefix, top, pins):
        top_ports = self.subcircuits[top][0]
        if len(top_ports) != len(pins):
            raise NetlistError(f"{top}: {len(pins)} nets for {len(top_ports)} pins")
        self.devices = []
        self.capacitors = []
        self.expand(top, instance_prefix, dict(zip(top_ports, pins)), 1.0)
        instances = {}
        with open(models_path, "w") as target:
            target.write("* device models, one per size\n")
            for (cell, overrides), label in self.keys.items():
                text, instance = self.templates[cell].hoist(label, dict(overrides))
                instances[label] = instance
                target.write(text + "\n\n")
        with open(devices_path, "w") as target:
            target.write("* flat device list\n")
            for line in self.devices:
                label = line.split()[5]
                target.write(line.replace("{instance_" + label + "}", instances[label]) + "\n")
            for line in self.capacitors:
                target.write(line + "\n")
        return len(self.devices), len(self.keys), len(self.capacitors)
