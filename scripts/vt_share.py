#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT = 0.35
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam", "supply0", "supply1"}


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            line = line.split("//")[0]
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), Counter())
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current[match.group(1)] += 1
    return modules


# Cells of the top module, with submodules defined in the netlist expanded.
def flat_cells(modules):
    used = {name for counts in modules.values() for name in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules: {' '.join(tops[:5])}")

    def expand(name, depth):
        if depth > 64:
            raise ValueError(f"module nesting over 64 at {name}")
        cells = Counter()
        for child, count in modules[name].items():
            if child in modules:
                for cell, number in expand(child, depth + 1).items():
                    cells[cell] += count * number
            else:
                cells[child] += count
        return cells

    return tops[0], expand(tops[0], 0)


def share(path):
    top, cells = flat_cells(read_netlist(path))
    by_vt = Counter()
    macros = Counter()
    physical = 0
    unknown = Counter()
    for cell, count in cells.items():
        match = CELL.match(cell)
        if not match:
            macros[cell] += count
        elif PHYSICAL_ONLY.match(cell):
            physical += count
        elif match.group(2) in VT_OF_SUFFIX:
            by_vt[VT_OF_SUFFIX[match.group(2)]] += count
        else:
            unknown[cell] += count
    return top, by_vt, macros, physical, unknown


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each netlist")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()

    failures = 0
    for path in arguments.netlists:
        try:
            top, by_vt, macros, physical, unknown = share(path)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            print(f"FAIL {path}: cannot read: {error}")
            failures += 1
            continue
        cells = sum(by_vt.values())
        if unknown:
            print(f"FAIL {path}: cells of no known threshold: {dict(unknown)}")
            failures += 1
            continue
        if cells == 0:
            print(f"FAIL {path}: no standard cells in {top}")
            failures += 1
            continue
        mix = ", ".join(f"{vt} {100.0 * by_vt[vt] / cells:.1f}%" for vt in ("LVT", "RVT", "SLVT"))
        slvt = by_vt["SLVT"] / cells
        verdict = "PASS" if slvt <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        left_out = f"{physical} tap and fill cells and {sum(macros.values())} macros left out"
        print(f"{verdict} {top}: SLVT {100.0 * slvt:.1f}% of {cells} standard cells ({mix}), "
              f"at most {100.0 * arguments.limit:.0f}%, {left_out}")

    if failures:
        print(f"vt_share: FAIL ({failures} of {len(arguments.netlists)} netlists)")
        return 1
    print(f"vt_share: PASS ({len(arguments.netlists)} netlists)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
