#!/usr/bin/env python3
"""Scan chain faults for the shift simulation"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import scan_shift  # noqa: E402

BROKEN_CHAIN = 3
SWAPPED_CHAIN = 7


def flop_blocks(text):
    """Map each scan flop to the span and pins of its instance"""
    blocks = {}
    pattern = r"^\s*SDFH\w+\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        blocks[scan_shift.plain_name(match.group(1))] = (match.start(2), match.end(2), pins)
    return blocks


def rewire(text, blocks, changes):
    """Connect new nets to the SI pins named in changes, a map of flop to net"""
    for name in sorted(changes, key=lambda flop: blocks[flop][0], reverse=True):
        start, end, _ = blocks[name]
        body, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({changes[name]})", text[start:end])
        if count != 1:
            sys.exit(f"{name} has {count} SI pins")
        text = text[:start] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write netlists with one broken and one reordered scan chain")
    parser.add_argument("netlist", type=pathlib.Path, help="good flat netlist (.v), or a database (.odb)")
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Read the good netlist and its chain order
    netlist = args.netlist.resolve()
    if netlist.suffix == ".odb":
        netlist = scan_shift.write_netlist(netlist, args.out.resolve(), 4)
    chains = scan_shift.read_chains(args.chains)
    text = netlist.read_text()
    blocks = flop_blocks(text)
    pins = {name: blocks[name][2] for members in chains for name in members}

    # Break one chain by feeding a middle flop its own output, as before stitching
    members = chains[BROKEN_CHAIN]
    middle = members[len(members) // 2]
    broken = rewire(text, blocks, {middle: pins[middle]["QN"]})
    (args.out / "broken.v").write_text(broken)
    print(f"broken.v: chain {BROKEN_CHAIN} cut at {middle}, position {len(members) // 2}")

    # Swap two flops of another chain, keeping its length and polarity
    members = chains[SWAPPED_CHAIN]
    first, second = len(members) // 3, 2 * len(members) // 3
    one, other = members[first], members[second]
    after_one, after_other = members[first + 1], members[second + 1]
    swapped = rewire(text, blocks, {
        one: pins[other]["SI"],
        other: pins[one]["SI"],
        after_one: pins[after_other]["SI"],
        after_other: pins[after_one]["SI"],
    })
    (args.out / "swapped.v").write_text(swapped)
    print(f"swapped.v: chain {SWAPPED_CHAIN} positions {first} and {second} ({one}, {other}) exchanged")

    # Record the failure that each netlist must give
    (args.out / "expected.txt").write_text(f"broken {BROKEN_CHAIN} flush\nswapped {SWAPPED_CHAIN} load\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
