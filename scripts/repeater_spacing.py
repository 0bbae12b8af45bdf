#!/usr/bin/env python3
"""Repeater spacing

Measures each routing layer's wire resistance and capacitance per um on a routed DEF and its extracted
SPEF, then finds the spacing of a chain of one buffer type that gives the least delay per mm at the slow
corner, from the buffer's Liberty tables.

usage: repeater_spacing.py DEF SPEF LIBERTY [--layers Metal3,Metal5] [--buffers sg13g2_buf_4,sg13g2_buf_8]
       [--cap-scale 1.12] [--derate 1.05]
"""
import argparse
import math
import re
import statistics
import sys
from collections import defaultdict


def fail(message):
    print(f"repeater_spacing: {message}", file=sys.stderr)
    sys.exit(1)


# Routed length per layer of every net
def read_def_lengths(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no distance units")
    dbu = float(units.group(1))
    lengths = {}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        per_layer = defaultdict(float)
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            fields = segment.split()
            if not fields:
                continue
            layer = fields[0]
            x = y = None
            previous = None
            for match in point.finditer(segment):
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                if previous is not None:
                    per_layer[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = (x, y)
        if per_layer:
            lengths[name] = per_layer
    if not lengths:
        fail(f"{path} has no routed nets")
    return lengths


# Total capacitance and resistance of every net
def read_spef(path):
    names = {}
    nets = {}
    cap_unit = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = names.get(key, key)
                nets[current] = [float(cap), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "names" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split()[:2]
                names[key] = name
            elif section == "names" and line.startswith("*"):
                section = None
            elif section == "res" and current is not None and line.strip():
                nets[current][1] += float(line.split()[3])
    if cap_unit is None or not nets:
        fail(f"{path} has no capacitance unit or no nets")
    return {name.replace("\\", ""): (cap * cap_unit, res) for name, (cap, res) in nets.items()}


# Liberty tables of one cell
def read_buffer(path, cell):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        start = text.find(f'cell ("{cell}")')
    if start < 0:
        fail(f"{cell} is not in {path}")
    end = text.find("\n  cell (", start + 10)
    body = text[start:end if end > 0 else len(text)]
    cap = re.search(r'pin\s*\(\s*"?A"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)', body, re.S)
    if not cap:
        fail(f"{cell} has no input capacitance")
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;\s*index_2\s*\(\s*"([^"]+)"\s*\)\s*;\s*values\s*\((.*?)\)\s*;', body, re.S)
        if not match:
            fail(f"{cell} has no {kind} table")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        tables[kind] = (slews, loads, rows)
    return float(cap.group(1)), tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((k for k in range(len(axis) - 1) if value <= axis[k + 1]), len(axis) - 2)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return (rows[i][j] * (1 - u) * (1 - v) + rows[i + 1][j] * u * (1 - v)
            + rows[i][j + 1] * (1 - u) * v + rows[i + 1][j + 1] * u * v)


# One stage of a repeated wire in steady state
# Liberty loads are in pF and times in ns. The wire is an Elmore line, and the far-end slew adds the
# driver's slew and ln 9 times the wire's Elmore delay in quadrature.
def stage(tables, input_cap, r_per_um, c_per_um, length, derate):
    wire_cap = c_per_um * length * 1e-3
    load = wire_cap + input_cap
    slew = 0.2
    for _ in range(50):
        delays = []
        slews = []
        for edge, transition in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
            cell = lookup(tables[edge], slew, load)
            driver_slew = lookup(tables[transition], slew, load)
            wire = r_per_um * length * (wire_cap / 2 + input_cap)
            delays.append(cell + wire)
            slews.append(math.sqrt(driver_slew ** 2 + (math.log(9) * wire) ** 2))
        new_slew = sum(slews) / 2
        if abs(new_slew - slew) < 1e-5:
            break
        slew = new_slew
    return derate * sum(delays) / 2, slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("liberty")
    parser.add_argument("--layers", default="Metal3,Metal5")
    parser.add_argument("--buffers", default="sg13g2_buf_2,sg13g2_buf_4,sg13g2_buf_8")
    parser.add_argument("--cap-scale", type=float, default=1.12)
    parser.add_argument("--derate", type=float, default=1.05)
    parser.add_argument("--min-length", type=float, default=200.0)
    parser.add_argument("--share", type=float, default=0.8)
    args = parser.parse_args()

    print(f"repeater_spacing: reading {args.def_file}")
    lengths = read_def_lengths(args.def_file)
    print(f"repeater_spacing: {len(lengths)} routed nets; reading {args.spef_file}")
    parasitics = read_spef(args.spef_file)
    print(f"repeater_spacing: {len(parasitics)} extracted nets")

    # Measure each layer on the nets that run mostly on it
    layer_values = {}
    for layer in args.layers.split(","):
        caps = []
        resistances = []
        for name, per_layer in lengths.items():
            total = sum(per_layer.values())
            if total < args.min_length or per_layer.get(layer, 0.0) < args.share * total:
                continue
            key = name.replace("\\", "")
            if key not in parasitics:
                continue
            cap, res = parasitics[key]
            caps.append(cap / total)
            resistances.append(res / total)
        if len(caps) < 10:
            fail(f"only {len(caps)} nets run mostly on {layer}")
        layer_values[layer] = (statistics.median(resistances), statistics.median(caps))
        print(f"repeater_spacing: {layer}: {len(caps)} nets, median {layer_values[layer][0]:.3f} ohm/um and "
              f"{layer_values[layer][1]:.4f} fF/um at the nominal extraction")

    # Find each buffer's best spacing on each layer
    print(f"repeater_spacing: slow corner, capacitance x{args.cap_scale}, late derate {args.derate}")
    print(f"{'layer':8} {'buffer':14} {'spacing_um':>10} {'ps_per_mm':>9} {'slew_ns':>7} {'+10%_spacing_um':>15}")
    for layer, (resistance, cap) in layer_values.items():
        r_per_um = resistance * 1e-3
        c_per_um = cap * args.cap_scale
        for buffer in args.buffers.split(","):
            input_cap, tables = read_buffer(args.liberty, buffer)
            best = None
            rows = []
            for length in range(50, 4001, 25):
                delay, slew = stage(tables, input_cap, r_per_um, c_per_um, float(length), args.derate)
                per_mm = delay / length * 1e6
                rows.append((length, per_mm, slew))
                if best is None or per_mm < best[1]:
                    best = (length, per_mm, slew)
            longest = max(length for length, per_mm, slew in rows if per_mm <= 1.1 * best[1])
            print(f"{layer:8} {buffer:14} {best[0]:>10} {best[1]:>9.0f} {best[2]:>7.3f} {longest:>15}")


if __name__ == "__main__":
    main()
