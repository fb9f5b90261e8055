"""Sets the scan clock arrivals that flow/scan_clock_means.tcl printed on the
placement estimate beside those it printed on extracted parasitics.

Usage: scan_estimate.py ESTIMATE_LOG EXTRACTED_LOG

Prints 'SCANEST figure tree estimate extracted difference' for every figure
that both logs give, then 'RESULT PASS', or 'FAIL ...' lines and
'RESULT FAIL' where a log lacks a figure, has an unparsed figure line or
reports an error.
"""
import re
import sys

FIGURES = ("MEAN", "LATEST", "EARLIEST", "REGISTERS")
TREES = ("vclk", "aclk", "lclk")


def read(path):
    figures = {}
    errors = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("ERROR") or line.startswith("[ERROR"):
                errors.append(line)
                continue
            words = line.split()
            if not words or words[0] not in FIGURES:
                continue
            match = re.fullmatch(r"(MEAN|LATEST|EARLIEST) (\S+) ([-0-9.]+)", line)
            if match:
                figures[(match.group(1), match.group(2))] = float(match.group(3))
                continue
            match = re.fullmatch(r"REGISTERS (\S+) ([-0-9.]+) ([-0-9.]+)", line)
            if match:
                figures[("REGISTERS_LOW", match.group(1))] = float(match.group(2))
                figures[("REGISTERS_HIGH", match.group(1))] = float(match.group(3))
                continue
            errors.append("unparsed line: " + line)
    return figures, errors


def main():
    if len(sys.argv) != 3:
        print("FAIL scan_estimate: usage: scan_estimate.py ESTIMATE_LOG EXTRACTED_LOG")
        print("RESULT FAIL")
        return 1
    failed = False
    readings = []
    for path in sys.argv[1:]:
        try:
            figures, errors = read(path)
        except OSError as error:
            figures, errors = {}, [str(error)]
        for error in errors:
            print(f"FAIL scan_estimate: {path}: {error}")
            failed = True
        readings.append(figures)
    estimate, extracted = readings
    names = ("MEAN", "LATEST", "EARLIEST", "REGISTERS_LOW", "REGISTERS_HIGH")
    for tree in TREES:
        for name in names:
            key = (name, tree)
            if key not in estimate or key not in extracted:
                print(f"FAIL scan_estimate: no {name.lower()} arrival of {tree} in both logs")
                failed = True
                continue
            print(f"SCANEST {name.lower()} {tree} {estimate[key]:.1f} {extracted[key]:.1f} "
                  f"{extracted[key] - estimate[key]:+.1f}")
    print("RESULT FAIL" if failed else "RESULT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
