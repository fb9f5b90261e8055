#!/usr/bin/env python3
# frl_tx runs with --hold test_mode=0, as in operation. A reset is asserted alone,
# with the others released; a flop that the reset holds at a constant counts as reset by it.
import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


class CheckError(Exception):
    pass


# GATE TYPES
# Output functions of the fine-grained cells that techmap leaves, on values 0, 1 and None (unknown).
def _and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def _or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def _not(a):
    return None if a is None else 1 - a


def _xor(a, b):
    return None if a is None or b is None else a ^ b


def _mux(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else None


GATES = {
    "$_BUF_": (("A",), lambda v: v["A"]),
    "$_NOT_": (("A",), lambda v: _not(v["A"])),
    "$_AND_": (("A", "B"), lambda v: _and(v["A"], v["B"])),
    "$_NAND_": (("A", "B"), lambda v: _not(_and(v["A"], v["B"]))),
    "$_OR_": (("A", "B"), lambda v: _or(v["A"], v["B"])),
    "$_NOR_": (("A", "B"), lambda v: _not(_or(v["A"], v["B"]))),
    "$_XOR_": (("A", "B"), lambda v: _xor(v["A"], v["B"])),
    "$_XNOR_": (("A", "B"), lambda v: _not(_xor(v["A"], v["B"]))),
    "$_ANDNOT_": (("A", "B"), lambda v: _and(v["A"], _not(v["B"]))),
    "$_ORNOT_": (("A", "B"), lambda v: _or(v["A"], _not(v["B"]))),
    "$_MUX_": (("A", "B", "S"), lambda v: _mux(v["A"], v["B"], v["S"])),
    "$_NMUX_": (("A", "B", "S"), lambda v: _not(_mux(v["A"], v["B"], v["S"]))),
    "$_AOI3_": (("A", "B", "C"), lambda v: _not(_or(_and(v["A"], v["B"]), v["C"]))),
    "$_OAI3_": (("A", "B", "C"), lambda v: _not(_and(_or(v["A"], v["B"]), v["C"]))),
    "$_AOI4_": (("A", "B", "C", "D"),
                lambda v: _not(_or(_and(v["A"], v["B"]), _and(v["C"], v["D"])))),
    "$_OAI4_": (("A", "B", "C", "D"),
                lambda v: _not(_and(_or(v["A"], v["B"]), _or(v["C"], v["D"])))),
}

# $_DFF_P_, $_DFF_PN0_, $_DFFE_PP_, $_DFFE_PN0P_, $_SDFF_PP0_, $_DFFSR_PNN_, $_DLATCH_P_ and the like
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|DLATCH|DLATCHSR|ALDFF|ALDFFE)_([NP01]+)_$")
IGNORED = {"$scopeinfo"}


def flop_pins(kind, code):
    """Pins of a fine-grained flop: (enable, level), (sync reset, level), [(async pin, level, value)]."""
    if kind == "DLATCHSR":
        raise CheckError(f"cannot judge flop $_{kind}_{code}_")
    enable = None
    sync_reset = None
    asyncs = []
    if kind == "DLATCH":
        enable = ("E", int(code[0] == "P"))
        if len(code) == 3:
            asyncs.append(("R", int(code[1] == "P"), int(code[2])))
    elif kind in ("DFF", "DFFE"):
        if len(code) >= 3:
            asyncs.append(("R", int(code[1] == "P"), int(code[2])))
        if kind == "DFFE":
            enable = ("E", int(code[-1] == "P"))
    elif kind in ("SDFF", "SDFFE", "SDFFCE"):
        sync_reset = ("R", int(code[1] == "P"))
        if kind != "SDFF":
            enable = ("E", int(code[3] == "P"))
    elif kind in ("ALDFF", "ALDFFE"):
        # the load value, a constant for a reset, is filled in from the AD pin
        asyncs.append(("L", int(code[1] == "P"), None))
        if kind == "ALDFFE":
            enable = ("E", int(code[2] == "P"))
    elif kind in ("DFFSR", "DFFSRE"):
        asyncs.append(("S", int(code[1] == "P"), 1))
        asyncs.append(("R", int(code[2] == "P"), 0))
        if kind == "DFFSRE":
            enable = ("E", int(code[3] == "P"))
    return enable, sync_reset, asyncs


# LIBERTY CELLS
def liberty_files(platform):
    files = sorted(glob.glob(os.path.join(FLOW_HOME, "platforms", platform, "lib", "NLDM", "*_RVT_TT_*.lib*")))
    files = [path for path in files if "FAKE" not in path]
    if not files:
        raise CheckError(f"no Liberty files for platform {platform} under {FLOW_HOME}")
    return files


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise CheckError("unbalanced Liberty group")


