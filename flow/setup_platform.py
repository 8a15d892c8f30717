#!/usr/bin/env python3
"""Technology set-up: the kit's ASAP7 platform without the withdrawn SRAM."""

import argparse
import os
import re
import shutil
import sys

WITHDRAWN = "fakeram_256x128"
MACROS = ["fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--dest", default="build/platform/asap7")
    args = parser.parse_args()

    # copy the platform, leaving out every view of the withdrawn macro
    dropped = []

    def skip(folder, names):
        found = [name for name in names if WITHDRAWN in name]
        dropped.extend(os.path.join(folder, name) for name in found)
        return found

    if os.path.exists(args.dest):
        shutil.rmtree(args.dest)
    print(f"setup: copying {args.source} to {args.dest}")
    shutil.copytree(args.source, args.dest, ignore=skip, symlinks=False)
    for path in dropped:
        print(f"setup: left out {os.path.relpath(path, args.source)}")
    if not dropped:
        sys.exit(f"setup: no view of {WITHDRAWN} found in {args.source}")

    # allow empty GDS cells only for the macros in use
    config = os.path.join(args.dest, "config.mk")
    with open(config) as handle:
        text = handle.read()
    pattern = re.compile(r"^export GDS_ALLOW_EMPTY\s*\?=.*$", re.MULTILINE)
    if not pattern.search(text):
        sys.exit(f"setup: no GDS_ALLOW_EMPTY line in {config}")
    allowed = "(" + "|".join(MACROS) + ")$"
    text = pattern.sub(f"export GDS_ALLOW_EMPTY ?= {allowed}", text)
    with open(config, "w") as handle:
        handle.write(text)
    print(f"setup: GDS_ALLOW_EMPTY narrowed to {allowed}")

    # refuse a copy in which any plain file still names the macro
    for folder, _, names in os.walk(args.dest):
        for name in names:
            path = os.path.join(folder, name)
            if name.endswith((".gz", ".gds", ".oas")):
                continue
            with open(path, "rb") as handle:
                if WITHDRAWN.encode() in handle.read():
                    sys.exit(f"setup: {path} still names {WITHDRAWN}")
    print(f"setup: no file of {args.dest} names {WITHDRAWN}")


if __name__ == "__main__":
    main()
