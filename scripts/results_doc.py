#!/usr/bin/env python3
"""Write doc/results.rst from the Gray bus checks and the lane simulation logs."""
import argparse
import os
import re
import sys

GRAY_LINES = {
    "warning": re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]"),
    "parasitics": re.compile(r"^GRAY_BUS parasitics \[(?P<database>[^\]]+)\]: (?P<text>.+)$"),
    "corner": re.compile(r"^GRAY_BUS corner \[(?P<database>[^\]]+)\]: (?P<corner>\w+), (?P<sdc>\S+), propagated clocks$"),
    "bit": re.compile(r"^GRAY_BUS bit \[(?P<database>[^,\]]+), (?P<corner>\w+)\]: (?P<launch>\S+) to (?P<data>\S+), "
                      r"launch clock (?P<clock>-?[\d.]+) ps, delay (?P<delay>-?[\d.]+) ps, "
                      r"arrival (?P<early>-?[\d.]+) to (?P<late>-?[\d.]+) ps$"),
    "bus": re.compile(r"^GRAY_BUS (?P<clock>\S+) to (?P<capture>\S+) \[(?P<database>[^,\]]+), (?P<corner>\w+)\]: "
                      r"(?P<bits>\d+) bits, delay (?P<low>-?[\d.]+) to (?P<high>-?[\d.]+) ps \(limit (?P<limit>[\d.]+)\), "
                      r"spread (?P<spread>-?[\d.]+) ps \(limit (?P<spread_limit>[\d.]+)\), "
                      r"early to late (?P<ocv>-?[\d.]+) ps, capture clock spread (?P<capture_spread>-?[\d.]+) ps$"),
    "row": re.compile(r"^GRAY_BUS row (?P<clock>\S+) \[(?P<database>[^,\]]+), (?P<corner>\w+)\]: "
                      r"worst bit (?P<bit>\S+), delay (?P<delay>-?[\d.]+) ps, spread (?P<spread>-?[\d.]+) ps, "
                      r"slack (?P<delay_slack>-?[\d.]+) ps to (?P<delay_limit>[\d.]+), "
                      r"(?P<bound_slack>-?[\d.]+) ps to (?P<bound>[\d.]+), "
                      r"(?P<spread_slack>-?[\d.]+) ps to (?P<spread_limit>[\d.]+), "
                      r"constraint slack (?P<constraint_slack>-?[\d.]+) ps$"),
    "verdict": re.compile(r"^GRAY_BUS (?P<verdict>PASS|FAIL): (?P<text>.+)$"),
}
# OpenRCX progress and the OpenROAD banner, which carry no result
GRAY_NOISE = re.compile(r"^(OpenROAD v|Features included|This program is licensed|"
                        r"Copyright|-+$|$|\s)")

