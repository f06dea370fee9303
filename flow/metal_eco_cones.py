import glob
import hashlib
import json
import os
import re
import sys

work = os.environ["METAL_ECO_WORK"]
patterns = 1 << 16
mask = (1 << patterns) - 1


# liberty: pin directions, output functions and sequential cells
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and depth == 1:
                cell = {"pins": {}, "sequential": False, "text": []}
                cells[match.group(1)] = cell
                cell_depth = depth
            if cell is not None:
                cell["text"].append(line)
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and depth == cell_depth + 1:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    cell["sequential"] = True
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# liberty function to a Python and a Verilog expression
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & mask
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~(%s)" % verilog(node[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog(node[1], names), operator, verilog(node[2], names))


def source_value(key):
    digest = hashlib.sha256(json.dumps(key).encode()).digest()
    seed = int.from_bytes(digest, "big")
    value = 0
    block = 0
    while block * 256 < patterns:
        digest = hashlib.sha256(seed.to_bytes(32, "big") + block.to_bytes(4, "big")).digest()
        value |= int.from_bytes(digest, "big") << (block * 256)
        block += 1
    return value & mask


# module texts of a netlist and the instance path of every module
def read_modules(path):
    modules = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"module (\S+)\s*\(", line)
            if match:
                name = match.group(1).lstrip("\\")
                lines = [line]
                continue
            if name is not None:
                lines.append(line)
                if line.startswith("endmodule"):
                    modules[name] = "".join(lines)
                    name = None
    return modules


def module_paths(modules, top):
    paths = {top: ""}
    pending = [top]
    while pending:
        module = pending.pop()
        for match in re.finditer(r"^  (\S+)\s+(\S+)\s*\($", modules[module], re.M):
            child = match.group(1).lstrip("\\")
            if child in modules:
                instance = match.group(2).lstrip("\\")
                prefix = paths[module]
                paths[child] = prefix + "/" + instance if prefix else instance
                pending.append(child)
    return paths


