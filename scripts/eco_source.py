#!/usr/bin/env python3
# ECO source copy

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dest", required=True)
parser.add_argument("patches", nargs="*")
args = parser.parse_args()

dest = pathlib.Path(args.dest)

# copy the sources that the patches may change
if dest.exists():
    shutil.rmtree(dest)
dest.mkdir(parents=True)
for folder in ("rtl", "tb", "tests/unit"):
    shutil.copytree(folder, dest / folder)
shutil.copy("design.json", dest / "design.json")

# apply each patch, and stop at the first that does not apply cleanly
if not args.patches:
    print("eco_source: no patches, so the copy holds the base's sources")
for patch in args.patches:
    print(f"eco_source: applying {patch}")
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(dest), "-i",
                             str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        print(result.stderr, end="")
        sys.exit(f"eco_source: {patch} does not apply cleanly")

# point the design description at the copy
design = json.loads((dest / "design.json").read_text())


def moved(path):
    return str(dest / path) if (dest / path).exists() else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
(dest / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_source: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {dest}")
