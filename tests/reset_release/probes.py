"""Reset probes in the routed netlists"""

import argparse
import re
import sys

CHANNELS = 4
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# RTL names of the channel resets, reported when the netlist lacks them
RTL_NETS = ["channel_rst_n[{k}]", "control_rst_n[{k}]", "g_channel[{k}].u_reset.rst_n",
            "g_channel[{k}].u_reset.base_rst_n", "g_channel[{k}].u_fifo.write_rst_n",
            "g_channel[{k}].u_bridge.ch_rst_n", "u_trigger.ch_rst_n[{k}]", "g_channel[{k}].u_control.rst_n"]

# Flops that stand for each channel reset, tried in order
# Synthesis splits channel_rst_n[K] and control_rst_n[K] into buffered nets
# without their names, so each consumer is taken at the reset pin of one
# flop that it resets.
CHANNEL_FLOPS = [
    ("FIFO write side", "u_fifo.write_rst_n",
     ["g_channel[{k}].u_fifo.u_reader_reset_sync.stage1$", "g_channel[{k}].u_fifo.reader_up$"]),
    ("bridge channel side", "u_bridge.ch_rst_n",
     ["g_channel[{k}].u_bridge.acknowledge$", "g_channel[{k}].u_bridge.request_sync$"]),
    ("trigger link", "u_trigger.ch_rst_n[{k}]",
     ["u_trigger.g_link[{k}].link_acknowledge$", "u_trigger.g_link[{k}].u_request_sync.stage1$"]),
    ("controller", "u_control.rst_n",
     ["g_channel[{k}].u_control.state[1]$", "g_channel[{k}].u_control.state["]),
]


def fail(message):
    print(f"reset_release: FAIL, {message}")
    sys.exit(1)


def read_modules(path):
    # Map each module to its ports, wires and instances (cell, name, pins)
    try:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, ports, body = match.groups()
        instances = []
        wires = set()
        for statement in body.split(";"):
            declared = re.match(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*$", statement)
            if declared:
                wires.add(declared.group(1).lstrip("\\"))
                continue
            found = STATEMENT.match(statement)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            cell, instance, pins = found.groups()
            instance = instance[1:] if instance.startswith("\\") else instance
            instances.append((cell, instance, dict(PIN.findall(pins))))
        modules[name] = ([port.strip() for port in ports.split(",")], wires, instances)
    return modules


def escaped(name):
    # Escape names for hierarchical references, ending them with a space
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    channel = read_modules(arguments.channel).get("acq_channel")
    top = read_modules(arguments.top).get("acq_top")
    if channel is None:
        fail(f"no module acq_channel in {arguments.channel}")
    if top is None:
        fail(f"no module acq_top in {arguments.top}")
    ports, wires, instances = top
    flops = {name: pins for cell, name, pins in instances if cell.startswith("sg13g2_") and "RESET_B" in pins}

    # Take the apb and disp resets from their nets
    lines = []
    for index, net in enumerate(["apb_reset_n", "disp_reset_n"]):
        if net not in wires:
            fail(f"the top has no net {net}")
        lines.append(f"  assign reset_out[{index}] = dut.{net};")
        print(f"reset_release: {net} from net {net}")

    # Take each channel's resets from the partition pin and from flop reset pins
    if "rst_n" not in channel[0]:
        fail("the partition has no rst_n port")
    for k in range(CHANNELS):
        if not any(cell == "acq_channel" and name == f"u_ch{k}" for cell, name, pins in instances):
            fail(f"the top has no acq_channel instance u_ch{k}")
        missing = [name.format(k=k) for name in RTL_NETS if name.format(k=k) not in wires]
        if missing:
            print(f"reset_release: channel {k} RTL nets not found at gate level: {', '.join(missing)}")
        base = 2 + 5 * k
        lines.append(f"  assign reset_out[{base}] = dut.u_ch{k}.rst_n;")
        print(f"reset_release: channel {k} partition rst_n from pin u_ch{k}.rst_n")
        for offset, (part, rtl_name, patterns) in enumerate(CHANNEL_FLOPS, start=1):
            found = None
            for pattern in patterns:
                prefix = pattern.format(k=k)
                matches = sorted(name for name in flops if name.startswith(prefix))
                if matches:
                    found = matches[0]
                    break
            if found is None:
                fail(f"channel {k} {part}: no flop with a reset pin matches {', '.join(patterns).format(k=k)}")
            lines.append(f"  assign reset_out[{base + offset}] = dut.{escaped(found)}.RESET_B;")
            print(f"reset_release: channel {k} {part} ({rtl_name.format(k=k)} in RTL) from {found} RESET_B")

    with open(arguments.out, "w") as handle:
        handle.write("// Reset probes in the routed netlists\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