def parent(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def unnamed_registers(cells, library, region_paths):
    found = {}
    for name, cell in cells.items():
        kind = library.get(cell["type"])
        if parent(name) in region_paths and re.match(r"_\d+_$", name.rsplit("/", 1)[-1]) \
                and (kind is None or kind["sequential"]):
            found.setdefault(parent(name), []).append(name)
    for names in found.values():
        names.sort(key=lambda name: int(name.rsplit("_", 2)[-2]))
    return found


class Design:
    def __init__(self, path, library, region_paths, base=None):
        with open(path) as handle:
            data = json.load(handle)
        module = data["modules"][os.environ.get("DESIGN", "brora_dpd")]
        self.cells = module["cells"]
        if base is not None:
            self.align(base, library, region_paths)
        self.ports = module["ports"]
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name in [name for name, cell in self.cells.items() if cell["type"].startswith("$")]:
            del self.cells[name]
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = ("pin", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("pin", name, pin))
        self.region = set()
        for name, cell in self.cells.items():
            if parent(name) in region_paths and self.combinational(name):
                self.region.add(name)
        self.values = {}

    # registers without a name of their own keep a number that shifts with
    # the rest of the netlist: they are paired in order within their module,
    # and the patched netlist's other numbered cells are renamed out of the way
    def align(self, base, library, region_paths):
        base_registers = unnamed_registers(base.cells, library, region_paths)
        own_registers = unnamed_registers(self.cells, library, region_paths)
        rename = {}
        for name in self.cells:
            if parent(name) in region_paths and re.match(r"_\d+_$", name.rsplit("/", 1)[-1]):
                rename[name] = re.sub(r"(_\d+_)$", r"patched\1", name)
        for path, names in own_registers.items():
            others = base_registers.get(path, [])
            if len(others) == len(names) and all(
                    self.cells[mine]["type"] == base.cells[other]["type"] for mine, other in zip(names, others)):
                for mine, other in zip(names, others):
                    rename[mine] = other
        self.cells = {rename.get(name, name): cell for name, cell in self.cells.items()}

    def combinational(self, name):
        kind = self.library.get(self.cells[name]["type"])
        return kind is not None and not kind["sequential"] and all(
            pin["function"] is not None for pin in kind["pins"].values() if pin["direction"] == "output")

    def driven_by_region(self, bit):
        driver = self.driver.get(bit)
        return driver is not None and driver[0] == "pin" and driver[1] in self.region

    def source_key(self, bit):
        if bit in ("0", "1"):
            return ["const", bit]
        driver = self.driver.get(bit)
        if driver is None:
            return ["undriven", bit]
        return list(driver)

    def value(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return mask
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if not self.driven_by_region(top):
                key = self.source_key(top)
                self.values[top] = 0 if key == ["const", "0"] else mask if key == ["const", "1"] else source_value(key)
                stack.pop()
                continue
            _, name, pin = self.driver[top]
            cell = self.cells[name]
            inputs = {}
            missing = []
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] == "input":
                    input_bit = bits[0]
                    if input_bit in ("0", "1"):
                        inputs[input_pin] = mask if input_bit == "1" else 0
                    elif input_bit in self.values:
                        inputs[input_pin] = self.values[input_bit]
                    else:
                        missing.append(input_bit)
            if missing:
                stack.extend(missing)
                continue
            function = self.library[cell["type"]]["pins"][pin]["tree"]
            self.values[top] = evaluate(function, inputs)
            stack.pop()
        return self.values[bit]


def load_library():
    library = {}
    for path in sorted(glob.glob(os.path.join(os.environ["METAL_ECO_KIT"], "*.lib"))):
        if "_SRAM_" in path:
            continue
        for name, cell in read_liberty(path).items():
            library[name] = cell
    for cell in library.values():
        for pin in cell["pins"].values():
            if pin["function"] is not None and pin["direction"] == "output":
                pin["tree"] = parse_function(pin["function"])
    return library


def compare():
    base_netlist, patched_netlist = os.environ["METAL_ECO_MODULES"].split()
    top = os.environ.get("DESIGN", "brora_dpd")
    base_modules = read_modules(base_netlist)
    patched_modules = read_modules(patched_netlist)
    base_paths = module_paths(base_modules, top)
    patched_paths = module_paths(patched_modules, top)
    changed = sorted(name for name in set(base_modules) | set(patched_modules)
                     if base_modules.get(name) != patched_modules.get(name))
    region_paths = set()
    for name in changed:
        for paths in (base_paths, patched_paths):
            if name in paths:
                region_paths.add(paths[name])
    library = load_library()
    base = Design(os.path.join(work, "base.json"), library, region_paths)
    patched = Design(os.path.join(work, "patched.json"), library, region_paths, base)

    # observation points: loads of region logic in either design
    points = set()
    for design in (base, patched):
        for bit, loads in design.loads.items():
            if design.driven_by_region(bit):
                for load in loads:
                    if load[0] == "port" or load[1] not in design.region:
                        points.add(load)
    changes = []
    for point in sorted(points):
        bits = []
        for design in (base, patched):
            if point[0] == "port":
                bit = design.ports[point[1]]["bits"][point[2]]
            elif point[1] in design.cells and point[1] not in design.region \
                    and point[2] in design.cells[point[1]]["connections"]:
                bit = design.cells[point[1]]["connections"][point[2]][0]
            else:
                bit = None
            bits.append(bit)
        if bits[1] is None:
            continue
        if bits[0] is not None and base.value(bits[0]) == patched.value(bits[1]):
            continue
        changes.append((point, bits[0], bits[1]))

    # one root for each patched net that feeds changed points
    roots = {}
    for point, base_bit, patched_bit in changes:
        roots.setdefault(patched_bit, []).append((point, base_bit))
    # a patched net with the function of a base net ends the cone there: the
    # base net stands in the layout. The match rests on simulation and is
    # proved below
    base_index = {}
    for bit, value in base.values.items():
        if value not in (0, mask):
            base_index.setdefault(hash(value), bit)
    cone_cells = []
    leaves = {}
    matched = {}
    seen = set()
    for bit in roots:
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or current in ("0", "1"):
                continue
            seen.add(current)
            if patched.driven_by_region(current) and hash(patched.value(current)) in base_index:
                matched[current] = base_index[hash(patched.value(current))]
                leaves[current] = base.source_key(matched[current])
            elif patched.driven_by_region(current):
                name = patched.driver[current][1]
                if name not in cone_cells:
                    cone_cells.append(name)
                for pin, bits in patched.cells[name]["connections"].items():
                    if patched.cells[name]["port_directions"][pin] == "input":
                        stack.append(bits[0])
            else:
                leaves[current] = patched.source_key(current)
    for key in leaves.values():
        if key[0] == "pin" and key[1] not in base.cells:
            sys.exit("metal_eco: leaf %s/%s is a cell that the base netlist lacks (a new register is not supported)" % (key[1], key[2]))
        if key[0] == "undriven":
            sys.exit("metal_eco: undriven leaf in a changed cone")

    # proof that each root, built on the matched base nets, has the patched
    # netlist's function
    sources = {}

    def logic(design, prefix, bit, lines, done):
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in done or current in ("0", "1"):
                continue
            done.add(current)
            name = "%s_%s" % (prefix, current)
            lines.append("  wire %s;" % name)
            if not design.driven_by_region(current):
                key = json.dumps(design.source_key(current))
                sources.setdefault(key, "source_%d" % len(sources))
                lines.append("  assign %s = %s;" % (name, sources[key]))
                continue
            cell_name, pin = design.driver[current][1:]
            cell = design.cells[cell_name]
            names = {}
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] == "input":
                    names[input_pin] = "1'b" + bits[0] if bits[0] in ("0", "1") else "%s_%s" % (prefix, bits[0])
                    stack.append(bits[0])
            lines.append("  assign %s = %s;" % (name, verilog(library[cell["type"]]["pins"][pin]["tree"], names)))

    body = []
    done_patched = set()
    done_base = set()
    for bit in roots:
        logic(patched, "patched", bit, body, done_patched)
    for bit in matched.values():
        logic(base, "base", bit, body, done_base)
    eco_done = set()
    for bit in seen:
        if bit in ("0", "1") or bit in eco_done:
            continue
        eco_done.add(bit)
        body.append("  wire eco_%s;" % bit)
        if bit in matched:
            body.append("  assign eco_%s = base_%s;" % (bit, matched[bit]))
        elif bit in leaves:
            body.append("  assign eco_%s = patched_%s;" % (bit, bit))
        else:
            cell_name, pin = patched.driver[bit][1:]
            cell = patched.cells[cell_name]
            names = {}
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] == "input":
                    names[input_pin] = "1'b" + bits[0] if bits[0] in ("0", "1") else "eco_" + str(bits[0])
            body.append("  assign eco_%s = %s;" % (bit, verilog(library[cell["type"]]["pins"][pin]["tree"], names)))
    differences = ["(patched_%s ^ eco_%s)" % (bit, bit) for bit in roots if bit not in ("0", "1")]
    body.append("  assign bad = %s;" % (" | ".join(differences) if differences else "1'b0"))
    with open(os.path.join(work, "proof.v"), "w") as handle:
        handle.write("module proof (%s);\n" % ", ".join(list(sources.values()) + ["bad"]))
        for name in sources.values():
            handle.write("  input %s;\n" % name)
        handle.write("  output bad;\n" + "\n".join(body) + "\nendmodule\n")

    # the cones as one module for mapping onto the spare kinds
    wire = lambda bit: "n_%s" % bit
    lines = ["module cones (%s);" % ", ".join(
        ["leaf_%d" % index for index in range(len(leaves))] + ["root_%d" % index for index in range(len(roots))])]
    leaf_names = {}
    for index, bit in enumerate(leaves):
        lines.append("  input leaf_%d;" % index)
        leaf_names[bit] = "leaf_%d" % index
    for index, bit in enumerate(roots):
        lines.append("  output root_%d;" % index)
    for bit in seen:
        if bit not in ("0", "1"):
            lines.append("  wire %s;" % wire(bit))
    for bit, name in leaf_names.items():
        lines.append("  assign %s = %s;" % (wire(bit), name))
    for name in cone_cells:
        cell = patched.cells[name]
        kind = library[cell["type"]]
        names = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                names[pin] = "1'b" + bits[0] if bits[0] in ("0", "1") else wire(bits[0])
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and bits[0] in seen:
                lines.append("  assign %s = %s;" % (wire(bits[0]), verilog(kind["pins"][pin]["tree"], names)))
    for index, bit in enumerate(roots):
        source = "1'b" + bit if bit in ("0", "1") else wire(bit)
        lines.append("  assign root_%d = %s;" % (index, source))
    lines.append("endmodule")
    with open(os.path.join(work, "cones.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # a library of the spare kinds alone, for abc
    header = None
    for path in sorted(glob.glob(os.path.join(os.environ["METAL_ECO_KIT"], "*_RVT_SS_*.lib"))):
        with open(path) as handle:
            text = handle.read()
        header = header or text[:text.index(re.search(r"\n\s*cell\s*\(", text).group(0))]
    spare_cells = []
    for name in os.environ["METAL_ECO_SPARE_MASTERS"].split():
        spare_cells.append("".join(library[name]["text"]))
    with open(os.path.join(work, "spare.lib"), "w") as handle:
        handle.write(header + "\n" + "".join(spare_cells) + "\n}\n")

    # root drivers: a root takes over its base net when that net's loads are
    # exactly the changed points and its driver is region logic
    plan_roots = []
    for index, (bit, points_of_root) in enumerate(roots.items()):
        base_bits = {base_bit for _, base_bit in points_of_root}
        mode = "load"
        driver = None
        if len(base_bits) == 1 and None not in base_bits:
            base_bit = base_bits.pop()
            base_loads = set(map(tuple, base.loads.get(base_bit, [])))
            if base.driven_by_region(base_bit) and base_loads == {tuple(point) for point, _ in points_of_root}:
                mode = "drive"
                driver = base.driver[base_bit]
        plan_roots.append({"index": index, "mode": mode, "driver": driver,
                           "points": [point for point, _ in points_of_root]})
    summary = {"changed_modules": changed, "region_paths": sorted(region_paths),
               "region_cells": [len(base.region), len(patched.region)], "points": len(points),
               "changed_points": [list(point) for point, _, _ in changes], "cone_cells": cone_cells,
               "leaves": [leaves[bit] for bit in leaves], "matched": len(matched), "roots": plan_roots}
    with open(os.path.join(work, "compare.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


def layout_ref(key):
    if key[0] == "pin":
        return "net %s %s" % (key[1], key[2])
    if key[0] == "port":
        return "port %s %d" % (key[1], key[2])
    return "const %s" % key[1]


def plan():
    with open(os.path.join(work, "compare.json")) as handle:
        summary = json.load(handle)
    with open(os.path.join(work, "mapped.json")) as handle:
        mapped = json.load(handle)["modules"]["cones"]
    driver = {}
    for name, port in mapped["ports"].items():
        if port["direction"] == "input":
            driver[port["bits"][0]] = ("leaf", int(name.split("_")[1]))
    cells = {}
    for name, cell in mapped["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                driver[bits[0]] = ("cell", name, pin)
    order = []
    placed = set()

    def ref(bit):
        if bit in ("0", "1"):
            return "const %s" % bit
        source = driver[bit]
        if source[0] == "leaf":
            return layout_ref(summary["leaves"][source[1]])
        return "cell %s %s" % (cell_ids[source[1]], source[2])

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        cell = mapped["cells"][name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and bits[0] in driver and driver[bits[0]][0] == "cell":
                visit(driver[bits[0]][1])
        order.append(name)

    cell_ids = {}
    for name in sorted(mapped["cells"]):
        visit(name)
    for index, name in enumerate(order):
        cell_ids[name] = "c%d" % index
    lines = []
    for name in order:
        cell = mapped["cells"][name]
        lines.append("cell %s %s" % (cell_ids[name], cell["type"]))
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "input":
                lines.append("pin %s %s %s" % (cell_ids[name], pin, ref(bits[0])))
    for root in summary["roots"]:
        bit = mapped["ports"]["root_%d" % root["index"]]["bits"][0]
        source = ref(bit)
        if root["mode"] == "drive":
            lines.append("drive %s %s %s" % (root["driver"][1], root["driver"][2], source))
        else:
            for point in root["points"]:
                if point[0] == "port":
                    sys.exit("metal_eco: a changed output port without a base driver to replace is not supported")
                lines.append("load %s %s %s" % (point[1], point[2], source))
    with open(os.path.join(work, "plan.txt.new"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    kinds = {}
    for name in order:
        kinds[mapped["cells"][name]["type"]] = kinds.get(mapped["cells"][name]["type"], 0) + 1
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write("changed modules: %s\n" % " ".join(summary["changed_modules"]))
        handle.write("region cells (base, patched): %d, %d; observation points %d\n" % (
            summary["region_cells"][0], summary["region_cells"][1], summary["points"]))
        handle.write("changed points: %d; roots: %d; patched cone cells: %d; leaves: %d\n" % (
            len(summary["changed_points"]), len(summary["roots"]), len(summary["cone_cells"]), len(summary["leaves"])))
        handle.write("leaves that are base nets matched by function: %d\n" % summary["matched"])
        handle.write("mapped cells: %d %s\n" % (len(order), " ".join("%s=%d" % item for item in sorted(kinds.items()))))
        for point in summary["changed_points"]:
            handle.write("changed point: %s\n" % " ".join(str(part) for part in point))


if __name__ == "__main__":
    {"compare": compare, "plan": plan}[sys.argv[1]]()
