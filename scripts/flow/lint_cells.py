#!/usr/bin/env python3
# ============================================================================
# lint_cells.py  Collect ECP5 cell declarations for Verilator lint
# ============================================================================
"""Write the yosys ECP5 declarations of every primitive that the RTL
instantiates but does not define, so that Verilator can lint the RTL with
the primitives as black boxes.

usage: lint_cells.py OUTPUT RTL_FILE...
"""

import re
import subprocess
import sys
from pathlib import Path

MODULE_DEF = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", re.M)
KEYWORDS = {
    "module", "input", "output", "inout", "wire", "reg", "assign", "always",
    "if", "else", "case", "begin", "end", "for", "function", "task",
    "generate", "genvar", "localparam", "parameter", "integer", "initial",
}


def fail(message):
    print(f"lint_cells: {message}", file=sys.stderr)
    sys.exit(1)


def library_text():
    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], check=True,
                                capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot run yosys-config: {error}")
    texts = []
    for name in ("cells_bb.v", "cells_sim.v"):
        path = Path(datdir) / "ecp5" / name
        if not path.is_file():
            fail(f"missing {path}")
        texts.append(path.read_text())
    return texts


def module_block(texts, name):
    pattern = re.compile(r"(\(\*[^)]*\*\)\s*)?^module\s+" + name + r"\b.*?^endmodule",
                         re.M | re.S)
    for text in texts:
        found = pattern.search(text)
        if found:
            return found.group(0)
    return None


def main():
    if len(sys.argv) < 3:
        fail("usage: lint_cells.py OUTPUT RTL_FILE...")
    output = Path(sys.argv[1])

    defined, used = set(), set()
    for name in sys.argv[2:]:
        path = Path(name)
        if not path.is_file():
            fail(f"missing {path}")
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        defined.update(MODULE_DEF.findall(source))
        used.update(m for m in INSTANCE.findall(source) if m not in KEYWORDS)

    # Project modules are lower case, so only upper-case names are cells
    texts = library_text()
    blocks = []
    for name in sorted(n for n in used - defined if n == n.upper()):
        block = module_block(texts, name)
        if block is None:
            fail(f"module {name} is neither in the RTL nor an ECP5 cell")
        blocks.append(block)

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("// ECP5 cell declarations collected for lint\n\n"
                      + "\n\n".join(blocks) + "\n")
    print(f"lint_cells: {len(blocks)} cells written to {output}")


if __name__ == "__main__":
    main()
