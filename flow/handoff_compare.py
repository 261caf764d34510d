#!/usr/bin/env python3
"""Port slacks under the project's SDC against those under a written one; fails above 1 ps."""
import sys

TOLERANCE_PS = 1.0


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            group, check, slack = line.split()
            slacks[(group, check)] = None if slack == "-" else float(slack)
    if not slacks:
        raise ValueError(f"{path} holds no slacks")
    return slacks


def main(project_path, written_path, label):
    try:
        project = read_slacks(project_path)
        written = read_slacks(written_path)
    except (OSError, ValueError) as error:
        print(f"port slacks {label}: FAIL ({error})")
        return 1

    failed = False
    if project.keys() != written.keys():
        print(f"port slacks {label}: FAIL (groups differ: {sorted(project.keys() ^ written.keys())})")
        return 1
    for key in project:
        group, check = key
        ours, theirs = project[key], written[key]
        if ours is None or theirs is None:
            # An untimed group in either file is a miss, so a dropped constraint shows.
            good = False
            gap = "-"
        else:
            gap = f"{theirs - ours:+.3f}"
            good = abs(theirs - ours) <= TOLERANCE_PS
        failed |= not good
        shown = ["-" if value is None else f"{value:.3f}" for value in (ours, theirs)]
        print(f"port slacks {label} {group} {check}: project {shown[0]}, written {shown[1]}, "
              f"{gap} ps: {'PASS' if good else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_compare.py PROJECT_SLACKS WRITTEN_SLACKS LABEL")
    sys.exit(main(*sys.argv[1:]))
