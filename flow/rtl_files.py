#!/usr/bin/env python3
"""Print the RTL files that a level's top module reaches, packages first.

usage: rtl_files.py TOP [RTL_DIR ...]

The top lists its partitions' files too: the reader elaborates a black box's body. The
SRAM models in rtl/macros stand in for the macros wherever a level reads no Liberty view
of them.
"""

import re
import sys
from pathlib import Path

KEYWORDS = {"module", "if", "else", "for", "begin", "end", "assign", "always", "always_ff",
            "always_comb", "always_latch", "case", "function", "task", "return", "typedef",
            "logic", "wire", "reg", "input", "output", "inout", "localparam", "parameter",
            "generate", "genvar", "int", "initial", "import", "package", "unique", "priority"}


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    top = sys.argv[1]
    folders = [Path(p) for p in sys.argv[2:]] or [Path("rtl"), Path("rtl/macros")]
    modules, packages, texts = {}, {}, {}
    for folder in folders:
        for path in sorted(folder.glob("*.sv")) + sorted(folder.glob("*.v")):
            text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
            text = re.sub(r"//.*", "", text)
            texts[path] = text
            for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
                modules[name] = path
            for name in re.findall(r"^\s*package\s+(\w+)", text, re.M):
                packages[name] = path
    if top not in modules:
        sys.exit(f"rtl_files.py: no module {top} in {', '.join(map(str, folders))}")

    files, package_files = [], []
    pending, seen = [top], set()
    while pending:
        name = pending.pop()
        if name in seen or name not in modules:
            continue
        seen.add(name)
        path = modules[name]
        if path not in files:
            files.append(path)
        text = texts[path]
        for used in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M):
            if used not in KEYWORDS and used in modules:
                pending.append(used)
        for package in re.findall(r"\b(\w+)::", text):
            if package in packages and packages[package] not in package_files:
                package_files.append(packages[package])
    for path in package_files:
        if path in files:
            files.remove(path)
    print(" ".join(str(path) for path in sorted(package_files) + sorted(files)))


main()
