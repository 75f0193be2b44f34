#!/usr/bin/env python3
"""Check that each case's expected LLR packet is what the model makes of its inputs."""

import argparse
import os
import sys

from casefiles import read_case
from ports import Detector


def case_folders(paths):
    folders = []
    for path in paths:
        if os.path.exists(os.path.join(path, "samples.hex")):
            folders.append(path)
            continue
        for name in sorted(os.listdir(path)):
            if os.path.exists(os.path.join(path, name, "samples.hex")):
                folders.append(os.path.join(path, name))
    return folders


def compare(folder):
    case = read_case(folder)
    block = Detector()
    block.send_samples(case["samples"])
    block.send_descriptor(case["descriptor"])
    got = block.packets[0] if block.packets else []
    expected = case["llr"]
    if len(got) != len(expected):
        return f"{len(expected)} beats expected, model gives {len(got)}"
    for beat, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            return f"beat {beat}: expected {want:016x}, model gives {have:016x}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="case folders, or folders of cases")
    arguments = parser.parse_args()
    folders = case_folders(arguments.paths)
    if not folders:
        print("no case found", file=sys.stderr)
        return 1
    failures = 0
    for folder in folders:
        message = compare(folder)
        if message:
            failures += 1
            print(f"FAIL {folder}: {message}")
        else:
            print(f"pass {folder}")
    print(f"{len(folders) - failures} of {len(folders)} cases match")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
