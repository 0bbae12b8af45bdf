#!/usr/bin/env python3
# Edit list of the trigger-output ECO

import argparse
import itertools
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from def_wire_diff import DefError, read_nets  # noqa: E402

GROUPS = ("regs", "ch0", "ch1", "ch2", "ch3")
HELD_LAYERS = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
NEW_REGISTER = "trig_out_any"


class DeriveError(Exception):
    pass


def progress(message):
    print(f"eco_derive: {message}", flush=True)


def plain(name):
    return name.strip().lstrip("\\").strip()


# Cell functions and outputs from the Liberty file
def read_liberty(path):
    text = open(path).read()
    functions = {}
    sequential = set()
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell.group(1)
        start = cell.end()
        depth = 1
        end = start
        while depth:
            next_open = text.find("{", end)
            next_close = text.find("}", end)
            if next_close < 0:
                raise DeriveError(f"{path}: cell {name} does not close")
            if 0 <= next_open < next_close:
                depth += 1
                end = next_open + 1
            else:
                depth -= 1
                end = next_close + 1
        body = text[start:end]
        if re.search(r"\n\s*(ff|latch)\s*\(", body):
            sequential.add(name)
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                found = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                outputs[pin.group(1)] = found.group(1) if found else None
        functions[name] = outputs
    if not functions:
        raise DeriveError(f"{path}: no cell read")
    return functions, sequential


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|acq_channel)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            kind, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]+)\s*\)", body):
                pins[pin.group(1)] = plain(pin.group(2))
            self.cells[name] = (kind, pins)
            outputs = functions.get(kind, {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise DeriveError(f"{path}: no cell read")
        progress(f"read {path}: {len(self.cells)} cells")


def register_name(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


def registers(netlist, sequential):
    return {register_name(name): name for name, (kind, _) in netlist.cells.items() if kind in sequential}


# Registers whose next state reads the given net, through logic only
def fanout_registers(netlist, net, sequential):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in netlist.loads.get(current, []):
            kind, pins = netlist.cells[cell]
            if kind in sequential:
                if pin in ("D",):
                    found.add(register_name(cell))
                continue
            for out_pin, out_net in pins.items():
                if netlist.driver.get(out_net) == (cell, out_pin):
                    stack.append(out_net)
    return found


class Evaluator:
    def __init__(self, netlist, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.label = {}
        for net, (cell, pin) in netlist.driver.items():
            kind = netlist.cells[cell][0]
            if kind in sequential and pin == "Q":
                self.label[net] = register_name(cell)
        self.leaf_cache = {}
        self.tables = {}

    def is_leaf(self, net):
        return net not in self.netlist.driver or net in self.label

    def leaf_name(self, net):
        return self.label.get(net, net)

    def leaves(self, net, limit=24):
        if net in self.leaf_cache:
            return self.leaf_cache[net]
        self.leaf_cache[net] = None
        if self.is_leaf(net):
            result = frozenset([self.leaf_name(net)])
        else:
            cell, pin = self.netlist.driver[net]
            kind, pins = self.netlist.cells[cell]
            if kind not in self.functions or self.functions[kind].get(pin) is None:
                result = None
            else:
                result = frozenset()
                for in_pin, in_net in pins.items():
                    if in_pin in self.functions[kind] or in_pin.startswith("VDD") or in_pin.startswith("VSS"):
                        continue
                    sub = self.leaves(in_net, limit)
                    if sub is None:
                        result = None
                        break
                    result = result | sub
                    if len(result) > limit:
                        result = None
                        break
        self.leaf_cache[net] = result
        return result

    # Truth table of a net over the given leaves, one bit per input pattern
    def table(self, net, order):
        size = 1 << len(order)
        full = (1 << size) - 1
        key = tuple(order)
        if key not in self.tables:
            columns = {}
            for index, name in enumerate(order):
                block = ((1 << (1 << index)) - 1) << (1 << index)
                period = 1 << (index + 1)
                bits = 0
                for start in range(0, size, period):
                    bits |= block << start
                columns[name] = bits
            self.tables[key] = (columns, {})
        columns, memo = self.tables[key]

        def value(current):
            if current in memo:
                return memo[current]
            if self.is_leaf(current):
                result = columns[self.leaf_name(current)]
            else:
                cell, pin = self.netlist.driver[current]
                kind, pins = self.netlist.cells[cell]
                expression = self.functions[kind][pin].strip()
                if expression in ("0", "1"):
                    memo[current] = full if expression == "1" else 0
                    return memo[current]
                env = {}
                for name in re.findall(r"[A-Za-z_]\w*", expression):
                    env[name] = value(pins[name])
                code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                code = re.sub(r"\b([A-Za-z_]\w*)\b", r"env['\1']", code)
                result = eval(code, {"env": env}) & full
            memo[current] = result
            return result

        return value(net)


def target_table(order, rule):
    size = 1 << len(order)
    bits = 0
    for pattern in range(size):
        values = {name: pattern >> index & 1 for index, name in enumerate(order)}
        if rule(values):
            bits |= 1 << pattern
    return bits


def paddr(values, high, low):
    return sum(values[f"apb_paddr[{bit}]"] << (bit - low) for bit in range(low, high + 1))


# Nets of the 1.3 netlist that compute each function the ECO needs
def find_net(evaluator, candidates, order, rule, what):
    wanted = target_table(order, rule)
    found = []
    for net in sorted(candidates):
        leaves = evaluator.leaves(net)
        if leaves is None or not leaves <= set(order):
            continue
        if evaluator.table(net, order) == wanted:
            found.append(net)
    if not found:
        raise DeriveError(f"no net of the 1.3 netlist computes {what}")
    return found


def cone_nets(netlist, net, depth):
    nets = []
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current not in netlist.driver:
                continue
            cell, pin = netlist.driver[current]
            for in_pin, in_net in netlist.cells[cell][1].items():
                if in_net != current and in_net not in nets:
                    nets.append(in_net)
                    following.append(in_net)
        frontier = following
    return nets


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section or not pins:
        raise DeriveError(f"{path}: no COMPONENTS or PINS section")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1)):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    ports = {}
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+(\S+).*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)",
                             pins.group(1), re.S):
        ports[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                   int(match.group(4)) / 1000)
    return places, ports