LANESIM_LINES = {
    "armed": re.compile(r"^LANESIM template of (?P<entries>\d+) entries armed at cycle (?P<cycle>\d+)$"),
    "segment": re.compile(r"^LANESIM log segment (?P<segment>\d+): f_start (?P<frequency>-?\d+), .*fired (?P<fired>\d), "
                          r"matched entry 0 (?P<matched>\d)$"),
    "readback": re.compile(r"^LANESIM ring readback done at cycle (?P<cycle>\d+)$"),
    "cycles": re.compile(r"^LANESIM cycles (?P<cycles>\d+), blocks checked (?P<blocks>\d+), alignments (?P<alignments>\d+) "
                         r"at cycles (?P<first>-?\d+) and (?P<second>-?\d+), blocks per stream (?P<first_blocks>-?\d+) "
                         r"and (?P<second_blocks>-?\d+)$"),
    "latency": re.compile(r"^LANESIM latency (?P<low>-?\d+) to (?P<high>-?\d+) cycles \(limit (?P<limit>\d+)\)$"),
    "stimulus": re.compile(r"^LANESIM stimulus: static skew (?P<skew>[\d.]+) words, wander amplitude (?P<wander>\d+) ps$"),
    "lane": re.compile(r"^LANESIM lane (?P<lane>\d): occupancy (?P<low>-?\d+) to (?P<high>-?\d+) while aligned, "
                       r"at most (?P<search>-?\d+) in the search, excursion (?P<excursion_low>-?\d+) to "
                       r"(?P<excursion_high>-?\d+) ps since alignment$"),
    "dropout": re.compile(r"^LANESIM dropout of lane (?P<lane>\d) at cycle (?P<drop>-?\d+), loss at cycle (?P<loss>-?\d+), "
                          r"lock back at cycle (?P<lock>-?\d+), usable at cycle (?P<usable>-?\d+) "
                          r"\((?P<words>-?[\d.]+) words after lock\), search cycles (?P<search>\d+)$"),
    "counts": re.compile(r"^LANESIM loss_count (?P<loss>\d+), LANE_LOSS_COUNT (?P<loss_read>\d+), trig_valid rises "
                         r"(?P<rises>\d+), TRIG_COUNT (?P<triggers>\d+), OVERFLOW_COUNT (?P<overflows>\d+), "
                         r"OCCUPANCY (?P<occupancy>[0-9a-f]+)$"),
    "segments": re.compile(r"^LANESIM segments closed (?P<closed>\d+), (?P<read>\d+) read back, (?P<matched>\d+) matched "
                           r"entry 0, (?P<fired>\d+) fired$"),
    "netlist": re.compile(r"^LANESIM netlist run (?P<seconds>\d+) s, exit (?P<status>\d+), (?P<cycles>\d+) cycles ?(?P<arguments>.*)$"),
    "fail": re.compile(r"^LANESIM FAIL (?P<text>.+)$"),
    "verdict": re.compile(r"^LANESIM PASS (?P<text>.+)$"),
}
WALLTIME = re.compile(r"Verilator: \$finish at (?P<simulated>[\d.]+)(?P<unit>[mun]s); walltime (?P<seconds>[\d.]+) s")

OCCUPANCY_LINE = re.compile(r"^OCCUPANCY (?P<label>\S+) lane (?P<lane>\d) (?P<period>before|after) the dropout: "
                            r"cycles (?P<first>\d+) to (?P<last>\d+), (?P<count>\d+) aligned, min (?P<low>\d+), "
                            r"max (?P<high>\d+), mean (?P<mean>[\d.]+)$")
OCCUPANCY_VERDICT = re.compile(r"^OCCUPANCY (?P<label>\S+) PASS: (?P<cycles>\d+) cycles of (?P<csv>\S+)")

CORNERS = ["SS", "FF"]
BUSES = 4
LANES = 4


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_gray(path, corner, database):
    found = {key: [] for key in GRAY_LINES}
    for number, line in enumerate(read_lines(path), start=1):
        for key, pattern in GRAY_LINES.items():
            match = pattern.match(line)
            if match:
                found[key].append(match.groupdict())
                break
        else:
            if line.startswith("GRAY_BUS") or not GRAY_NOISE.match(line):
                raise InputError(f"{path} line {number}: cannot parse '{line}'")
    if len(found["verdict"]) != 1:
        raise InputError(f"{path}: {len(found['verdict'])} verdict lines, one expected")
    for key, count in (("corner", 1), ("parasitics", 1), ("bus", BUSES), ("row", BUSES), ("bit", BUSES * 4)):
        if len(found[key]) != count:
            raise InputError(f"{path}: {len(found[key])} '{key}' lines, {count} expected")
    for entry in found["corner"] + found["row"] + found["bus"] + found["bit"]:
        if entry.get("corner", corner) != corner:
            raise InputError(f"{path}: a line of corner {entry['corner']}, {corner} expected")
    for entry in found["corner"] + found["parasitics"] + found["row"]:
        if entry["database"] != database:
            raise InputError(f"{path}: database {entry['database']}, {database} expected")
    if not found["parasitics"][0]["text"].startswith("OpenRCX extraction"):
        raise InputError(f"{path}: parasitics are not extracted ({found['parasitics'][0]['text']})")
    return found


