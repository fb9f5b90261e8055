"""Compare the abstract of the ECO database with the base's.

Usage: compare_lef.py BASE_LEF ECO_LEF

The outline (FOREIGN, CLASS, SIZE), and every pin with its direction, use and
shapes must be equal. Obstructions may differ; their shapes are counted by
layer. Prints PASS or FAIL lines and a RESULT line, and exits 1 on any
difference or on a file that it cannot read.
"""
import re
import sys


def read_abstract(path):
    outline = []
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    with open(path) as source:
        lines = [line.strip() for line in source]
    for line in lines:
        if not line:
            continue
        if line.startswith("MACRO "):
            section = "macro"
            outline.append(line)
        elif section == "macro" and re.match(r"(FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE) ", line):
            outline.append(line)
        elif section == "macro" and line.startswith("PIN "):
            pin = line.split()[1]
            pins[pin] = []
            section = "pin"
        elif section == "pin" and line == f"END {pin}":
            section = "macro"
        elif section == "pin":
            pins[pin].append(re.sub(r"\s+", " ", line))
        elif section == "macro" and line == "OBS":
            section = "obs"
        elif section == "obs" and line == "END":
            section = "macro"
        elif section == "obs" and line.startswith("LAYER "):
            layer = line.split()[1]
        elif section == "obs" and line.startswith(("RECT", "POLYGON")):
            obstructions.setdefault(layer, []).append(re.sub(r"\s+", " ", line))
    if not outline or not pins:
        raise ValueError(f"{path}: no macro outline or no pins")
    return outline, pins, obstructions


def main():
    if len(sys.argv) != 3:
        print("FAIL compare_lef: usage: compare_lef.py BASE_LEF ECO_LEF")
        print("RESULT FAIL")
        return 1
    try:
        base = read_abstract(sys.argv[1])
        eco = read_abstract(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL compare_lef: {error}")
        print("RESULT FAIL")
        return 1

    failed = False
    if base[0] != eco[0]:
        print(f"FAIL outline: {base[0]} against {eco[0]}")
        failed = True
    else:
        print(f"PASS outline: {', '.join(line.rstrip(' ;') for line in base[0][1:])}")

    missing = sorted(set(base[1]) - set(eco[1]))
    added = sorted(set(eco[1]) - set(base[1]))
    changed = sorted(name for name in set(base[1]) & set(eco[1]) if base[1][name] != eco[1][name])
    for label, names in (("missing", missing), ("added", added), ("changed", changed)):
        if names:
            print(f"FAIL pins {label}: {len(names)} ({', '.join(names[:8])})")
            failed = True
    if not (missing or added or changed):
        shapes = sum(sum(1 for line in lines if line.startswith("RECT")) for lines in base[1].values())
        print(f"PASS pins: {len(base[1])} pins and {shapes} pin shapes equal")

    for layer in sorted(set(base[2]) | set(eco[2])):
        before = set(base[2].get(layer, []))
        after = set(eco[2].get(layer, []))
        print(f"note obstructions {layer}: {len(before)} shapes in the base, {len(after)} in the ECO, "
              f"{len(before - after)} gone, {len(after - before)} new")

    print("RESULT FAIL" if failed else "RESULT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
