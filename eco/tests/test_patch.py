#!/usr/bin/env python3
"""Patch generator on a small layout: the same netlist, a changed one, two broken patches."""
import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = os.path.join(os.path.dirname(HERE), "patch_netlist.py")
sys.path.insert(0, os.path.dirname(HERE))
import patch_netlist  # noqa: E402

REFERENCE = {
    "INVx1": lambda a: not a["A"],
    "BUFx2": lambda a: a["A"],
    "NAND2x1": lambda a: not (a["A"] and a["B"]),
    "NOR2x1": lambda a: not (a["A"] or a["B"]),
    "XOR2x2": lambda a: a["A"] != a["B"],
    "XNOR2x2": lambda a: a["A"] == a["B"],
    "AO21x1": lambda a: (a["A1"] and a["A2"]) or a["B"],
    "AOI22x1": lambda a: not ((a["A1"] and a["A2"]) or (a["B1"] and a["B2"])),
    "OAI21x1": lambda a: not ((a["A1"] or a["A2"]) and a["B"]),
    "OA211x2": lambda a: (a["A1"] or a["A2"]) and a["B"] and a["C"],
    "MAJx2": lambda a: a["A"] + a["B"] + a["C"] >= 2,
    "AO32x1": lambda a: (a["A1"] and a["A2"] and a["A3"]) or (a["B1"] and a["B2"]),
    "TIEHIx1": lambda a: True,
    "TIELOx1": lambda a: False,
}


def truth_table_problems(library):
    """Liberty functions as compiled, against independent references."""
    problems = []
    for base, reference in REFERENCE.items():
        cell = library.get(f"{base}_ASAP7_75t_R")
        if cell is None:
            problems.append(f"{base} missing")
            continue
        inputs = cell.inputs()
        rows = 1 << len(inputs)
        mask = (1 << rows) - 1
        columns = {pin: sum(1 << row for row in range(rows) if (row >> i) & 1) for i, pin in enumerate(inputs)}
        variables, function = cell.compiled[cell.outputs()[0]]
        value = function(mask, *[columns[v] for v in variables])
        for row in range(rows):
            assignment = {pin: bool((row >> i) & 1) for i, pin in enumerate(inputs)}
            if bool((value >> row) & 1) != bool(reference(assignment)):
                problems.append(f"{base} wrong at {assignment}")
                break
    flop = library["SDFHx1_ASAP7_75t_R"]
    variables, capture = flop.capture
    if capture(1, *[{"D": 1, "SE": 0, "SI": 0}[v] for v in variables]) != 0:
        problems.append("SDFHx1 does not capture !D into its state with SE low")
    return problems


def run(new, liberty, output, *options):
    command = [sys.executable, GENERATOR, os.path.join(HERE, "layout_old.v"), os.path.join(HERE, new),
               "--liberty", *liberty, "--output", output, *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    results = []

    def record(name, passed, log):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}")
        if not passed:
            print(log)

    problems = truth_table_problems(patch_netlist.read_liberty(arguments.liberty))
    record("liberty functions match their truth tables", not problems, "\n".join(problems))

    with tempfile.TemporaryDirectory() as folder:
        same = os.path.join(folder, "same.json")
        code, log = run("synthesis_old.v", arguments.liberty, same)
        stats = json.load(open(same))["stats"] if code == 0 else {}
        record("old synthesis against its layout: no change",
               code == 0 and stats.get("changed_endpoints") == 0 and stats.get("added_cells") == 0
               and stats.get("removed_cells") == 0 and "CHECK PASS" in log, log)

        patch = os.path.join(folder, "patch.json")
        code, log = run("synthesis_new.v", arguments.liberty, patch)
        stats = json.load(open(patch))["stats"] if code == 0 else {}
        record("new synthesis: patch passes the check",
               code == 0 and stats.get("changed_endpoints") == 5
               and stats.get("added_registers") == ["holding", "wide_copy"]
               and "CHECK PASS" in log, log)

        # the scan latch, the tap cell and the repair buffer stay
        if code == 0:
            content = json.load(open(patch))
            kept = {"lockup_0", "PHY_0", "clkbuf_0_clk", "clkbuf_1_gclk", "gate_0", "scan_en_buffer"}
            record("scan, clock and physical-only cells untouched",
                   not kept & set(content["remove_cells"])
                   and not kept & {change["inst"] for change in content["reconnect"]}, log)
            clocks = {cell["name"]: cell["pins"].get("CLK") for cell in content["add_cells"]}
            record("new registers hang on their clock roots",
                   clocks.get("holding") == "@clock:clk" and clocks.get("wide_copy") == "@clock:gate_0", log)

        for how in ("drop-cell", "drop-reconnect"):
            code, log = run("synthesis_new.v", arguments.liberty, patch, "--corrupt", how)
            record(f"check fails on a patch with {how.replace('-', ' ')}",
                   code != 0 and "CHECK FAIL" in log, log)

        code, log = run("synthesis_new.v", arguments.liberty, os.path.join(folder, "exact.json"), "--exact")
        record("exact matches only: patch passes the check", code == 0 and "CHECK PASS" in log, log)

        # the liberty files of the synthesis log beside a flow's results
        results_folder = os.path.join(folder, "flow", "results", "asap7", "toy", "base")
        logs_folder = os.path.join(folder, "flow", "logs", "asap7", "toy", "base")
        os.makedirs(results_folder)
        os.makedirs(logs_folder)
        shutil.copy(os.path.join(HERE, "synthesis_new.v"), os.path.join(results_folder, "1_2_yosys.v"))
        with open(os.path.join(logs_folder, "1_2_yosys.log"), "w") as handle:
            handle.write("abc -script abc.script " + " ".join(f"-liberty {path}" for path in arguments.liberty) + "\n")
        command = [sys.executable, GENERATOR, "--old", os.path.join(HERE, "layout_old.v"),
                   "--new", os.path.join(results_folder, "1_2_yosys.v"), "--out", os.path.join(folder, "flow.json")]
        result = subprocess.run(command, capture_output=True, text=True)
        record("liberty from the synthesis log", result.returncode == 0 and "CHECK PASS" in result.stdout,
               result.stdout + result.stderr)

        code, log = run("missing.v", arguments.liberty, os.path.join(folder, "missing.json"))
        record("a missing netlist fails", code != 0, log)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
