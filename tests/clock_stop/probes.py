"""Clock stop probes in the routed netlists"""

import argparse
import re
import sys

CHANNELS = 4
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"clock_stop: FAIL, {message}")
    sys.exit(1)


def read_modules(path):
    # Map each module to its ports and its instances (cell, name, pins)
    try:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, ports, body = match.groups()
        instances = []
        for statement in body.split(";"):
            found = STATEMENT.match(statement)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            cell, instance, pins = found.groups()
            instance = instance[1:] if instance.startswith("\\") else instance
            instances.append((cell, instance, dict(PIN.findall(pins))))
        modules[name] = ([port.strip() for port in ports.split(",")], instances)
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

    # Find the root gate and the reset pin in the partition
    gates = [(cell, pins) for cell, name, pins in channel[1] if name == "u_root_gate.u_cell"]
    if len(gates) != 1 or gates[0][0] != "sg13g2_slgcp_1" or "GCLK" not in gates[0][1]:
        fail("the partition has no root gate u_root_gate.u_cell of type sg13g2_slgcp_1 with a GCLK pin")
    if "rst_n" not in channel[0]:
        fail("the partition has no rst_n port")
    print("clock_stop: partition root gate u_root_gate.u_cell (sg13g2_slgcp_1), GCLK on "
          f"{gates[0][1]['GCLK']}, reset pin rst_n")

    lines = []
    for k in range(CHANNELS):
        # Find the partition and the restart counter of channel K
        partitions = [name for cell, name, pins in top[1] if cell == "acq_channel" and name == f"u_ch{k}"]
        if not partitions:
            fail(f"the top has no acq_channel instance u_ch{k}")
        counter = sorted(name for cell, name, pins in top[1]
                         if name.startswith(f"g_channel[{k}].u_reset.hold_count[") and "Q" in pins)
        if len(counter) != 4:
            fail(f"channel {k} restart counter has {len(counter)} flops, 4 expected")
        print(f"clock_stop: channel {k} restart hold from {', '.join(counter)}")
        hold = " | ".join(f"dut.{escaped(name)}.Q" for name in counter)
        lines.append(f"  assign gated_clk[{k}] = dut.u_ch{k}.{escaped('u_root_gate.u_cell')}.GCLK;")
        lines.append(f"  assign hold[{k}] = {hold};")
        lines.append(f"  assign partition_rst_n[{k}] = dut.u_ch{k}.rst_n;")

    with open(arguments.out, "w") as handle:
        handle.write("// Clock stop probes in the routed netlists\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
