#!/usr/bin/env python3
"""Run the floorplan and scan check (check_floorplan.tcl) on a placed database."""
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: check_floorplan.py PLACED.odb [CONFIG.mk]")
        return 2
    database = sys.argv[1]
    config = sys.argv[2] if len(sys.argv) == 3 else os.path.join(ROOT, "flow", "config.mk")
    if shutil.which("openroad") is None:
        print("CHECK FAILED: openroad is not on the path")
        return 1
    environment = dict(os.environ, CHECK_ODB=database, CHECK_CONFIG=config)
    command = ["openroad", "-no_splash", "-no_init", "-exit",
               os.path.join(ROOT, "scripts", "check_floorplan.tcl")]
    return subprocess.call(command, env=environment)


if __name__ == "__main__":
    sys.exit(main())