def read_lanesim(path):
    found = {key: [] for key in LANESIM_LINES}
    walltime = None
    for number, line in enumerate(read_lines(path), start=1):
        text = line.lstrip("- ")
        if text.startswith("LANESIM"):
            for key, pattern in LANESIM_LINES.items():
                match = pattern.match(text)
                if match:
                    found[key].append(match.groupdict())
                    break
            else:
                raise InputError(f"{path} line {number}: cannot parse '{line}'")
        elif WALLTIME.search(text):
            walltime = WALLTIME.search(text).groupdict()
    failed = bool(found["fail"])
    if not found["verdict"] and not failed:
        raise InputError(f"{path}: no LANESIM PASS or LANESIM FAIL line")
    if not failed:
        for key, count in (("cycles", 1), ("latency", 1), ("stimulus", 1), ("lane", LANES), ("dropout", 1),
                           ("counts", 1), ("segments", 1), ("armed", 1), ("readback", 1)):
            if len(found[key]) != count:
                raise InputError(f"{path}: {len(found[key])} '{key}' lines, {count} expected")
        if walltime is None:
            raise InputError(f"{path}: no Verilator walltime line")
    found["walltime"] = walltime
    found["failed"] = failed
    return found


def read_occupancy(path, label):
    periods = {}
    verdict = None
    for number, line in enumerate(read_lines(path), start=1):
        match = OCCUPANCY_LINE.match(line)
        if match and match["label"] == label:
            periods[(match["period"], int(match["lane"]))] = match.groupdict()
            continue
        match = OCCUPANCY_VERDICT.match(line)
        if match and match["label"] == label:
            verdict = match.groupdict()
            continue
        raise InputError(f"{path} line {number}: cannot parse '{line}'")
    if verdict is None:
        raise InputError(f"{path}: no OCCUPANCY {label} PASS line")
    if len(periods) != 2 * LANES:
        raise InputError(f"{path}: {len(periods)} occupancy lines, {2 * LANES} expected")
    return periods


def read_csv_rows(path):
    rows = read_lines(path)
    if len(rows) < 2 or not rows[0].startswith("cycle,"):
        raise InputError(f"{path}: no cycles")
    return rows[1:]


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def number(value, digits=1):
    return f"{float(value):,.{digits}f}"


def short_bit(name):
    return name.replace("u_lane_align.", "").replace(".u_lane_rx.", ".")


def gray_section(grays, database, run):
    gaps = [float(row["bound_slack"]) - float(row["constraint_slack"]) for corner in CORNERS for row in grays[corner]["row"]]
    low_gap, high_gap = min(gaps), max(gaps)
    lines = ["Gray pointer buses", "------------------", ""]
    lines += [
        "Each lane receiver writes its buffer on its own ``rx_clkn`` and passes the",
        "4-bit write pointer, in Gray code (``write_gray_q``), to ``core_clk``",
        "through one two-flop synchronizer per bit. The specification allows 700 ps",
        "from a pointer flop to its first synchronizer flop and 150 ps between the",
        "bits of one pointer at those flops. The constraints hold each bit to 600 ps",
        "with ``set_max_delay -ignore_clock_latency``, because the early margin in",
        "*Lanes and alignment* (section *Elastic buffer budget*) assumes 600 ps.",
        "",
        f"``make check-gray-ss`` and ``make check-gray-ff`` measure the buses on the routed",
        f"``{run}`` database (``{database}``) with OpenRCX parasitics, the corner's",
        "Liberty files of the three threshold flavours (the SRAM's typical view at",
        "both corners) and ``constraints/func.sdc`` with ``scan_en`` held at 0 and",
        "propagated clocks. The delay of a bit is the late arrival at the D pin, the",
        "later of rise and fall, less the arrival at its pointer flop's clock pin, so",
        "it is the clock-to-output delay plus the wire and gates, as the ``set_max_delay``",
        "times it. The spread is the range of the late arrivals at the D pins of one",
        "bus, counted from the launch clock's edge at its port. It includes the",
        "launch clock skew between the four pointer flops, since the bits of a bus",
        "leave one port edge. The constraint slack is the timer's own slack of the",
        "600 ps bound, the lowest of the bus's four bits. It also takes off the",
        "library setup time of the first synchronizer flop, so it is",
        f"{number(low_gap)} to {number(high_gap)} ps below the slack to 600 ps.",
        "",
    ]
    for corner in CORNERS:
        found = grays[corner]
        verdict = found["verdict"][0]
        rows = []
        for row in sorted(found["row"], key=lambda entry: entry["clock"]):
            rows.append([
                f"``{row['clock']}``",
                f"``{short_bit(row['bit'])}``",
                number(row["delay"]),
                number(row["spread"]),
                number(row["delay_slack"]),
                number(row["bound_slack"]),
                number(row["spread_slack"]),
                number(row["constraint_slack"]),
            ])
        lines += [f"At {corner} the check reports {verdict['verdict']} (``make check-gray-{corner.lower()}``, run ``{run}``). "
                  f"Times are in ps.", ""]
        lines += table(["bus", "worst bit", "delay", "spread", "slack to 700", "slack to 600", "slack to 150",
                        "constraint slack (600)"], rows)

    ocv = {corner: max(float(bus["ocv"]) for bus in grays[corner]["bus"]) for corner in CORNERS}
    capture = {corner: max(float(bus["capture_spread"]) for bus in grays[corner]["bus"]) for corner in CORNERS}
    worst = max(float(row["delay"]) for row in grays["SS"]["row"])
    margin = 2.5 * 888.9 - worst - 50.0
    lines += [
        f"The worst bit at SS takes {number(worst)} ps. Put in for *d* in the early margin",
        f"2.5 *T* − *d* − *s* of the elastic buffer budget, it gives {number(margin, 0)} ps,",
        "against the 1,572 ps that the budget takes with *d* at its 600 ps bound.",
        "",
        "Two wider figures are printed by the checks but not held to the limit. The",
        "range from the earliest early arrival to the latest late arrival of a bus,",
        f"with the 5% derates of the constraints, is at most {number(ocv['SS'])} ps at SS and",
        f"{number(ocv['FF'])} ps at FF. The spread of the ``core_clk`` arrivals at the four first",
        f"synchronizer flops of a bus is at most {number(capture['SS'])} ps at SS and {number(capture['FF'])} ps at FF.",
        "",
        "The verdict lines of the two checks::",
        "",
    ]
    for corner in CORNERS:
        verdict = grays[corner]["verdict"][0]
        lines.append(f"  GRAY_BUS {verdict['verdict']}: {verdict['text']}")
    return lines + [""]


