#!/usr/bin/env python3
"""Port slacks of the layout tool (checks/port_slacks.tcl) against sign-off's (TIMING/MODE/CORNER/sta.tsv).

The gap is the layout tool's slack less sign-off's, so a positive gap is what
sign-off finds short of the layout tool.
"""
import argparse
import fnmatch
import pathlib
import sys

GROUPS = ["query_*", "result_*", "fetch_*", "cfg_*"]
SIDES = {"max": "setup", "min": "hold"}


def base_name(pin):
    return pin.split("[")[0]


def group_of(port):
    for group in GROUPS:
        if fnmatch.fnmatch(port, group):
            return group
    return None


def read_layout(paths):
    """(mode, corner, group, direction, check) -> slack in ps"""
    slacks = {}
    for path in paths:
        lines = pathlib.Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("# mode corner"):
            sys.exit(f"port gap: FAIL ({path} is not a port slack file)")
        for line in lines[1:]:
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"port gap: FAIL (unread line in {path}: {line})")
            mode, corner, group, direction, check, slack, _ = fields
            if slack != "-":
                slacks[(mode, corner, group, direction, check)] = float(slack)
    return slacks


def read_signoff(timing, ports, scenes):
    """Same keys as read_layout, from every endpoint line of sign-off's reports."""
    slacks = {}
    for mode, corner in sorted(scenes):
        path = pathlib.Path(timing) / mode / corner / "sta.tsv"
        if not path.is_file():
            sys.exit(f"port gap: FAIL (no {path})")
        lines = 0
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"port gap: FAIL (unread slack line in {path}: {line})")
            _, side, _, top_port, slack, end, start = fields
            lines += 1
            if top_port == "1":
                direction, port = "output", end
            elif start in ports:
                direction, port = "input", start
            else:
                continue
            group = group_of(base_name(port))
            if group is None:
                continue
            key = (mode, corner, group, direction, SIDES[side])
            value = float(slack) * 1000.0
            slacks[key] = min(value, slacks.get(key, value))
        if not lines:
            sys.exit(f"port gap: FAIL (no slack line in {path})")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="+")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--revision", default="")
    parser.add_argument("--ports", required=True, help="file of the top's input port names, one a line")
    args = parser.parse_args()

    ports = set(pathlib.Path(args.ports).read_text().split())
    layout = read_layout(args.layout)
    signoff = read_signoff(args.signoff, ports, {key[:2] for key in layout})
    print(f"{'revision':9} {'mode':10} {'corner':6} {'group':9} {'dir':6} {'check':5} "
          f"{'layout':>8} {'signoff':>8} {'gap':>6}")
    missing = 0
    for key in sorted(layout):
        if key not in signoff:
            print(f"{args.revision:9} {' '.join(key)}: no sign-off slack")
            missing += 1
            continue
        mode, corner, group, direction, check = key
        gap = layout[key] - signoff[key]
        print(f"{args.revision:9} {mode:10} {corner:6} {group:9} {direction:6} {check:5} "
              f"{layout[key]:8.1f} {signoff[key]:8.1f} {gap:+6.1f}")
    if missing:
        sys.exit(f"port gap: FAIL ({missing} groups without a sign-off slack)")


if __name__ == "__main__":
    main()
