#!/usr/bin/env python3
"""Print the RTL file list: design.json's files, else rtl/*.sv with the package first."""
import json
import sys
from pathlib import Path


def main() -> int:
    design = Path("design.json")
    if design.is_file():
        files = json.loads(design.read_text()).get("files") or []
    else:
        package = Path("rtl/kpf_pkg.sv")
        others = sorted(str(path) for path in Path("rtl").glob("*.sv") if path != package)
        files = ([str(package)] if package.is_file() else []) + others
    if not files:
        print("rtl_files.py: no RTL files found", file=sys.stderr)
        return 1
    print(" ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
