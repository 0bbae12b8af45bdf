#!/usr/bin/env python3
# Routed net differences between two DEFs

import argparse
import gc
import re
import sys
import time
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ONE_WORD_ATTRIBUTES = {"USE", "SOURCE", "PATTERN", "XTALK", "FREQUENCY", "ORIGINAL", "ESTCAP", "WEIGHT",
                       "SHIELDNET"}
WIRE_WORDS = {"NEW", "+", ";", "(", ")", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "-"}
TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|#[^\n]*|\S+')


class DefError(Exception):
    pass


def progress(message):
    print(f"def_wire_diff: {message}", file=sys.stderr, flush=True)


def tokenize(text):
    if '"' not in text and "#" not in text:
        return text.split()
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


class NetParser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.pos = 0
        self.net = None

    def fail(self, message):
        where = f"net {self.net}" if self.net else "NETS section"
        raise DefError(f"{self.path}: {where}: {message}")

    def peek(self):
        if self.pos >= len(self.tokens):
            self.fail("file ends inside the net, no closing ';'")
        return self.tokens[self.pos]

    def take(self):
        token = self.peek()
        self.pos += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.fail(f"expected {wanted!r}, found {token!r}")

    def number(self, what):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            self.fail(f"expected an integer {what}, found {token!r}")

    def name(self, what):
        token = self.take()
        if token in WIRE_WORDS:
            self.fail(f"expected {what}, found {token!r}")
        return token

    def nets(self):
        nets = {}
        while self.pos < len(self.tokens):
            self.net = None
            self.expect("-")
            name = self.name("a net name")
            self.net = name
            if name in nets:
                self.fail("appears twice")
            nets[name] = self.one_net()
        return nets

    # Read one net after its name, up to and including ';'
    def one_net(self):
        connections = []
        wiring = []
        rule = None
        while True:
            token = self.take()
            if token == ";":
                break
            if token == "(":
                component = self.name("a component or PIN")
                pin = self.name("a pin name")
                self.expect(")")
                connections.append((component, pin, ""))
            elif token == "MUSTJOIN":
                self.expect("(")
                component = self.name("a component")
                pin = self.name("a pin name")
                self.expect(")")
                connections.append(("MUSTJOIN", component, pin))
            elif token == "+":
                rule = self.attribute(connections, wiring, rule)
            else:
                self.fail(f"unexpected {token!r}")
        return Counter(connections), Counter(wiring), rule

    # Read one '+' attribute, wiring blocks included
    def attribute(self, connections, wiring, rule):
        keyword = self.take()
        if keyword in WIRE_STATUS:
            self.wire_block(keyword, wiring)
        elif keyword == "SYNTHESIZED":
            if not connections or connections[-1][2]:
                self.fail("+ SYNTHESIZED without a connection before it")
            component, pin, _ = connections[-1]
            connections[-1] = (component, pin, "SYNTHESIZED")
        elif keyword == "NONDEFAULTRULE":
            rule = self.name("a rule name")
        elif keyword in ONE_WORD_ATTRIBUTES:
            self.name(f"a value for {keyword}")
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            self.name("a property name")
            self.name("a property value")
            while self.peek() not in ("+", ";"):
                self.name("a property name")
                self.name("a property value")
        elif keyword in ("VPIN", "SUBNET"):
            self.fail(f"+ {keyword} is not supported by this script")
        else:
            self.fail(f"unknown attribute '+ {keyword}'")
        return rule

    # Read the statements of one ROUTED, FIXED, COVER or NOSHIELD block
    def wire_block(self, status, wiring):
        wiring.append(self.statement(status))
        while self.peek() == "NEW":
            self.pos += 1
            wiring.append(self.statement(status))

    # Read one statement with '*' expanded, as a hashable tuple
    def statement(self, status):
        tokens = self.tokens
        layer = self.name("a layer name")
        options = []
        while self.peek() in ("TAPER", "TAPERRULE", "STYLE"):
            option = self.take()
            if option == "TAPERRULE":
                options.append((option, self.name("a taper rule")))
            elif option == "STYLE":
                options.append((option, self.number("style")))
            else:
                options.append((option,))
        if self.peek() != "(":
            self.fail(f"statement on {layer} does not start with a point, found {self.peek()!r}")

        # Walk the items by index, this loop carries most of the run time
        items = []
        x = y = None
        after_via = False
        mask = None
        i = self.pos
        try:
            while True:
                token = tokens[i]
                if token == "NEW" or token == "+" or token == ";":
                    break
                i += 1
                if token == "(":
                    self.pos = i
                    first, second, third = tokens[i], tokens[i + 1], tokens[i + 2]
                    if first == "*":
                        if x is None:
                            self.fail("'*' in the first point of a statement")
                    else:
                        x = int(first)
                    if second == "*":
                        if y is None:
                            self.fail("'*' in the first point of a statement")
                    else:
                        y = int(second)
                    if third == ")":
                        items.append(("P", mask, x, y, None))
                        i += 3
                    else:
                        if tokens[i + 3] != ")":
                            self.fail(f"expected ')' after a point, found {tokens[i + 3]!r}")
                        items.append(("P", mask, x, y, int(third)))
                        i += 4
                    after_via = False
                elif token == "MASK":
                    if mask is not None:
                        self.fail("two MASK words in a row")
                    self.pos = i
                    mask = self.number("mask")
                    i = self.pos
                    continue
                elif token == "RECT":
                    self.pos = i
                    self.expect("(")
                    corners = tuple(self.number("RECT offset") for _ in range(4))
                    self.expect(")")
                    i = self.pos
                    items.append(("R", mask) + corners)
                    after_via = False
                elif token == "VIRTUAL":
                    if mask is not None:
                        self.fail("MASK before VIRTUAL")
                    self.pos = i
                    self.expect("(")
                    x, y = self.number("VIRTUAL x"), self.number("VIRTUAL y")
                    self.expect(")")
                    i = self.pos
                    items.append(("V", None, x, y))
                    after_via = False
                elif token in WIRE_WORDS:
                    self.fail(f"unexpected {token!r} in a statement on {layer}")
                else:
                    # Two vias in a row are legal DEF but never written by the flow, so treat them as a
                    # stray word rather than guess a stacked via.
                    if after_via:
                        self.fail(f"{token!r} follows via {items[-1][2]!r} in a statement on {layer}")
                    orient = "N"
                    if tokens[i] in ORIENTS:
                        orient = tokens[i]
                        i += 1
                    items.append(("via", mask, token, orient))
                    after_via = True
                mask = None
        except ValueError:
            self.fail(f"expected an integer in a point near {' '.join(tokens[self.pos - 1:self.pos + 4])!r}")
        except IndexError:
            self.fail("file ends inside the net, no closing ';'")
        if mask is not None:
            self.fail("MASK with nothing after it")
        self.pos = i
        return (status, layer, tuple(options), tuple(items))