def lanesim_results(found):
    cycles = found["cycles"][0]
    latency = found["latency"][0]
    dropout = found["dropout"][0]
    counts = found["counts"][0]
    segments = found["segments"][0]
    lanes = sorted(found["lane"], key=lambda entry: entry["lane"])
    occupancy = ", ".join(f"lane {lane['lane']} {lane['low']} to {lane['high']}" for lane in lanes)
    return [
        ["core cycles", f"{int(cycles['cycles']):,}"],
        ["blocks checked sample by sample", f"{int(cycles['blocks']):,}"],
        ["alignments", f"{cycles['alignments']} (cycles {int(cycles['first']):,} and {int(cycles['second']):,})"],
        ["latency, pins to block register", f"{latency['low']} to {latency['high']} cycles (limit {latency['limit']})"],
        ["occupancy while aligned", occupancy],
        ["dropout of lane " + dropout["lane"],
         f"at cycle {int(dropout['drop']):,}, loss counted at {int(dropout['loss']):,}, lock back at "
         f"{int(dropout['lock']):,}, usable again at {int(dropout['usable']):,} ({number(dropout['words'])} words after lock)"],
        ["``loss_count``, ``LANE_LOSS_COUNT``", f"{counts['loss']}, {counts['loss_read']}"],
        ["``trig_valid`` rises, ``TRIG_COUNT``", f"{counts['rises']}, {counts['triggers']}"],
        ["``OVERFLOW_COUNT``", counts["overflows"]],
        ["segments closed, read back, matched entry 0, fired",
         f"{segments['closed']}, {segments['read']}, {segments['matched']}, {segments['fired']}"],
    ]


def occupancy_rows(periods):
    rows = []
    for lane in range(LANES):
        before = periods[("before", lane)]
        after = periods[("after", lane)]
        rows.append([str(lane), before["low"], before["high"], before["mean"], after["low"], after["high"], after["mean"]])
    return rows


