#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- SETTING ...]")
    stamp = pathlib.Path(argv[1])
    rest = argv[2:]
    settings = []
    if "--" in rest:
        split = rest.index("--")
        rest, settings = rest[:split], rest[split + 1:]

    lines = []
    for name in rest:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}")
    for setting in settings:
        lines.append(f"setting  {setting}")
    text = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