def liberty_cells(files, names):
    """Role of each named cell: None if combinational, else (clock pins, async pins, data pins)."""
    roles = {}
    if not names:
        return roles
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names - set(roles):
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text)
            if not match:
                continue
            body = group_body(text, match.start())
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.start())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                clock = re.search(r"\b(clock|clock_gate_clock_pin)\s*:\s*true", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None, bool(clock))
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
                "clock_gating_integrated_cell" in body
            if not sequential:
                roles[name] = None
                continue
            asyncs = set()
            for attribute in re.finditer(r"\b(clear|preset)\s*:\s*\"([^\"]*)\"", body):
                asyncs.update(re.findall(r"[A-Za-z_]\w*", attribute.group(2)))
            clocks = {pin for pin, (_, clock) in pins.items() if clock}
            inputs = {pin for pin, (direction, _) in pins.items() if direction == "input"}
            roles[name] = (clocks, asyncs & inputs, inputs - clocks - asyncs)
    missing = names - set(roles)
    if missing:
        raise CheckError("no Liberty cell for " + ", ".join(sorted(missing)))
    for name, role in roles.items():
        if role and role[1]:
            raise CheckError(f"cannot judge library cell {name} with asynchronous pins")
    return roles


# ELABORATION
def macro_stub(name, directory):
    path = os.path.join(directory, name + ".v")
    if not os.path.isfile(path):
        raise CheckError(f"no model {path} for macro {name}")
    with open(path) as handle:
        match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b.*?\);", handle.read(), re.S)
    if not match:
        raise CheckError(f"cannot read the port list of {name} in {path}")
    return "(* blackbox *)\n" + match.group(0) + "\nendmodule\n"


