#!/usr/bin/env python3
"""Port arcs of the block's Liberty models, in the rows of the integration notes' table.

Usage: liberty_table.py VIEWS_DIR

Reads reconciler_SS.lib, reconciler_TT.lib and reconciler_FF.lib from VIEWS_DIR (as written by
flow/views.tcl) and prints, for each group of ports, the worst bit's arc at each corner: the
larger of rise and fall, setup and hold as the largest constraint, clock to output at the
constraints' 4 fF load (linear between the table's two nearest loads). Stops with an error on a
missing file, a group with no arc, or a table it cannot read.
"""
import re
import sys
from pathlib import Path

LOAD_FF = 4.0
CORNERS = ("SS", "TT", "FF")
GROUPS = [
    ("linkN_flit, linkN_valid", "link_clk", "setup / hold", [r"link\d_flit", r"link\d_valid"]),
    ("linkN_credit", "link_clk", "clock to output", [r"link\d_credit"]),
    ("fabP_data, fabP_domain, fabP_group, fabP_last, fabP_empty, fabP_valid", "core_clk",
     "clock to output", [r"fab\d_(data|domain|group|last|empty|valid)"]),
    ("fabP_ready", "core_clk", "setup / hold", [r"fab\d_ready"]),
    ("grant_time, grant_valid", "core_clk", "setup / hold", [r"grant_(time|valid)"]),
    ("cfg_req, cfg_write, cfg_addr, cfg_wdata", "cfg_clk", "setup / hold",
     [r"cfg_(req|write|addr|wdata)"]),
    ("cfg_ack, cfg_rdata", "cfg_clk", "clock to output", [r"cfg_(ack|rdata)"]),
]


def blocks(text, keyword):
    """Yield (name, body) for every 'keyword("name") { ... }' block, braces balanced."""
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth, pos = 1, match.end()
        while depth:
            char = text[pos]
            depth += char == "{"
            depth -= char == "}"
            pos += 1
        yield match.group(1), text[match.end():pos - 1]


def numbers(body, table):
    found = re.search(table + r'\s*\([^)]*\)\s*\{(.*?)\}', body, re.S)
    if not found:
        return None
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', found.group(1))
    values = re.search(r'values\s*\(\s*"([^"]*)"', found.group(1))
    if not values:
        raise SystemExit(f"liberty_table: no values in {table}")
    vals = [float(v) for v in values.group(1).split(",")]
    idx = [float(v) for v in index.group(1).split(",")] if index else None
    return idx, vals


def at_load(idx, vals):
    if idx is None:
        return vals[0]
    for lo in range(len(idx) - 1):
        if idx[lo] <= LOAD_FF <= idx[lo + 1]:
            frac = (LOAD_FF - idx[lo]) / (idx[lo + 1] - idx[lo])
            return vals[lo] + frac * (vals[lo + 1] - vals[lo])
    raise SystemExit(f"liberty_table: load {LOAD_FF} fF outside the index {idx}")


def arcs(path):
    """Map port name -> list of (related_pin, timing_type, worst value)."""
    text = path.read_text()
    result = {}
    for name, body in blocks(text, "pin"):
        entries = []
        for _, timing in blocks(body, "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', timing)
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            if not kind:
                raise SystemExit(f"liberty_table: {path.name}: arc of {name} without timing_type")
            tables = [numbers(timing, t) for t in
                      ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            tables = [t for t in tables if t]
            if not tables:
                raise SystemExit(f"liberty_table: {path.name}: arc of {name} without a table")
            worst = max(at_load(*t) for t in tables)
            entries.append((related.group(1) if related else None, kind.group(1), worst))
        result[name] = entries
    return result


def group_value(ports, patterns, clock, kind):
    values = []
    for name, entries in ports.items():
        base = name.split("[")[0]
        if not any(re.fullmatch(p, base) for p in patterns):
            continue
        values += [v for rel, typ, v in entries if rel == clock and typ == kind]
    if not values:
        raise SystemExit(f"liberty_table: no {kind} arc to {clock} for {patterns}")
    return max(values)


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    views = Path(sys.argv[1])
    models = {}
    for corner in CORNERS:
        path = views / f"reconciler_{corner}.lib"
        if not path.is_file():
            raise SystemExit(f"liberty_table: {path} missing")
        models[corner] = arcs(path)
    for label, clock, arc, patterns in GROUPS:
        cells = []
        for corner in CORNERS:
            if arc == "setup / hold":
                setup = group_value(models[corner], patterns, clock, "setup_rising")
                hold = group_value(models[corner], patterns, clock, "hold_rising")
                cells.append(f"{setup:.1f} / {hold:.1f}")
            else:
                cells.append(f"{group_value(models[corner], patterns, clock, 'rising_edge'):.1f}")
        print(f"{label} | {clock} | {arc} | " + " | ".join(cells))


if __name__ == "__main__":
    main()
