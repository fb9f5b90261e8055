"""Build a bench (by default the locked one: tb/, plusargs of design.json) on the
patched copy's RTL with Verilator, as sign-off builds a bench (--binary --timing,
from the project's root), run every plusargs entry with +period_ns of the first
clock appended last, and fail unless each run ends with BENCH PASS. --top,
--files, --define and --plusargs build and run another top of the bench copy
instead (the PACK_WIDTH bench, which sign-off's bench check does not run)."""
import argparse
import json
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--bench-design", required=True, help="design.json whose bench is run (the locked one)")
parser.add_argument("--rtl-design", required=True, help="design.json whose RTL is simulated (the patched copy)")
parser.add_argument("--cells", required=True, help="models of the kit cells in the RTL")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--top", help="bench top, in place of the design's")
parser.add_argument("--files", nargs="+", help="bench files, in place of the design's")
parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the bench build")
parser.add_argument("--plusargs", action="append", help="a run's plusargs, in place of the design's runs")
parser.add_argument("--label", default="eco-bench-locked")
args = parser.parse_args()

bench_design = json.load(open(args.bench_design))
rtl_design = json.load(open(args.rtl_design))
bench = dict(bench_design["bench"])
if args.top:
    bench["top"] = args.top
if args.files:
    bench["files"] = args.files
if args.plusargs:
    bench["plusargs"] = args.plusargs
os.makedirs(args.out, exist_ok=True)
rtl_dirs = sorted({os.path.dirname(name) for name in rtl_design["files"]})
macros = [f"models/{name}.v" for name in rtl_design.get("macros", [])]
command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
           "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
           "-j", str(args.jobs), "--Mdir", f"{args.out}/obj", "--top-module", bench["top"], "-o", "bench"]
command += [f"-I{name}" for name in bench.get("inc", []) + rtl_dirs]
command += [f"-D{name}" for name in args.define]
command += macros + [args.cells] + rtl_design["files"] + bench["files"]
with open(f"{args.out}/build.log", "w") as log:
    log.write(" ".join(shlex.quote(part) for part in command) + "\n")
    log.flush()
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        print(f"{args.label}: build failed, see {args.out}/build.log")
        sys.exit(1)

period = rtl_design["clocks"][0]["period_ns"]


def run(plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")[:60]
    argv = [f"{args.out}/obj/bench", "+verilator+seed+1"] + shlex.split(plusargs) + [f"+period_ns={period}"]
    try:
        result = subprocess.run(argv, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + "\ntimed out after 300 s\n"
        code = -1
    with open(f"{args.out}/run.{name}.log", "w") as log:
        log.write(" ".join(shlex.quote(part) for part in argv) + "\n" + output)
    # Verilator's own closing messages start with "- "; the bench's last line comes before them.
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    bad = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")
           or "Assertion failed" in line or line.startswith("[") and "%Error" in line]
    passed = code == 0 and last == "BENCH PASS" and not bad
    errors = [line for line in lines if line.startswith("ERROR")][:3]
    return name, passed, last, errors


with ThreadPoolExecutor(args.jobs) as pool:
    results = list(pool.map(run, bench["plusargs"]))
failed = 0
for name, passed, last, errors in results:
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {last}")
    if not passed:
        failed += 1
        for line in errors:
            print(f"        {line}")
print(f"{args.label}: {len(results) - failed} of {len(results)} runs of {bench['top']} pass on the patched RTL"
      f" (logs in {args.out})")
sys.exit(1 if failed else 0)