def lanesim_section(rtl, periods, picture, commit):
    cycles = rtl["cycles"][0]
    dropout = rtl["dropout"][0]
    before = periods[("before", 0)]
    after = periods[("after", 0)]
    verdict = rtl["verdict"][0]["text"] if rtl["verdict"] else "FAIL"
    lines = ["Lane simulation", "---------------", ""]
    lines += [
        "``make lanesim`` runs the RTL in Verilator with four wandering lanes, four",
        "words of skew and one dropout and relock. The bench checks every aligned",
        "block against the sample stream, the occupancy of each lane buffer every",
        "cycle, the loss and the readmission of the dropped lane, and that no",
        "trigger is issued. The setup is recorded in run ``l01``.",
        "",
        f"The run ends in ``LANESIM {'PASS' if not rtl['failed'] else 'FAIL'} {verdict}``.",
        "",
    ]
    lines += table(["figure", "result"], lanesim_results(rtl))
    lines += [
        f".. figure:: {os.path.basename(picture)}",
        "",
        f"   Occupancy of the four lane buffers, ``make lanesim`` (RTL at commit ``{commit}``),",
        f"   {int(cycles['cycles']):,} core cycles, drawn by ``make results`` from the bench's per-cycle output.",
        f"   Lane {dropout['lane']} drops out at cycle {int(dropout['drop']):,} and the shaded span runs to the",
        "   realignment.",
        "",
        "The occupancy below is taken over the cycles in which the stream was aligned,",
        "as the bench counts it. Before the dropout means from the first alignment",
        f"(cycle {int(before['first']):,}) to cycle {int(before['last']):,}, and after it means from the",
        f"realignment (cycle {int(after['first']):,}) to the end of the run. In between the",
        "stream is not aligned, and the picture shows those cycles in grey.",
        "",
    ]
    lines += table(["lane", "min before", "max before", "mean before", "min after", "max after", "mean after"],
                   occupancy_rows(periods))
    return lines


def netlist_section(netlist, rtl, comparison, build_seconds, netlist_path):
    run = netlist["netlist"][0]
    cycles = int(run["cycles"])
    seconds = int(run["seconds"])
    lines = ["Lane simulation on the final netlist", "------------------------------------", ""]
    lines += [
        f"The same bench also runs on ``{netlist_path}``, the routed netlist with its",
        "clock tree, scan flops and lockup latches (``make -C tests/lanesim netlist``).",
        "The cell models are the ones the scan flush makes from the SS Liberty files,",
        "and the SRAM model is the bench's. The netlist keeps no hierarchy, so the",
        "bench reads the outputs of ``u_lane_align`` from the registers behind them,",
        "inverted from their QN pins. Synthesis removed bits 39:36 of the time base,",
        "which nothing reads, and the bench takes them as 0. The models have no",
        "delays, so the run checks the function of the netlist and not its timing.",
        "",
        "Note that the flop models start with QN low, so every register of the",
        "netlist starts at 1 where the RTL starts at 0. The models also clear a flop",
        "only on an edge of its reset, so the bench holds the reset pins high for the",
        "first picosecond. Without that edge the ring reset synchronizer starts",
        "released, and ``ring_out_valid`` is still high at the second ring clock edge",
        "of the reset, which the ring bench counts as a protocol error.",
        "",
    ]
    verdict = "FAIL" if netlist["failed"] else "PASS"
    text = netlist["verdict"][0]["text"] if netlist["verdict"] else "; ".join(entry["text"] for entry in netlist["fail"][:3])
    rate = cycles / max(seconds, 1)
    rows = [
        ["build, Verilator and C++ at -O1 on one core", f"{build_seconds:,} s"],
        ["run on one core", f"{cycles:,} core cycles in {seconds:,} s ({rate:,.0f} cycles per second)"],
        ["result", f"``LANESIM {verdict} {text}``"],
    ]
    if comparison is not None:
        rows.append(["per-cycle output against the RTL run", comparison])
    lines += table(["item", "value"], rows)
    if netlist["failed"]:
        lines += ["The first failures of the netlist run::", ""]
        lines += [f"  LANESIM FAIL {entry['text']}" for entry in netlist["fail"][:8]] + [""]
        return lines
    merged = [[label, value, rtl_value]
              for (label, value), (_, rtl_value) in zip(lanesim_results(netlist), lanesim_results(rtl))]
    lines += table(["figure", "netlist", "RTL"], merged)
    return lines


