#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

SECTION = re.compile(r"^#\s*([A-Z][A-Z ]+)$")
ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=")


def section_variables(path, sections):
    names = []
    current = None
    with open(path) as handle:
        for line in handle:
            header = SECTION.match(line.strip())
            if header:
                current = header.group(1).strip()
                continue
            match = ASSIGNMENT.match(line)
            if match and current in sections:
                names.append(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--cfg", default=None)
    parser.add_argument("--section", action="append", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    # Paths under the build folder are recorded from it, so a build in another folder that reads the
    # same files finds its stamps current.
    flow_out = os.environ.get("FLOW_OUT", "").rstrip("/")
    lines = []
    for path in args.files:
        file_digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                file_digest.update(block)
        name = path
        if flow_out and path.startswith(flow_out + "/"):
            name = "$(FLOW_OUT)" + path[len(flow_out):]
        lines.append(f"file {name} {file_digest.hexdigest()}")
    if args.cfg:
        for name in sorted(set(section_variables(args.cfg, args.section))):
            value = " ".join(os.environ.get(name, "").split())
            lines.append(f"var {name} {value}")
    text = "\n".join(lines) + "\n"
    digest.update(text.encode())
    text += f"hash {digest.hexdigest()}\n"

    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != text:
        with open(args.stamp, "w") as handle:
            handle.write(text)
        before = set((old or "").splitlines())
        changed = [line.split()[1] for line in text.splitlines() if line not in before and not line.startswith("hash")]
        print(f"{args.stamp}: changed {' '.join(changed) if changed else 'inputs'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
