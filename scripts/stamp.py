#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of a stage's inputs has changed."""
import hashlib
import sys
from pathlib import Path


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP INPUT... [-- SETTING...]", file=sys.stderr)
        return 2
    stamp = Path(sys.argv[1])
    arguments = sys.argv[2:]
    settings = []
    if "--" in arguments:
        split = arguments.index("--")
        arguments, settings = arguments[:split], arguments[split + 1:]
    lines = []
    for name in arguments:
        path = Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"setting  {setting}" for setting in settings]
    text = "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: inputs of {stamp.stem} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