def compare_rows(netlist_csv, rtl_csv):
    netlist = read_csv_rows(netlist_csv)
    rtl = read_csv_rows(rtl_csv)
    if len(netlist) != len(rtl):
        raise InputError(f"{netlist_csv} has {len(netlist):,} cycles, {rtl_csv} {len(rtl):,}")
    differing = [index for index, (left, right) in enumerate(zip(netlist, rtl)) if left != right]
    if not differing:
        return f"identical in all {len(rtl):,} cycles"
    first = netlist[differing[0]].split(",")[0]
    return f"{len(differing):,} of {len(rtl):,} cycles differ, the first at cycle {first}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--gray-ss", required=True)
    parser.add_argument("--gray-ff", required=True)
    parser.add_argument("--lanesim-log", required=True)
    parser.add_argument("--occupancy", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-log", required=True)
    parser.add_argument("--netlist-build-time", required=True)
    parser.add_argument("--lanesim-csv", required=True)
    parser.add_argument("--netlist-csv", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9a-f]{7,12}", arguments.commit):
            raise InputError(f"'{arguments.commit}' is not a commit")
        if not os.path.isfile(arguments.picture):
            raise InputError(f"no picture at {arguments.picture}")
        grays = {
            "SS": read_gray(arguments.gray_ss, "SS", arguments.database),
            "FF": read_gray(arguments.gray_ff, "FF", arguments.database),
        }
        rtl = read_lanesim(arguments.lanesim_log)
        if rtl["failed"]:
            raise InputError(f"{arguments.lanesim_log}: the RTL lane simulation failed")
        periods = read_occupancy(arguments.occupancy, "rtl")
        netlist = read_lanesim(arguments.netlist_log)
        build = "".join(read_lines(arguments.netlist_build_time))
        match = re.fullmatch(r"LANESIM netlist build (\d+) s", build.strip())
        if match is None:
            raise InputError(f"{arguments.netlist_build_time}: cannot parse '{build}'")
        build_seconds = int(match.group(1))
        run = netlist["netlist"][0] if netlist["netlist"] else None
        if run is None:
            raise InputError(f"{arguments.netlist_log}: no 'LANESIM netlist run' line")
        if run["cycles"] != rtl["cycles"][0]["cycles"] or run["arguments"].strip():
            raise InputError(f"{arguments.netlist_log}: {run['cycles']} cycles {run['arguments']}, "
                             f"not the RTL run's {rtl['cycles'][0]['cycles']} with the default settings")
        comparison = None if netlist["failed"] else compare_rows(arguments.netlist_csv, arguments.lanesim_csv)
    except InputError as error:
        print(f"RESULTS FAIL: {error}")
        return 1

    lines = [
        f".. Generated by make results (scripts/results_doc.py) from the {arguments.run} database",
        f".. {arguments.database} at commit {arguments.commit}; do not edit by hand.",
        "",
        "Results: Gray pointer buses and lane simulation",
        "===============================================",
        "",
        "``rupert_trg`` takes four ADC lanes on their own recovered clocks and",
        "aligns them in the core clock domain. Two results of that hand-over are",
        f"recorded here for run ``{arguments.run}``. The first is the timing of the Gray write",
        "pointers that cross from each lane clock into ``core_clk``, measured on the",
        "routed database at SS and FF. The second is the lane simulation, which takes",
        "the receivers through wander, skew and a dropout, on the RTL and on the",
        f"final netlist. Both were made at commit ``{arguments.commit}``.",
        "",
    ]
    lines += gray_section(grays, arguments.database, arguments.run)
    lines += lanesim_section(rtl, periods, arguments.picture, arguments.commit)
    try:
        lines += netlist_section(netlist, rtl, comparison, build_seconds, arguments.netlist)
    except InputError as error:
        print(f"RESULTS FAIL: {error}")
        return 1

    lines += [
        "What was not checked",
        "--------------------",
        "",
        "The Gray buses are measured at SS and FF only, on one extraction of the",
        "routed database, and the bits' hold is not timed, since the constraints",
        "declare it false for these paths. Both simulations are zero-delay. The Gray",
        "paths take no time and the synchronizers have no setup window, so the",
        "margins seen here are wider than the budget's, and the unit bench covers",
        "them with its Gray path model instead. The netlist run",
        "shows that the netlist implements the RTL on this stimulus, and no more.",
        "Only lane 2, a middle lane, drops out.",
        "",
    ]
    partial = f"{arguments.output}.partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    os.replace(partial, arguments.output)
    print(f"RESULTS PASS: {arguments.output} from {arguments.database} ({arguments.run}) at {arguments.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
