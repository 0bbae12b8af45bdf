"""Scan chain order from gate-level netlists"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FEED_THROUGH = {"A": "X"}
FEED_CELLS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")


def fail(message):
    print(f"chains: FAIL, {message}")
    sys.exit(1)


def name_of(token):
    # Escaped identifiers end at their space, which the tokenizer already dropped
    return token[1:] if token.startswith("\\") else token


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|[(){},;.=:\[\]]", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse(paths):
    # Read ports, wires, assignments and instances of every module
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                tokens = tokens_of(handle.read())
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        index = 0

        def take():
            nonlocal index
            index += 1
            return tokens[index - 1]

        def connection():
            # A net, a constant or a concatenation, most significant bit first
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(connection())
                    token = take()
                    if token == "}":
                        return bits
            if token == ")":
                nonlocal index
                index -= 1
                return []
            return [name_of(token)]

        # Walk the statements of each module
        module = None
        while index < len(tokens):
            token = take()
            if token == "module":
                module = Module(name_of(take()))
                while take() != ";":
                    pass
                modules[module.name] = module
            elif token == "endmodule":
                module = None
            elif module is None:
                continue
            elif token in ("input", "output", "inout", "wire"):
                width = None
                names = []
                while True:
                    item = take()
                    if item == ";":
                        break
                    if item.startswith("[") and ":" in item:
                        high, low = map(int, item[1:-1].split(":"))
                        width = (high, low)
                    elif item != ",":
                        names.append(name_of(item))
                for name in names:
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports.append(name)
                        module.directions[name] = token
            elif token == "assign":
                left = name_of(take())
                take()
                right = name_of(take())
                take()
                module.assigns.append((left, right))
            else:
                cell = token
                instance = name_of(take())
                if take() != "(":
                    fail(f"{path}: cannot read instance {instance} of {cell}")
                pins = {}
                while True:
                    item = take()
                    if item == ")":
                        break
                    if item == ".":
                        pin = name_of(take())
                        take()
                        pins[pin] = connection()
                        take()
                take()
                module.instances.append((cell, instance, pins))
    return modules


def bits_of(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Flat:
    """The design flattened into leaf cells on merged nets"""

    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.modules = modules
        self.expand(modules[top], "")

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def expand(self, module, prefix):
        # Join each port of a child to the parent's net, bit by bit
        for left, right in module.assigns:
            self.join(prefix + left, prefix + right)
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                for pin, nets in pins.items():
                    inner = bits_of(child, pin)
                    if len(nets) == 1 and len(inner) > 1:
                        nets = bits_of(module, nets[0])
                    if len(nets) != len(inner):
                        fail(f"{path}.{pin} connects {len(nets)} bits to {len(inner)}")
                    for outer, bit in zip(nets, inner):
                        self.join(prefix + outer, path + "/" + bit)
                self.expand(child, path + "/")
            else:
                self.cells.append((cell, path, {pin: prefix + nets[0] for pin, nets in pins.items() if nets}))


def trace(flat, chains):
    # Index the scan inputs and buffer inputs by net
    sinks = {}
    for cell, path, pins in flat.cells:
        for pin, net in pins.items():
            if SCAN_FLOP.match(cell) and pin == "SCD":
                sinks.setdefault(flat.find(net), []).append(("flop", path, pins))
            elif FEED_CELLS.match(cell) and pin in FEED_THROUGH:
                sinks.setdefault(flat.find(net), []).append(("feed", path, pins))
    # Follow each chain from flop to flop through buffers
    results = []
    for chain in range(chains):
        end = flat.find(f"scan_out[{chain}]")
        frontier = [flat.find(f"scan_in[{chain}]")]
        flops = []
        reached = False
        visited = set()
        while frontier:
            net = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            if net == end:
                reached = True
            following = []
            for kind, path, pins in sinks.get(net, []):
                if kind == "feed":
                    frontier.append(flat.find(pins["X"]))
                else:
                    following.append((path, pins))
            if len(following) > 1:
                fail(f"chain {chain} branches after {len(flops)} flops to {[path for path, _ in following]}")
            if following:
                path, pins = following[0]
                if path in flops:
                    fail(f"chain {chain} loops at {path}")
                flops.append(path)
                reached = False
                frontier = [flat.find(pins["Q"])]
        if not reached:
            fail(f"chain {chain} does not reach scan_out[{chain}] after {len(flops)} flops")
        results.append(flops)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--ports", required=True, help="port connections to write for the bench")
    parser.add_argument("--order", required=True, help="chain order to write")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Read and flatten the netlists
    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlists}")
    flat = Flat(modules, arguments.top)
    flops = [path for cell, path, _ in flat.cells if SCAN_FLOP.match(cell)]
    print(f"chains: {arguments.top} flattened to {len(flat.cells)} cells, {len(flops)} scan flops")

    # Name every net that an assignment and a cell output both drive
    outputs = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
    driven_by_cells = {}
    for cell, path, pins in flat.cells:
        for pin, net in pins.items():
            if pin in outputs:
                driven_by_cells[net] = path
    for name, module in modules.items():
        for left, _ in module.assigns:
            if left in driven_by_cells and module is modules[arguments.top]:
                print(f"chains: {left} is driven by an assignment and by {driven_by_cells[left]}, so the netlist shorts them")

    # Trace every chain from scan_in to scan_out
    results = trace(flat, arguments.chains)
    with open(arguments.order, "w") as handle:
        for chain, order in enumerate(results):
            print(f"chains: chain {chain} has {len(order)} flops, {order[0]} to {order[-1]}")
            handle.write(f"chain {chain} {len(order)} " + " ".join(order) + "\n")
    # Check that chains 2K and 2K+1 pass channel K's top flops and then partition K, and 8 and 9 no partition
    if any("/" in path for path in flops):
        for chain, order in enumerate(results):
            inside = [index for index, path in enumerate(order) if "/" in path]
            outside = [index for index, path in enumerate(order) if "/" not in path]
            if chain < 8:
                stray = [order[index] for index in inside if not order[index].startswith(f"u_ch{chain // 2}/")]
                ordered = inside and outside and max(outside) < min(inside)
            else:
                stray = [order[index] for index in inside]
                ordered = True
            if stray or not ordered:
                fail(f"chain {chain} leaves its channel or order: {stray[:3]}, top flops before the partition {bool(ordered)}")
            print(f"chains: chain {chain} holds {len(outside)} top flops then {len(inside)} partition flops")

    chained = sum(len(order) for order in results)
    if chained != len(flops):
        fail(f"{chained} of {len(flops)} scan flops lie on a chain")
    print(f"chains: every scan flop on a chain ({chained})")

    # Tie every input that the bench does not drive
    driven = {"scan_in": "scan_in", "scan_out": "scan_out", "scan_en": "1'b1", "test_mode": "1'b1",
              "rst_n": "reset_n", "apb_rst_n": "reset_n", "disp_rst_n": "reset_n"}
    top = modules[arguments.top]
    with open(arguments.ports, "w") as handle:
        lines = []
        for port in top.ports:
            if port in driven:
                lines.append(f".{port}({driven[port]})")
            elif re.fullmatch(r"(ch_clk\d?|disp_clk|apb_clk)", port):
                lines.append(f".{port}(clock)")
            elif top.directions[port] == "input":
                lines.append(f".{port}('0)")
        handle.write(",\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