def elaborate(design, work, libraries, macro_dir):
    def project_path(path):
        return path if os.path.isabs(path) else os.path.join(ROOT, path)

    files = [project_path(path) for path in design["files"]]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}")
    stubs = os.path.join(work, "macros.v")
    with open(stubs, "w") as handle:
        for name in design.get("macros", []):
            handle.write(macro_stub(name, macro_dir))
    includes = " ".join("-I " + project_path(path) for path in design.get("inc", []))
    netlist = os.path.join(work, "reach.json")
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [
        f"read_verilog -sv -lib {stubs}",
        f"read_slang --top {design['top']} {includes} {' '.join(files)}",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "chformal -remove",
        "delete t:$check t:$print",
        "opt_clean",
        "memory",
        "techmap",
        "rename -wire t:$_*DFF*_",
        "flatten",
        "opt_clean",
        "check -assert",
        f"write_json {netlist}",
    ]
    with open(os.path.join(work, "reach.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(work, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.join(work, "reach.ys")],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"yosys: {error}")
    if result.returncode != 0:
        tail = [line for line in result.stdout.splitlines() if line.strip()][-5:]
        raise CheckError("yosys failed: " + " | ".join(tail))
    with open(netlist) as handle:
        data = json.load(handle)
    if design["top"] not in data.get("modules", {}):
        raise CheckError(f"no module {design['top']} in the Yosys netlist")
    return data


# NETLIST
def load_value(cell_name, connections, value):
    if value is not None:
        return value
    load = connections["AD"][0]
    if load not in ("0", "1"):
        raise CheckError(f"cannot judge flop {cell_name}: its asynchronous load value is not a constant")
    return int(load)


class Netlist:
    def __init__(self, data, top, macros, roles_of):
        module = data["modules"][top]
        self.names = {}
        for name, net in module["netnames"].items():
            hidden = net.get("hide_name", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                if bit not in self.names or (not hidden and self.names[bit][1]):
                    self.names[bit] = (label, hidden)
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[bit] = label
                elif port["direction"] == "output":
                    self.outputs.setdefault(bit, []).append(label)
                else:
                    raise CheckError(f"cannot judge inout port {name}")
        self.gates = []     # (type, {pin: bit}, output bit, src)
        self.flops = []     # dicts: cell, data, enable, sync_reset, asyncs, q, src
        self.driver = {}
        self.fanout = {}
        library = set()
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            connections = {pin: bits for pin, bits in cell["connections"].items()}
            src = cell.get("attributes", {}).get("src", "")
            if kind in IGNORED:
                continue
            if kind in GATES:
                pins, _ = GATES[kind]
                output = connections["Y"][0]
                self.gates.append((kind, {pin: connections[pin][0] for pin in pins}, output, src))
                continue
            match = FLOP.match(kind)
            if match:
                enable, sync_reset, async_pins = flop_pins(match.group(1), match.group(2))
                self.flops.append({
                    "cell": cell_name,
                    "kind": match.group(1),
                    "data": [connections["D"][0]],
                    "enable": (connections[enable[0]][0], enable[1]) if enable else None,
                    "sync_reset": (connections[sync_reset[0]][0], sync_reset[1]) if sync_reset else None,
                    "asyncs": [(connections[pin][0], active, load_value(cell_name, connections, value))
                               for pin, active, value in async_pins],
                    "q": [connections["Q"][0]],
                    "src": src,
                })
                continue
            if kind.startswith("$"):
                raise CheckError(f"cannot judge cell {cell_name} of type {kind}")
            library.add(kind)
        roles = roles_of(library - set(macros))
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind not in library:
                continue
            directions = cell.get("port_directions")
            if not directions:
                raise CheckError(f"no port directions on {cell_name} ({kind})")
            ins = [bit for pin, bits in cell["connections"].items() if directions[pin] == "input" for bit in bits]
            outs = [bit for pin, bits in cell["connections"].items() if directions[pin] == "output" for bit in bits]
            src = cell.get("attributes", {}).get("src", "")
            if kind in macros or roles.get(kind):
                data = ins
                if kind not in macros:
                    data = [bit for pin, bits in cell["connections"].items() if pin in roles[kind][2]
                            for bit in bits]
                self.flops.append({"cell": f"{cell_name} ({kind})", "data": data, "enable": None,
                                   "sync_reset": None, "asyncs": [], "q": outs, "src": src, "opaque": True})
            else:
                for output in outs:
                    self.gates.append(("cell", {f"I{index}": bit for index, bit in enumerate(ins)}, output, src))
        for index, (_, pins, output, _) in enumerate(self.gates):
            if output in self.driver:
                raise CheckError(f"net {self.label(output)} has several drivers")
            self.driver[output] = index
            for bit in pins.values():
                self.fanout.setdefault(bit, []).append(index)
        self.q_of = {}
        for index, flop in enumerate(self.flops):
            for bit in flop["q"]:
                self.q_of[bit] = index
        self.order = self.topological()

    def label(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, (f"net {bit}",))[0]

    def register(self, bit, cell):
        """Name of the register behind a flop: its cell is named after its output wire."""
        match = re.match(r"^([^$]+?)(\[\d+\])?\$_\w+_$", cell)
        return match.group(1) if match else self.label(bit)

    def topological(self):
        pending = {}
        for index, (_, pins, _, _) in enumerate(self.gates):
            pending[index] = sum(1 for bit in pins.values() if bit in self.driver)
        ready = [index for index, count in pending.items() if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for successor in self.fanout.get(self.gates[index][2], []):
                pending[successor] -= 1
                if pending[successor] == 0:
                    ready.append(successor)
        if len(order) != len(self.gates):
            stuck = [self.gates[index][2] for index, count in pending.items() if count > 0][:3]
            raise CheckError("combinational loop through " + ", ".join(self.label(bit) for bit in stuck))
        return order


# EVENTS
# An event is the assertion of one reset with every other reset released: the flops that an
# asserted asynchronous pin clears take their reset value, every other flop with an asynchronous
# pin its released value, and all other flops and inputs are unknown unless held.
def evaluate(netlist, forced, held):
    asserted = {}
    while True:
        current = dict(held)
        current.update(forced)
        for flop in netlist.flops:
            if flop["asyncs"]:
                q = flop["q"][0]
                levels = {value for _, _, value in flop["asyncs"]}
                current[q] = asserted[q] if q in asserted else (1 - levels.pop() if len(levels) == 1 else None)
        for index in netlist.order:
            kind, pins, output, _ = netlist.gates[index]
            if output in forced:
                continue
            inputs = {pin: (int(bit) if bit in ("0", "1") else current.get(bit)) for pin, bit in pins.items()}
            current[output] = GATES[kind][1](inputs) if kind in GATES else None
        changed = False
        for flop in netlist.flops:
            for bit, active, value in flop["asyncs"]:
                if current.get(bit) == active and flop["q"][0] not in asserted:
                    asserted[flop["q"][0]] = value
                    changed = True
        if not changed:
            return current


def held_constant(values, flop):
    """True if the flop's next state is a constant while the event lasts, so the event resets it."""
    if flop.get("opaque"):
        return False
    enable = flop["enable"]
    enabled = enable is None or values.get(enable[0]) == enable[1]
    sync_reset = flop["sync_reset"]
    if sync_reset is not None and values.get(sync_reset[0]) == sync_reset[1] and \
            (enabled or flop["kind"] != "SDFFCE"):
        return True
    return enabled and values.get(flop["data"][0]) is not None


# REACH
def reach(netlist, source, data_of):
    """Flops whose next state and output ports that source reaches through gates only."""
    flops, ports = set(), set()
    seen = {source}
    stack = [source]
    while stack:
        bit = stack.pop()
        flops.update(data_of.get(bit, []))
        if bit in netlist.outputs:
            ports.add(bit)
        for index in netlist.fanout.get(bit, []):
            output = netlist.gates[index][2]
            if output not in seen:
                seen.add(output)
                stack.append(output)
    return flops, ports


def next_state_pins(flop):
    pins = list(flop["data"])
    for pin in (flop["enable"], flop["sync_reset"]):
        if pin is not None:
            pins.append(pin[0])
    return pins


def place(src):
    match = re.match(r"([^|:]+):(\d+)", src or "")
    if not match:
        return "?"
    path = os.path.relpath(match.group(1), ROOT) if os.path.isabs(match.group(1)) else match.group(1)
    return f"{path}:{match.group(2)}"


def check(netlist, design, held):
    resets = ([design["reset"]] if design.get("reset") else []) + design.get("more_resets", [])
    by_name = {label: bit for bit, label in netlist.inputs.items()}
    levels = {}
    for reset in resets:
        if reset["port"] not in by_name:
            raise CheckError(f"no reset port {reset['port']} in {design['top']}")
        levels[by_name[reset["port"]]] = 0 if reset.get("active", "low") == "low" else 1

    # Every declared reset port, every net on an asynchronous pin and the output of every flop with
    # an asynchronous pin, with its asserted level and the net whose assertion asserts it.
    sources = {bit: (level, bit, level) for bit, level in levels.items()}
    for flop in netlist.flops:
        for bit, active, value in flop["asyncs"]:
            if isinstance(bit, str):
                continue
            sources.setdefault(bit, (active, bit, active))
            for q in flop["q"]:
                sources.setdefault(q, (value, bit, active))

    events = []
    for port, level in levels.items():
        forced = {other: 1 - other_level for other, other_level in levels.items()}
        forced[port] = level
        events.append(evaluate(netlist, forced, held))
    own_events = {}

    data_of = {}
    for index, flop in enumerate(netlist.flops):
        for bit in next_state_pins(flop):
            data_of.setdefault(bit, []).append(index)

    findings = []
    for source, (level, cause, active) in sorted(sources.items()):
        covering = [values for values in events if values.get(source) == level]
        if not covering:
            if (cause, active) not in own_events:
                own_events[(cause, active)] = evaluate(netlist, {cause: active}, held)
            covering = [own_events[(cause, active)]]
        flops, ports = reach(netlist, source, data_of)
        hits = {}
        for index in sorted(flops):
            flop = netlist.flops[index]
            for values in covering:
                if any(values.get(bit) == pin_level for bit, pin_level, _ in flop["asyncs"]):
                    continue
                if held_constant(values, flop):
                    continue
                name = flop["cell"] if flop.get("opaque") else netlist.register(flop["q"][0], flop["cell"])
                hits.setdefault(name, [set(), place(flop["src"])])[0].add(index)
                break
        for bit in ports:
            for label in netlist.outputs[bit]:
                driver = netlist.driver.get(bit)
                src = netlist.gates[driver][3] if driver is not None else ""
                hits.setdefault("output " + label, [{label}, place(src)])
        for name, (bits, where) in sorted(hits.items()):
            count = f" ({len(bits)} bits)" if len(bits) > 1 else ""
            findings.append(f"FAIL reset reach: {netlist.label(source)} -> {name}{count} [{where}]")
    return findings, len(sources)


def main():
    parser = argparse.ArgumentParser(add_help=True)
    parser.add_argument("design")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--macros", default=os.path.join(ROOT, "models"))
    parser.add_argument("--keep")
    try:
        arguments = parser.parse_args()
    except SystemExit:
        print("FAIL reset reach: usage: reset_reach.py DESIGN_JSON [--hold PORT=VALUE]... [--keep DIR]")
        return 1
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        for key in ("top", "files"):
            if key not in design:
                raise CheckError(f"{arguments.design} has no '{key}'")
        with tempfile.TemporaryDirectory() as scratch:
            work = arguments.keep or scratch
            os.makedirs(work, exist_ok=True)
            libraries = liberty_files(design.get("platform", "asap7"))
            data = elaborate(design, work, libraries, arguments.macros)
            netlist = Netlist(data, design["top"], set(design.get("macros", [])),
                              lambda names: liberty_cells(libraries, names))
        held = {}
        by_name = {label: bit for bit, label in netlist.inputs.items()}
        for item in arguments.hold:
            port, _, value = item.partition("=")
            if port not in by_name or value not in ("0", "1"):
                raise CheckError(f"cannot hold {item}")
            held[by_name[port]] = int(value)
        findings, resets = check(netlist, design, held)
    except CheckError as error:
        print(f"FAIL reset reach: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL reset reach: {type(error).__name__}: {error}")
        return 1
    for line in findings:
        print(line)
    if findings:
        print(f"FAIL reset reach: {len(findings)} findings, {len(netlist.flops)} flops, {resets} resets")
        return 1
    print(f"PASS reset reach: {len(netlist.flops)} flops, {resets} resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
