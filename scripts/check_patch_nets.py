#!/usr/bin/env python3
# Patched nets against the DEF comparison

import sys


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_patch_nets: cannot read {path}: {error}")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_patch_nets.py WIRE_DIFF_LIST ROUTED_LIST [ROUTED_LIST ...]")

    # Nets whose wires or pins differ between the detailed route and the final DEF
    lines = read_lines(sys.argv[1])
    if not any(line.startswith("summary:") for line in lines):
        sys.exit(f"check_patch_nets: {sys.argv[1]} has no summary line")
    differing = set()
    for line in lines:
        words = line.split()
        if not words or words[0] == "summary:":
            continue
        if len(words) != 2:
            sys.exit(f"check_patch_nets: unread line in {sys.argv[1]}: {line}")
        differing.add(words[1])

    # Nets that the patch passes say they routed
    routed = set()
    for path in sys.argv[2:]:
        for line in read_lines(path):
            if line.strip() and not line.startswith("#"):
                routed.add(line.split()[0])

    print(f"check_patch_nets: {len(differing)} nets differ between the DEFs, {len(routed)} routed by the patch")
    missing = sorted(differing - routed)
    for name in missing:
        print(f"  not in the patch's lists: {name}")
    if missing:
        print(f"CHECK_PATCH_NETS FAIL: {len(missing)} nets changed without being listed")
        sys.exit(1)
    print("CHECK_PATCH_NETS PASS")


if __name__ == "__main__":
    main()
