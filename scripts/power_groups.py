#!/usr/bin/env python3
import argparse
import decimal
import json
import pathlib
import re
import sys

# Every figure is summed as a decimal from the text of the tables, so that the groups add up to the instance
# sum exactly and not only to rounding.
decimal.getcontext().prec = 80
Decimal = decimal.Decimal

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_HEADER = ["instance", "master", "kind", "clock_driver", "hold_stage"]
CLOCK_PINS = ["wclk", "rclk"]
SWITCH_PREFIX = "u_clock_switch."
MILLIWATT = Decimal("1e3")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def milliwatts(watts):
    return f"{watts * MILLIWATT:10.4f}"


# POWER TABLE
def read_instances(path):
    try:
        lines = pathlib.Path(path).read_text().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Failure(f"{path} does not end with a newline, so its last line may be cut")
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path} line 1 is not the header {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
        try:
            figures = [Decimal(field) for field in fields[2:]]
        except decimal.InvalidOperation:
            raise Failure(f"{path} line {number}: a power figure is not a number")
        if any(not figure.is_finite() for figure in figures):
            raise Failure(f"{path} line {number}: a power figure is not finite")
        if fields[0] in instances:
            raise Failure(f"{path} line {number}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], figures[3])
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


# INSTANCE CLASSES
def read_classes(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != CLASS_HEADER:
        raise Failure(f"{path} line 1 is not the header {' '.join(CLASS_HEADER)}")
    classes = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CLASS_HEADER) or fields[3] not in ("0", "1"):
            raise Failure(f"{path} line {number} is not an instance class line: {line!r}")
        classes[plain(fields[0])] = {"master": fields[1], "kind": fields[2], "clock_driver": fields[3] == "1",
                                     "hold_stage": fields[4]}
    return classes


# ACTIVITY
# Only the lines that set a figure are read, and each of them must parse. The rates are transitions per
# second, as the sign-off's power run applies them.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    rates = {}
    for number, line in enumerate(lines, start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Failure(f"{path} line {number} is not an activity line: {line[:80]!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rates[name] = Decimal(match.group(2))
        except decimal.InvalidOperation:
            raise Failure(f"{path} line {number}: the toggle rate is not a number")
    if not rates:
        raise Failure(f"{path} sets no activity")
    return rates


# MACRO LIBERTY
# A small reader for the groups and simple attributes of a Liberty file, enough to find a pin's
# internal_power tables.
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    tokens = list(liberty_tokens(text))
    position = 0

    def group_body():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                items.append(("attribute", name, " ".join(value).strip('"')))
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = group_body()
                    if position >= len(tokens):
                        raise Failure(f"{path}: group {name} is not closed")
                    position += 1
                    items.append(("group", name, arguments, body))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append(("complex", name, arguments))
            else:
                raise Failure(f"{path}: cannot parse near '{name}'")
        return items

    items = group_body()
    if position != len(tokens):
        raise Failure(f"{path}: text after the last group")
    return items


def energy_unit(library, path):
    capacitance = voltage = None
    for item in library:
        if item[0] == "complex" and item[1] == "capacitive_load_unit":
            scale = {"pf": Decimal("1e-12"), "ff": Decimal("1e-15")}.get(item[2][1].lower())
            if scale is None:
                raise Failure(f"{path}: capacitive_load_unit {item[2]} is not understood")
            capacitance = Decimal(item[2][0]) * scale
        if item[0] == "attribute" and item[1] == "voltage_unit":
            match = re.fullmatch(r"(\d+)(m?)V", item[2])
            if not match:
                raise Failure(f"{path}: voltage_unit {item[2]} is not understood")
            voltage = Decimal(match.group(1)) * (Decimal("1e-3") if match.group(2) else 1)
    if capacitance is None or voltage is None:
        raise Failure(f"{path}: no capacitive_load_unit or voltage_unit, so the energy unit is unknown")
    return capacitance * voltage * voltage


def clock_pin_energies(path):
    """{cell: {pin: joules per edge}} for the clock pins, the mean of the rise and fall energies."""
    top = parse_liberty(path)
    if len(top) != 1 or top[0][0] != "group" or top[0][1] != "library":
        raise Failure(f"{path} is not one library group")
    library = top[0][3]
    unit = energy_unit(library, path)
    energies = {}
    for item in library:
        if item[0] != "group" or item[1] != "cell":
            continue
        cell = item[2][0]
        for pin in item[3]:
            if pin[0] != "group" or pin[1] != "pin" or pin[2][0] not in CLOCK_PINS:
                continue
            powers = [entry for entry in pin[3] if entry[0] == "group" and entry[1] == "internal_power"]
            if len(powers) != 1:
                raise Failure(f"{path}: {cell}/{pin[2][0]} has {len(powers)} internal_power groups, expected 1")
            edges = {}
            for entry in powers[0][3]:
                if entry[0] == "attribute" and entry[1] in ("when", "related_pin"):
                    raise Failure(f"{path}: {cell}/{pin[2][0]} internal power has a {entry[1]}, not read here")
                if entry[0] == "group" and entry[1] in ("rise_power", "fall_power"):
                    values = [attribute for attribute in entry[3] if attribute[0] == "complex" and attribute[1] == "values"]
                    numbers = {Decimal(number.strip()) for value in values for argument in value[2]
                               for number in argument.split(",")}
                    if len(numbers) != 1:
                        raise Failure(f"{path}: {cell}/{pin[2][0]} {entry[1]} depends on the clock slew "
                                      f"({sorted(numbers)}), which this report does not have")
                    edges[entry[1]] = numbers.pop() * unit
            if set(edges) != {"rise_power", "fall_power"}:
                raise Failure(f"{path}: {cell}/{pin[2][0]} lacks a rise_power or fall_power table")
            energies.setdefault(cell, {})[pin[2][0]] = (edges["rise_power"] + edges["fall_power"]) / 2
    return energies


# GROUPS
RULES = [
    ("register_files", "a macro (LEF class BLOCK); its wclk and rclk take the Liberty energy per edge times the "
                       "pin's toggle rate, and the rest of its figure goes to other pins"),
    ("hold_buffers", "a buffer that the tree stage's hold repair or the hold ECO added (hold-buffers report)"),
    ("clock_tree", "a cell of the clock switch (u_clock_switch) that drives a clock net: its two clock gates and "
                   "the OR cell"),
    ("clock_gates", "any other ICG cell"),
    ("registers_latches", "a flip-flop or latch of the Liberty views (all_registers)"),
    ("clock_tree", "a buffer, inverter or logic cell that drives a clock net, on the walk from the clock ports "
                   "through every cell to the register clock pins: tree buffers and inverters and the test muxes"),
    ("physical", "a tap, fill or decap cell (LEF class CORE WELLTAP or CORE SPACER)"),
    ("other_logic", "any other Liberty cell (logic, buffers, inverters and tie cells) that drives no clock net"),
]


def rule_of(name, entry):
    kind = entry["kind"]
    if kind == "macro":
        return 0
    if entry["hold_stage"] != "-":
        if entry["clock_driver"]:
            raise Failure(f"hold buffer {name} drives a clock net")
        return 1
    if entry["clock_driver"] and name.startswith(SWITCH_PREFIX) and kind in ("icg", "logic"):
        return 2
    if kind == "icg":
        return 3
    if kind == "register":
        return 4
    if entry["clock_driver"] and kind in ("buffer", "inverter", "logic"):
        return 5
    if kind == "physical" and not entry["clock_driver"]:
        return 6
    if kind in ("buffer", "inverter", "logic") and not entry["clock_driver"]:
        return 7
    raise Failure(f"{name} ({entry['master']}, kind {kind}, clock driver {int(entry['clock_driver'])}) "
                  f"fits no rule")


def figure(figures, key, path):
    if key not in figures or not isinstance(figures[key], (int, float)):
        raise Failure(f"{path} has no figure {key}")
    return Decimal(repr(figures[key]))


def report(arguments):
    instances = read_instances(arguments.instances)
    classes = read_classes(arguments.classes)
    rates = read_activity(arguments.activity)
    energies = {}
    for path in arguments.liberty:
        for cell, pins in clock_pin_energies(path).items():
            energies[cell] = (pins, path)
    try:
        figures = json.loads(pathlib.Path(arguments.report).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the figures of {arguments.report}: {error}")
    signoff_total = figure(figures, "power_mw", arguments.report)
    signoff_macros = figure(figures, "macro_power_mw", arguments.report)

    # The power table and the database must be the same netlist.
    missing = sorted(set(instances) - set(classes))
    extra = sorted(set(classes) - set(instances))
    if missing:
        raise Failure(f"{len(missing)} instances of the power table are not in the database, such as {missing[0]}")
    if extra:
        raise Failure(f"{len(extra)} instances of the database are not in the power table, such as {extra[0]}")
    for name, (cell, _) in instances.items():
        if classes[name]["master"] != cell:
            raise Failure(f"{name} is a {cell} in the power table and a {classes[name]['master']} in the database")

    print(f"POWER table {arguments.instances}: {len(instances)} instances")
    print(f"POWER activity {arguments.activity}: {len(rates)} pins and ports")
    print(f"POWER classes {arguments.classes}")

    groups = {}
    counts = {}
    rule_counts = [0] * len(RULES)
    clock_masters = {}
    macros = []
    for name, (cell, total) in sorted(instances.items(), key=lambda item: natural_key(item[0])):
        rule = rule_of(name, classes[name])
        rule_counts[rule] += 1
        group = RULES[rule][0]
        if group == "clock_tree":
            family = re.sub(r"(x[0-9p]+f?)?_ASAP7.*$", "", cell)
            clock_masters[family] = clock_masters.get(family, 0) + 1
        if group != "register_files":
            groups[group] = groups.get(group, Decimal(0)) + total
            counts[group] = counts.get(group, 0) + 1
            continue
        if cell not in energies:
            raise Failure(f"no Liberty energy for the clock pins of {cell} ({name})")
        pins, library = energies[cell]
        split = {}
        for pin in CLOCK_PINS:
            key = f"{name}.{pin}"
            if key not in rates:
                raise Failure(f"the activity file has no toggle rate for {key}")
            if pin not in pins:
                raise Failure(f"{library} gives no internal power for {cell}/{pin}")
            split[pin] = (rates[key], pins[pin] * rates[key])
        rest = total - split["wclk"][1] - split["rclk"][1]
        if rest < 0:
            raise Failure(f"{name}: the clock pins take {milliwatts(split['wclk'][1] + split['rclk'][1]).strip()} mW "
                          f"of a figure of {milliwatts(total).strip()} mW")
        macros.append((name, cell, split, rest, total))
        for key, value in (("register_files_wclk", split["wclk"][1]), ("register_files_rclk", split["rclk"][1]),
                           ("register_files_other_pins", rest)):
            groups[key] = groups.get(key, Decimal(0)) + value
            counts[key] = counts.get(key, 0) + 1

    # RULES
    for number, (group, text) in enumerate(RULES, start=1):
        print(f"POWER rule {number} {group:<18} {rule_counts[number - 1]:6d} cells: {text}")
    print("POWER rule         a cell that fits no rule stops the report")
    for cell, (pins, library) in sorted(energies.items()):
        for pin in CLOCK_PINS:
            if pin in pins:
                print(f"POWER energy {cell}/{pin} {pins[pin] * Decimal('1e12'):.4f} pJ per edge, mean of rise and "
                      f"fall, from {library}")

    # GROUPS
    instance_sum = sum((total for _, total in instances.values()), Decimal(0))
    order = ["register_files_wclk", "register_files_rclk", "register_files_other_pins", "clock_tree",
             "registers_latches", "clock_gates", "hold_buffers", "other_logic", "physical"]
    print(f"POWER {'group':<28} {'mW':>10} {'share':>7} {'cells':>7}")
    for group in order:
        value = groups.get(group, Decimal(0))
        share = value / instance_sum * 100 if instance_sum else Decimal(0)
        print(f"POWER {group:<28} {milliwatts(value)} {share:6.2f}% {counts.get(group, 0):7d}")
    group_sum = sum((groups.get(group, Decimal(0)) for group in order), Decimal(0))
    if set(groups) - set(order):
        raise Failure(f"groups {sorted(set(groups) - set(order))} are not reported")
    print(f"POWER {'sum of groups':<28} {milliwatts(group_sum)}")
    print(f"POWER {'sum of instances':<28} {milliwatts(instance_sum)}")
    if group_sum != instance_sum:
        raise Failure(f"the groups add up to {group_sum} W, the instances to {instance_sum} W")
    print("POWER groups equal the instance sum exactly (decimal sums of the table's figures)")
    families = " ".join(f"{family} {count}" for family, count in sorted(clock_masters.items()))
    print(f"POWER clock_tree cells by type: {families}")

    # REGISTER FILES
    print(f"POWER {'register file':<44} {'cell':<20} {'wclk Mt/s':>10} {'rclk Mt/s':>10} {'wclk mW':>10} "
          f"{'rclk mW':>10} {'other mW':>10} {'total mW':>10}")
    for name, cell, split, rest, total in macros:
        print(f"POWER {name:<44} {cell:<20} {split['wclk'][0] / Decimal('1e6'):10.2f} "
              f"{split['rclk'][0] / Decimal('1e6'):10.2f} {milliwatts(split['wclk'][1])} {milliwatts(split['rclk'][1])} "
              f"{milliwatts(rest)} {milliwatts(total)}")
    print("POWER toggle rates are transitions per second in millions (Mt/s); a clock toggles twice per period")
    macro_sum = sum((total for _, _, _, _, total in macros), Decimal(0))

    # SIGN-OFF FIGURES
    print(f"POWER signoff power_mw       {signoff_total:10.4f} (figures.power_mw of {arguments.report})")
    print(f"POWER signoff macro_power_mw {signoff_macros:10.4f} (figures.macro_power_mw)")
    print(f"POWER difference power_mw minus the sum of instances            {signoff_total - instance_sum * MILLIWATT:10.4f} mW")
    print(f"POWER difference macro_power_mw minus the register files' figures {signoff_macros - macro_sum * MILLIWATT:10.4f} mW")
    print("POWER the sign-off figures are read as they stand; this report does not derive them, and the per-instance "
          "table does not account for the differences above")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except Failure as failure:
        print(f"FAIL power_groups: {failure}")
        print("RESULT FAIL")
        sys.exit(1)
    print("RESULT PASS")


if __name__ == "__main__":
    main()
