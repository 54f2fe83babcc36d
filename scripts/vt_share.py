#!/usr/bin/env python3
# ============================================================================
# vt_share.py : SLVT share of the cells in gate-level netlists
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
BEHAVIOUR = {"reg", "logic", "integer", "always", "initial", "parameter", "localparam", "function", "task",
             "generate", "specify", "begin", "end"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;.:#=~&|^!?+\-*/%<>@])
  """, re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def statements(text, path):
    """Token lists up to each ';', and the module header and end as their own."""
    current = []
    for kind, value, line in tokens(text, path):
        if kind == "name" and value == "endmodule" and not current:
            yield [(kind, value, line)]
            continue
        current.append((kind, value, line))
        if value == ";":
            yield current
            current = []
    if current:
        raise NetlistError(f"{path}:{current[0][2]}: statement without ';' at the end of the file")


def parse_netlist(path):
    """Modules of one netlist, each a Counter of instance masters."""
    text = Path(path).read_text()
    modules = {}
    module = None
    for statement in statements(text, path):
        kind, word, line = statement[0]
        if module is None:
            if word != "module" or len(statement) < 2:
                raise NetlistError(f"{path}:{line}: expected a module, found '{word}'")
            module = statement[1][1].lstrip("\\")
            if module in modules:
                raise NetlistError(f"{path}:{line}: module {module} defined twice")
            modules[module] = Counter()
            continue
        if word == "endmodule":
            module = None
            continue
        if word in DECLARATIONS:
            continue
        if word in BEHAVIOUR:
            raise NetlistError(f"{path}:{line}: '{word}' has no place in a gate-level netlist")
        # MASTER [#(...)] NAME [range] ( connections ) [, NAME ( ... )] ;
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{path}:{line}: unexpected '{word}' in module {module}")
        master = word.lstrip("\\")
        depth = 0
        names = 0
        expect_name = True
        for index, (item_kind, item, _) in enumerate(statement[1:], start=1):
            if item in "([{":
                depth += 1
            elif item in ")]}":
                depth -= 1
            elif depth == 0 and item == ",":
                expect_name = True
            elif depth == 0 and expect_name and item_kind in ("name", "escaped"):
                names += 1
                expect_name = False
            elif depth == 0 and item not in ("#", ";"):
                raise NetlistError(f"{path}:{line}: unexpected '{item}' in instance of {master}")
        if depth != 0 or names == 0:
            raise NetlistError(f"{path}:{line}: unreadable instance of {master}")
        modules[module][master] += names
    if module is not None:
        raise NetlistError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def expand(modules, top, macros, multiplicity=1, tally=None, copies=None):
    """Leaf cells of the top with every module instance expanded."""
    if tally is None:
        tally, copies = Counter(), Counter()
    copies[top] += multiplicity
    for master, count in modules[top].items():
        if master in modules:
            expand(modules, master, macros, multiplicity * count, tally, copies)
        elif CELL.match(master) or any(fnmatch.fnmatch(master, pattern) for pattern in macros):
            tally[master] += multiplicity * count
        else:
            raise NetlistError(f"{master} in {top} is neither a module of the netlists, a cell nor a macro")
    return tally, copies


def main(argv=None):
    parser = argparse.ArgumentParser(description="SLVT share of the cells of a netlist hierarchy")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, the blocks before the top")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram*", "fakeregfile*"],
                        help="master pattern of a macro, which counts as no cell")
    args = parser.parse_args(argv)

    modules = {}
    try:
        for path in args.netlists:
            if not Path(path).is_file():
                raise NetlistError(f"{path}: missing")
            found = parse_netlist(path)
            for name in found:
                if name in modules:
                    raise NetlistError(f"{path}: module {name} is also in an earlier netlist")
            modules.update(found)
            print(f"netlist {path}: modules {', '.join(sorted(found))}")
        if args.top not in modules:
            raise NetlistError(f"top module {args.top} is in none of the netlists")
        tally, copies = expand(modules, args.top, args.macro)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL netlist: {error}")
        return 1

    for module, count in sorted(copies.items()):
        print(f"module {module}: {count} copies")

    flavours = Counter()
    physical = 0
    macros = 0
    for master, count in tally.items():
        match = CELL.match(master)
        if not match:
            macros += count
        elif master.startswith(PHYSICAL):
            physical += count
        else:
            flavours[FLAVOURS[match.group(1)]] += count
    cells = sum(flavours.values())
    if cells == 0:
        print("FAIL netlist: no cell counted")
        return 1

    print(f"{'flavour':8} {'cells':>9} {'share':>7}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{flavour:8} {flavours[flavour]:9d} {100.0 * flavours[flavour] / cells:6.1f}%")
    print(f"{'total':8} {cells:9d}")
    print(f"left out: {physical} taps, fillers and decaps, {macros} macros")

    share = 100.0 * flavours["SLVT"] / cells
    if share > args.limit:
        print(f"FAIL SLVT share {share:.1f}% of {cells} cells, over {args.limit:g}%")
        return 1
    print(f"PASS SLVT share {share:.1f}% of {cells} cells, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