def main():
    parser = argparse.ArgumentParser(description="Derive the ECO's edit list from the netlists")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True, help="the routed 1.3 netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed 1.3 DEF")
    parser.add_argument("--lef", required=True, help="the cell LEF, for cell sizes")
    parser.add_argument("--avoid", nargs="*", default=[], help="spare cells that the ECO must not use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    progress(f"{len(functions)} cells in {args.liberty}, {len(sequential)} sequential")

    # Compare the two synthesised netlists
    old = Netlist(args.old_synth, functions)
    new = Netlist(args.new_synth, functions)
    old_registers = registers(old, sequential)
    new_registers = registers(new, sequential)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    progress(f"registers: {len(old_registers)} in 1.3, {len(new_registers)} patched, added {added}, removed {removed}")
    if added != [NEW_REGISTER] or removed:
        raise DeriveError(f"expected exactly one new register {NEW_REGISTER} and none removed")
    new_q = new.cells[new_registers[NEW_REGISTER]][1]["Q"]
    changed = sorted(fanout_registers(new, new_q, sequential))
    progress(f"registers whose next state reads {NEW_REGISTER}: {changed}")
    if set(changed) != {"trig_out_req", "apb_prdata[3]", NEW_REGISTER}:
        raise DeriveError("the new register feeds other registers than trig_out_req, apb_prdata[3] and itself")

    # Find the nets that the new logic taps in the routed 1.3 netlist
    routed = Netlist(args.routed, functions)
    evaluator = Evaluator(routed, functions, sequential)
    routed_registers = registers(routed, sequential)
    all_nets = set(routed.driver)

    anchors = {}
    for channel in range(4):
        order = [f"u_trigger.start_sync[{channel}]", f"u_trigger.start_seen[{channel}]"]
        nets = find_net(evaluator, all_nets, order, lambda v, o=order: v[o[0]] and not v[o[1]],
                        f"channel_event[{channel}]")
        anchors[f"event{channel}"] = nets
    address = [f"apb_paddr[{bit}]" for bit in range(2, 12)]
    anchors["decode"] = find_net(evaluator, all_nets, address,
                                 lambda v: paddr(v, 11, 8) == 0 and paddr(v, 7, 2) == 2,
                                 "the TRIG_OUT address decode")
    write_leaves = address + ["apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr"]
    anchors["write"] = find_net(evaluator, all_nets, write_leaves,
                                lambda v: v["apb_psel"] and v["apb_penable"] and v["apb_pready"] and v["apb_pwrite"]
                                and not v["apb_pslverr"] and paddr(v, 11, 8) == 0 and paddr(v, 7, 2) == 2,
                                "the TRIG_OUT write enable")
    read_leaves = ["apb_psel", "u_registers.accepted", "apb_pwrite"]
    anchors["read_n"] = find_net(evaluator, all_nets, read_leaves,
                                 lambda v: not (v["apb_psel"] and not v["u_registers.accepted"] and not v["apb_pwrite"]),
                                 "an inverted read decision")

    # Pins that move: the selected event ahead of the request's set gate, and the global-page term of prdata[3]
    request_d = routed.cells[routed_registers["trig_out_req"]][1]["D"]
    select_leaves = [f"u_trigger.start_sync[{k}]" for k in range(4)] + [f"u_trigger.start_seen[{k}]" for k in range(4)] \
        + ["trig_out_channel[0]", "trig_out_channel[1]"]

    def selected(v):
        channel = v["trig_out_channel[0]"] + 2 * v["trig_out_channel[1]"]
        return v[f"u_trigger.start_sync[{channel}]"] and not v[f"u_trigger.start_seen[{channel}]"]

    select = find_net(evaluator, cone_nets(routed, request_d, 3), select_leaves, selected,
                      "the selected channel event in trig_out_req's next state")
    prdata_d = routed.cells[routed_registers["apb_prdata[3]"]][1]["D"]
    page_leaves = address + ["apb_psel", "u_registers.accepted", "apb_pwrite", "g_channel[0].u_regs.half_sync"]

    def global_page(v):
        read = v["apb_psel"] and not v["u_registers.accepted"] and not v["apb_pwrite"]
        index = paddr(v, 7, 2)
        bit = index == 0 or (index == 1 and v["g_channel[0].u_regs.half_sync"])
        return not (read and paddr(v, 11, 8) == 0 and bit)

    page = find_net(evaluator, cone_nets(routed, prdata_d, 3), page_leaves, global_page,
                    "the inverted global-page term of prdata[3]'s next state (ID and STATUS bit 3)")
    anchors["select"] = select
    anchors["page"] = page
    reset_net = routed.cells[routed_registers["trig_out_enable"]][1]["RESET_B"]
    anchors["reset"] = [reset_net]
    # Take the write data and strobe after their input buffers, since a port must meet a buffer before any logic
    for key, port in (("pwdata", "apb_pwdata[3]"), ("pstrb", "apb_pstrb[0]")):
        anchors[key] = find_net(evaluator, all_nets, [port], lambda v, p=port: v[p], f"a buffered copy of {port}")
    for key in ("select", "page"):
        if len(anchors[key]) != 1:
            raise DeriveError(f"{key}: {len(anchors[key])} nets match, expected one: {anchors[key]}")

    # Pin that each moved net feeds on the way to its register
    def moved_pin(net, register_d):
        inside = set(cone_nets(routed, register_d, 3)) | {register_d}
        pins = [(cell, pin) for cell, pin in routed.loads.get(net, [])
                if any(out in inside for out_pin, out in routed.cells[cell][1].items()
                       if routed.driver.get(out) == (cell, out_pin))]
        if len(pins) != 1:
            raise DeriveError(f"{net}: {len(pins)} loads on the way to its register, expected one")
        return pins[0]

    select_pin = moved_pin(anchors["select"][0], request_d)
    page_pin = moved_pin(anchors["page"][0], prdata_d)

    # Places of cells and pins
    places, ports = read_components(args.def_file)
    spares = {}
    for name, (kind, _) in routed.cells.items():
        match = re.match(r"spare_(\w+?)_(nand2|nor2|inv1|inv2|mux2|buf2|buf4|dfrbp)_(\d+)$", name)
        if match and name not in args.avoid:
            spares.setdefault((match.group(1), match.group(2)), []).append(name)
    for key in spares:
        spares[key].sort()
    for group in GROUPS:
        progress(f"spares of group {group}: " + ", ".join(f"{kind} {len(cells)}" for (g, kind), cells in sorted(spares.items())
                                                         if g == group))
    if args.avoid:
        progress(f"spares left out: {', '.join(args.avoid)}")

    def place(cell):
        if cell not in places:
            raise DeriveError(f"{cell} is not placed in {args.def_file}")
        return places[cell]

    # Tap points: every pin of a net, its ports included
    def taps(net):
        points = []
        for cell, pin in routed.loads.get(net, []) + ([routed.driver[net]] if net in routed.driver else []):
            points.append((cell, pin, place(cell)))
        if net in ports:
            layer, x, y = ports[net]
            points.append(("PIN", net, (x, y)))
        return points

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Nearest tap among the nets that carry an anchor's function
    def nearest(anchor, here):
        best = None
        for net in anchors[anchor]:
            for tap in taps(net):
                key = (distance(tap[2], here), net, tap[0], tap[1])
                if best is None or key < best[0]:
                    best = (key, net, tap)
        return best

    # Tie nets of unused spares stay, so a spare whose pins lie under one of them is hard to reach
    # An assignment that leaves such a tie net over a used spare costs as much as 1 mm of wire.
    try:
        nets = read_nets(args.def_file)
    except DefError as error:
        raise DeriveError(str(error))
    lookup = {name.replace("\\", ""): name for name in nets}
    lef = open(args.lef).read()
    sizes = {m.group(1): (float(m.group(2)), float(m.group(3)))
             for m in re.finditer(r"MACRO (\w+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)}

    def box_of(cell):
        x, y = place(cell)
        width, height = sizes[routed.cells[cell][0]]
        return (x, y, x + width, y + height)

    def wire_boxes(net):
        _, wiring, _ = nets[lookup[net]]
        boxes = []
        for status, layer, options, items in wiring:
            points = [(item[2] / 1000, item[3] / 1000) for item in items if item[0] == "P"]
            if len(points) >= 2:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
        return boxes

    spare_cells = [cell for cells in spares.values() for cell in cells]
    crossing = {cell: set() for cell in spare_cells}
    for owner in spare_cells:
        for pin, net in routed.cells[owner][1].items():
            if net not in routed.driver or "_tie_" not in routed.driver[net][0]:
                continue
            for wire in wire_boxes(net):
                for cell in spare_cells:
                    if cell == owner or cell[:12] != owner[:12]:
                        continue
                    box = box_of(cell)
                    if wire[0] < box[2] and box[0] < wire[2] and wire[1] < box[3] and box[1] < wire[3]:
                        crossing[cell].add(owner)

    # The new logic, from the patched RTL's change, on spare kinds
    # The request's event select has no spare mux to use, so it is built from gates as
    # (select and not any) or (event and any). The channel events are ORed in the ch0 group, off the APB loop,
    # where their nets run past on the way to the other channels' links.
    logic = {
        "write_n": ("regs", "nand2", {"A": "write", "B": "pstrb"}),
        "next": ("regs", "mux2", {"A0": "pwdata", "A1": "q", "S": "write_n"}),
        "flop": ("regs", "dfrbp", {"D": "next", "RESET_B": "reset"}),
        "event01_n": ("ch0", "nor2", {"A": "event0", "B": "event1"}),
        "event23_n": ("ch0", "nor2", {"A": "event2", "B": "event3"}),
        "event_any": ("ch0", "nand2", {"A": "event01_n", "B": "event23_n"}),
        "event_none": ("ch0", "inv2", {"A": "event_any"}),
        "pass_any": ("regs", "nor2", {"A": "event_none", "B": "q_n"}),
        "pass_any_n": ("regs", "inv1", {"A": "pass_any"}),
        "pass_select_n": ("regs", "nand2", {"A": "select", "B": "q_n"}),
        "out_event": ("regs", "nand2", {"A": "pass_select_n", "B": "pass_any_n"}),
        "read_select_n": ("regs", "nand2", {"A": "q", "B": "decode"}),
        "read_any": ("regs", "nor2", {"A": "read_select_n", "B": "read_n"}),
        "page_n": ("regs", "inv1", {"A": "page"}),
        "global_read": ("regs", "nor2", {"A": "page_n", "B": "read_any"}),
    }
    output_pin = {"nand2": "Y", "nor2": "Y", "inv1": "Y", "inv2": "Y", "mux2": "X", "dfrbp": "Q"}
    net_names = {gate: "eco_" + gate for gate in logic}
    net_names["flop"] = "eco_any"
    net_names["q_n"] = "eco_any_n"
    sinks = {"out_event": [select_pin], "global_read": [page_pin]}

    # Assign spare cells: every permutation of each kind, the shortest total distance wins
    keys = sorted({(group, kind) for group, kind, _ in logic.values()})
    by_key = {key: [gate for gate, (g, k, _) in logic.items() if (g, k) == key] for key in keys}
    for key, gates in by_key.items():
        if len(spares.get(key, [])) < len(gates):
            raise DeriveError(f"group {key[0]} has {len(spares.get(key, []))} {key[1]}, the ECO needs {len(gates)}")
    choices = [list(itertools.permutations(spares[key], len(by_key[key]))) for key in keys]

    def source_point(source, assignment, here):
        if source in ("q", "q_n"):
            return place(assignment["flop"])
        if source in logic:
            return place(assignment[source])
        return nearest(source, here)[2][2]

    best = None
    for combination in itertools.product(*choices):
        assignment = {}
        for key, cells in zip(keys, combination):
            for gate, cell in zip(by_key[key], cells):
                assignment[gate] = cell
        cost = 0.0
        for gate, (group, kind, inputs) in logic.items():
            here = place(assignment[gate])
            for pin, source in inputs.items():
                cost += distance(here, source_point(source, assignment, here))
            for cell, pin in sinks.get(gate, []):
                cost += distance(here, place(cell))
        used = set(assignment.values())
        for cell in used:
            cost += 1000.0 * len(crossing.get(cell, set()) - used)
        if best is None or cost < best[0]:
            best = (cost, assignment)
    cost, assignment = best
    progress(f"spares assigned, {cost:.0f} um of pin-to-pin distance")

    # Net and tap of each input from the 1.3 design
    inputs_of = {}
    for gate, (group, kind, inputs) in logic.items():
        here = place(assignment[gate])
        for pin, source in inputs.items():
            if source in anchors:
                _, net, tap = nearest(source, here)
                inputs_of[(gate, pin)] = (net, tap, distance(tap[2], here))
    rerouted = sorted({anchors["select"][0], anchors["page"][0]})
    tap_of = {}
    for (gate, pin), (net, tap, span) in inputs_of.items():
        if net in rerouted:
            continue
        if net not in tap_of or span < tap_of[net][1]:
            tap_of[net] = (tap, span)
    tapped = sorted(tap_of)

    def layers(net):
        if net not in lookup:
            raise DeriveError(f"{net} is not in {args.def_file}")
        _, wiring, _ = nets[lookup[net]]
        found = set()
        for status, layer, options, items in wiring:
            found.add(layer)
            for item in items:
                if item[0] == "via":
                    found.add(item[2])
        return sorted(found)

    # Write the edit list
    lines = []
    lines.append(f"# Generated by scripts/eco_derive.py from {args.new_synth}, {args.routed} and {args.def_file}")
    lines.append(f"# eco_derive: registers added {added}, next state changed {changed}")
    outputs = sum(2 if gate == "flop" else 1 for gate in logic)
    connections = sum(len(inputs) for _, _, inputs in logic.values()) + outputs
    lines.append(f"set eco_counts {{new_nets {outputs} connections {connections} moved_pins 2 "
                 f"tapped_nets {len(tapped)} rerouted_nets {len(rerouted)} spares {len(logic)}}}")
    lines.append("")
    lines.append("# New nets")
    for gate in logic:
        lines.append(f"eco_new_net {net_names[gate]}")
    lines.append(f"eco_new_net {net_names['q_n']}")
    lines.append("")
    lines.append("# Spare connections")
    for gate, (group, kind, inputs) in logic.items():
        cell = assignment[gate]
        lines.append(f"eco_connect {cell} {output_pin[kind]} {net_names[gate]}")
        if gate == "flop":
            lines.append(f"eco_connect {cell} Q_N {net_names['q_n']}")
        for pin, source in inputs.items():
            if source == "q":
                net = net_names["flop"]
            elif source == "q_n":
                net = net_names["q_n"]
            elif source in logic:
                net = net_names[source]
            else:
                net = inputs_of[(gate, pin)][0]
            lines.append(f"eco_connect {cell} {pin} {net}")
    lines.append("")
    lines.append("# Moved pins")
    lines.append(f"eco_move_pin {select_pin[0]} {select_pin[1]} {anchors['select'][0]} {net_names['out_event']}")
    lines.append(f"eco_move_pin {page_pin[0]} {page_pin[1]} {anchors['page'][0]} {net_names['global_read']}")
    lines.append("")
    lines.append("# Taps: the new branch of each tapped net starts on this pin, and its 1.3 wire stays whole")
    for net in tapped:
        (cell, pin, point), span = tap_of[net]
        lines.append(f"eco_tap {net} {cell} {pin}")
    lines.append("")
    lines.append("# Nets that lose a pin, routed again in full")
    for net in rerouted:
        held = sorted(set(layers(net)) & HELD_LAYERS)
        if held:
            raise DeriveError(f"{net} loses a pin but has wires on the held layers {held}")
        lines.append(f"eco_reroute {net}")
    lines.append("")
    lines.append("# Layers in the 1.3 DEF of each tapped and rerouted net, and the distance from the tap to its spare")
    for net in tapped + rerouted:
        held = sorted(set(layers(net)) & HELD_LAYERS)
        span = f", tap {tap_of[net][1]:.0f} um from its spare" if net in tap_of else ""
        lines.append(f"#   {net}: {' '.join(layers(net))}" + (f" (held: {' '.join(held)})" if held else "") + span)
    used = set(assignment.values())
    lines.append("# Spares used of each group's kinds, the cells left out included")
    everything = {}
    for name in routed.cells:
        match = re.match(r"spare_(\w+?)_(nand2|nor2|inv1|inv2|mux2|buf2|buf4|dfrbp)_(\d+)$", name)
        if match:
            everything.setdefault((match.group(1), match.group(2)), []).append(name)
    for group in GROUPS:
        counts = []
        for (g, kind), cells in sorted(everything.items()):
            if g != group:
                continue
            taken = len([c for c in cells if c in used])
            counts.append(f"{kind} {taken}/{len(cells)}")
        lines.append(f"#   {group}: " + ", ".join(counts))
    for cell in args.avoid:
        lines.append(f"#   left out: {cell}")
    for gate, (group, kind, inputs) in logic.items():
        lines.append(f"#   {net_names[gate]}: {assignment[gate]}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (DeriveError, OSError, KeyError) as error:
        print(f"eco_derive: FAIL {error}", file=sys.stderr)
        sys.exit(1)
