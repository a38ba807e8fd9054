#!/usr/bin/env python3
"""Write a content stamp: the sums of the given files and settings.

The stamp file is rewritten only when its content changes, so make rebuilds a stage only when
the content of one of its inputs has changed, not when a date has moved.

    stamp.py STAMP FILE... [-- SETTING...]
"""
import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP FILE... [-- SETTING...]")
    stamp, rest = argv[1], argv[2:]
    files, settings = rest, []
    if "--" in rest:
        split = rest.index("--")
        files, settings = rest[:split], rest[split + 1:]

    lines = []
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: input {name} is missing")
        with open(name, "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {name}")
    lines.extend(f"setting {value}" for value in settings)
    text = "\n".join(lines) + "\n"

    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)


if __name__ == "__main__":
    main(sys.argv)
