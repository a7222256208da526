#!/usr/bin/env python3
"""Takes the routed nets' wiring from the scratch session's DEF into the edited DEF, whose other nets keep their own."""

import argparse
import re
import sys


def net_statements(text):
    """Net name -> (start, end) of its statement in the NETS section."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = {}
    for match in re.finditer(r"\n\s*- (\S+) .*?;(?=\n)", text[start:end], re.S):
        statements[match.group(1)] = (start + match.start(), start + match.end())
    return statements


def connections(statement):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    names = [name.replace("[", "\\[").replace("]", "\\]") for name in open(args.nets).read().split()]
    vias = lambda text: sorted(re.findall(r"\n\s*- (\S+)", text[text.index("\nVIAS "):text.index("\nEND VIAS")]))
    if vias(edited) != vias(routed):
        sys.exit("FAIL the router added via definitions")

    edited_at = net_statements(edited)
    routed_at = net_statements(routed)
    pieces = []
    last = 0
    for name in sorted(names, key=lambda name: edited_at[name][0] if name in edited_at else -1):
        if name not in edited_at or name not in routed_at:
            sys.exit(f"FAIL net {name} missing from a DEF")
        start, end = edited_at[name]
        old = edited[start:end]
        new = routed[routed_at[name][0]:routed_at[name][1]]
        if sorted(connections(old)) != sorted(connections(new)):
            sys.exit(f"FAIL net {name} connects differently in the routed DEF")
        if "+ ROUTED" not in new:
            sys.exit(f"FAIL net {name} has no wiring in the routed DEF")
        pieces += [edited[last:start], new]
        last = end
    pieces.append(edited[last:])
    with open(args.out, "w") as file:
        file.write("".join(pieces))
    print(f"PASS wiring of {len(names)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