# Read the NETS section of one DEF
def read_nets(path):
    started = time.monotonic()
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: cannot read: {error}")
    progress(f"read {path}, {len(text) / 1e6:.1f} MB")

    # Find the section and check the file is whole
    headers = list(re.finditer(r"(?m)^[ \t]*NETS\b([^\n]*)$", text))
    if not headers:
        raise DefError(f"{path}: no NETS section")
    if len(headers) > 1:
        raise DefError(f"{path}: {len(headers)} NETS sections")
    header = headers[0]
    count = re.fullmatch(r"\s*(\d+)\s*;\s*", header.group(1))
    if not count:
        raise DefError(f"{path}: NETS line is not 'NETS <count> ;': {header.group(0).strip()!r}")
    declared = int(count.group(1))
    end = re.compile(r"(?m)^[ \t]*END[ \t]+NETS[ \t]*$").search(text, header.end())
    if not end:
        raise DefError(f"{path}: no END NETS, the file is truncated or the section is open")
    if not re.search(r"(?m)^[ \t]*END[ \t]+DESIGN\b", text[end.end():]):
        raise DefError(f"{path}: no END DESIGN after END NETS, the file is truncated")

    # Parse every net and check the count
    parser = NetParser(tokenize(text[header.end():end.start()]), path)
    nets = parser.nets()
    if len(nets) != declared:
        raise DefError(f"{path}: NETS line declares {declared} nets, {len(nets)} read")
    wires = sum(sum(wiring.values()) for _, wiring, _ in nets.values())
    progress(f"{path}: {len(nets)} nets, {wires} wire statements, {time.monotonic() - started:.1f} s")
    return nets


def compare(before, after):
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    connections = []
    wiring = []
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old[0] != new[0]:
            connections.append(name)
        if old[1] != new[1] or old[2] != new[2]:
            wiring.append(name)
    return only_before, only_after, connections, wiring


def main():
    parser = argparse.ArgumentParser(description="List nets whose routing differs between two DEFs.")
    parser.add_argument("before", help="DEF before the change, e.g. the detailed route")
    parser.add_argument("after", help="DEF after the change, e.g. the final DEF")
    parser.add_argument("--out", help="write the list here instead of standard output")
    args = parser.parse_args()
    started = time.monotonic()

    # Turn off the cyclic collector before parsing. The millions of small tuples held here trigger it
    # over and over and triple the run time, and nothing parsed forms a cycle.
    gc.disable()
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except DefError as error:
        print(f"def_wire_diff: ERROR {error}", file=sys.stderr)
        return 2

    # Write one line per difference, then the counts
    only_before, only_after, connections, wiring = compare(before, after)
    lines = [f"only_before {name}" for name in only_before]
    lines += [f"only_after {name}" for name in only_after]
    lines += [f"connections {name}" for name in connections]
    lines += [f"wiring {name}" for name in wiring]
    differing = len(set(only_before) | set(only_after) | set(connections) | set(wiring))
    summary = (f"summary: before {len(before)} nets, after {len(after)} nets, "
               f"only_before {len(only_before)}, only_after {len(only_after)}, "
               f"connections {len(connections)}, wiring {len(wiring)}, differing {differing}")
    lines.append(summary)
    report = "\n".join(lines) + "\n"
    if args.out:
        try:
            with open(args.out, "w", encoding="utf-8") as handle:
                handle.write(report)
        except OSError as error:
            print(f"def_wire_diff: ERROR cannot write {args.out}: {error}", file=sys.stderr)
            return 2
        progress(f"wrote {len(lines) - 1} lines to {args.out}")
        print(summary)
    else:
        sys.stdout.write(report)
    progress(f"done in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
