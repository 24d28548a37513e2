#!/usr/bin/env python3
"""Run the floorplan and scan check (check_floorplan.tcl) on a placed database.

A miss whose name stands as a key in signoff/pending is reported as open and
does not fail the run; any other miss, or a check that did not finish, fails.
"""
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def pending_keys():
    path = os.path.join(ROOT, "signoff", "pending")
    if not os.path.isfile(path):
        return set()
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: check_floorplan.py PLACED.odb [CONFIG.mk]")
        return 2
    database = sys.argv[1]
    config = sys.argv[2] if len(sys.argv) == 3 else os.path.join(ROOT, "flow", "config.mk")
    if shutil.which("openroad") is None:
        print("CHECK FAILED: openroad is not on the path")
        return 1
    if not os.path.isfile(database):
        print(f"CHECK FAILED: no database at {database}")
        return 1
    environment = dict(os.environ, CHECK_ODB=database, CHECK_CONFIG=config)
    command = ["openroad", "-no_splash", "-no_init", "-exit",
               os.path.join(ROOT, "scripts", "check_floorplan.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    if result.returncode == 0 and "FLOORPLAN CHECK PASSED" in result.stdout:
        return 0

    # open items only where every miss is listed and the check ran to its end
    misses = re.findall(r"^MISS\s+(\S+)", result.stdout, re.MULTILINE)
    summary = re.search(r"^FLOORPLAN CHECK FAILED: (\d+) misses", result.stdout, re.MULTILINE)
    if not summary or int(summary.group(1)) != len(misses) or not misses:
        print("CHECK FAILED: the floorplan check did not finish")
        return 1
    listed = pending_keys()
    unlisted = [name for name in misses if name not in listed]
    if unlisted:
        print(f"CHECK FAILED: misses not in signoff/pending: {' '.join(unlisted)}")
        return 1
    print(f"FLOORPLAN CHECK OPEN: {' '.join(misses)} listed in signoff/pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
