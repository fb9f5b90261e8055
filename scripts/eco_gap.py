"""Sets the hold ECO's own worst hold after its repair beside sign-off's on
the database that the ECO wrote, for every mode and corner that the ECO ran.

Usage: eco_gap.py REPORT_JSON ECO_LOG...

Prints 'ECOGAP mode corner eco signoff gap' in ps for each ECO log, with
'check' after the figures for the logs of the ECO's check round (check_*) and
'check 3' for its third round (check3_*),
then
'RESULT PASS', or 'FAIL ...' lines and 'RESULT FAIL' where a log has no
'after' line or the report has no figure for its mode and corner.
"""
import json
import os
import re
import sys

AFTER = re.compile(r"eco (\w+) (\w+) after: setup WNS ([-0-9.]+) ps, hold WNS ([-0-9.]+) ps")


def main():
    if len(sys.argv) < 3:
        print("FAIL eco_gap: usage: eco_gap.py REPORT_JSON ECO_LOG...")
        print("RESULT FAIL")
        return 1
    failed = False
    try:
        with open(sys.argv[1]) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL eco_gap: {sys.argv[1]}: {error}")
        print("RESULT FAIL")
        return 1
    for path in sys.argv[2:]:
        try:
            with open(path) as log:
                found = [AFTER.match(line) for line in log]
        except OSError as error:
            print(f"FAIL eco_gap: {error}")
            failed = True
            continue
        found = [match for match in found if match]
        if len(found) != 1:
            print(f"FAIL eco_gap: {path} has {len(found)} 'after' lines, not 1")
            failed = True
            continue
        mode, corner, _, eco_hold = found[0].groups()
        key = f"hold_slack_{mode}_{corner}_ns"
        if key not in figures:
            print(f"FAIL eco_gap: the sign-off report has no {key}")
            failed = True
            continue
        signoff_hold = figures[key] * 1000.0
        base = os.path.basename(path)
        round_name = " check" if base.startswith("check_") else " check 3" if base.startswith("check3_") else ""
        print(f"ECOGAP {mode} {corner} {float(eco_hold):.1f} {signoff_hold:.1f} "
              f"{float(eco_hold) - signoff_hold:+.1f}{round_name}")
    print("RESULT FAIL" if failed else "RESULT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
