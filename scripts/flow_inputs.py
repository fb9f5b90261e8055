#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import pathlib
import sys

# ORFS and our stage hooks decide what to rerun by file dates. A new checkout
# dates every file anew, so before a run we give each input whose content is
# unchanged since the last good run the date it had then. An edited file keeps
# its new date and its stage reruns. Comment lines and blank lines do not
# count as content, so that a reworded comment reruns nothing.

INPUTS = ["design.json", "rtl", "constraints", "flow"]


def input_files(root, also):
    files = []
    for name in INPUTS + also:
        path = root / name
        if path.is_dir():
            files.extend(sorted(p for p in path.rglob("*") if p.is_file()))
        elif path.is_file():
            files.append(path)
        else:
            sys.exit(f"flow_inputs: missing input {name}")
    return files


COMMENT_MARKS = {".tcl": "#", ".sdc": "#", ".mk": "#", ".py": "#", ".ys": "#",
                 ".v": "//", ".sv": "//", ".vh": "//"}


def digest(path):
    data = path.read_bytes()
    mark = COMMENT_MARKS.get(path.suffix)
    if mark is not None:
        lines = data.decode("utf-8", errors="surrogateescape").splitlines()
        kept = [line.rstrip() for line in lines if line.strip() and not line.lstrip().startswith(mark)]
        data = "\n".join(kept).encode("utf-8", errors="surrogateescape")
    return hashlib.sha1(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["record", "restore"])
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--also", action="append", default=[], help="further input folder, from the root")
    arguments = parser.parse_args()

    root = pathlib.Path.cwd()
    manifest = pathlib.Path(arguments.manifest)
    files = input_files(root, arguments.also)

    if arguments.action == "record":
        entries = {}
        for path in files:
            entries[str(path.relative_to(root))] = {"sha1": digest(path), "mtime": path.stat().st_mtime}
        manifest.parent.mkdir(parents=True, exist_ok=True)
        manifest.write_text(json.dumps(entries, indent=1, sort_keys=True))
        print(f"flow_inputs: recorded {len(entries)} inputs")
        return

    if not manifest.exists():
        print("flow_inputs: no manifest, every stage runs")
        return
    entries = json.loads(manifest.read_text())
    kept = 0
    changed = []
    for path in files:
        entry = entries.get(str(path.relative_to(root)))
        if entry and entry["sha1"] == digest(path):
            os.utime(path, (entry["mtime"], entry["mtime"]))
            kept += 1
        else:
            changed.append(str(path.relative_to(root)))
    print(f"flow_inputs: {kept} inputs unchanged, {len(changed)} changed or new")
    for name in changed:
        print(f"flow_inputs: changed {name}")


if __name__ == "__main__":
    main()
