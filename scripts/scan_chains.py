#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist and the flush verdict."""
import argparse
import random
import re
import sys

CHAINS = 8
MINIMUM_OVERLAP = 256
BALANCE = 0.05

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(\S))",
    re.DOTALL,
)
KINDS = (None, "comment", "escaped", "constant", "name", "number", "symbol")

FLOP = re.compile(r"^SDF[HL]x\w+$")
LATCH = re.compile(r"^DLLx\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w+$")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "name_start", "end")

    def __init__(self, cell, name, pins, start, name_start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.name_start = name_start
        self.end = end


class Netlist:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.ports = {}
        self.instances = []
        self.loads = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def connect(self):
        for index, instance in enumerate(self.instances):
            for pin, net in instance.pins.items():
                if net is not None:
                    instance.pins[pin] = self.net(net)
                    self.loads.setdefault(instance.pins[pin], []).append((index, pin))

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def write_simulation_copy(self, path):
        """Copy without portless cells, and with instances renamed.

        OpenROAD names a flop and its output net alike, which Verilator refuses,
        so each instance gets a '.cell' suffix in the copy.
        """
        pieces = []
        last = 0
        for instance in self.instances:
            if not instance.pins:
                pieces.append(self.text[last:instance.start])
                last = instance.end
                continue
            pieces.append(self.text[last:instance.name_start])
            pieces.append("\\" + instance.name.lstrip("\\") + ".cell ")
            last = instance.name_start + len(instance.name)
        pieces.append(self.text[last:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = KINDS[match.lastindex or 0]
        if kind is not None and kind != "comment":
            yield kind, match.group(match.lastindex), match.start(match.lastindex)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    netlist = Netlist(path, text)
    stream = list(tokens(text))
    position = 0

    def peek():
        if position < len(stream):
            return stream[position][1]
        return None

    def fail(message, offset):
        raise NetlistError(f"{path}:{netlist.line(offset)}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError(f"{path}: unexpected end of file")
        kind, value, offset = stream[position]
        if expected is not None and value != expected:
            fail(f"expected '{expected}', found '{value}'", offset)
        position += 1
        return kind, value, offset

    def reference():
        kind, value, offset = take()
        if kind == "constant":
            return value
        if kind not in ("name", "escaped"):
            fail(f"expected a net, found '{value}'", offset)
        if peek() == "[":
            take("[")
            _, index, _ = take()
            take("]")
            value = f"{value}[{index}]"
        return value

    def expression():
        if peek() == "{":
            take("{")
            parts = [expression()]
            while peek() == ",":
                take(",")
                parts.append(expression())
            take("}")
            return [bit for part in parts for bit in (part if isinstance(part, list) else [part])]
        return reference()

    def vector_range():
        if peek() != "[":
            return None
        take("[")
        _, high, _ = take()
        take(":")
        _, low, _ = take()
        take("]")
        return int(high), int(low)

    modules = 0
    while position < len(stream):
        kind, value, offset = take()
        if value == "module":
            modules += 1
            if modules > 1:
                fail("more than one module; a flat netlist is expected", offset)
            while peek() != ";":
                take()
            take(";")
        elif value == "endmodule":
            continue
        elif value in ("input", "output", "inout", "wire"):
            bits = vector_range()
            names = [take()[1]]
            while peek() == ",":
                take(",")
                names.append(take()[1])
            take(";")
            if value != "wire":
                for name in names:
                    if bits is None:
                        netlist.ports[name] = value
                    else:
                        step = 1 if bits[0] >= bits[1] else -1
                        for bit in range(bits[1], bits[0] + step, step):
                            netlist.ports[f"{name}[{bit}]"] = value
        elif value == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            if netlist.net(left) != netlist.net(right):
                netlist.aliases[netlist.net(left)] = netlist.net(right)
        elif kind in ("name", "escaped"):
            cell = value
            name_kind, name, name_start = take()
            if name_kind not in ("name", "escaped"):
                fail(f"expected an instance name, found '{name}'", name_start)
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                _, pin, _ = take()
                take("(")
                connection = None if peek() == ")" else expression()
                take(")")
                if isinstance(connection, list):
                    width = len(connection)
                    for bit, net in enumerate(connection):
                        pins[f"{pin}[{width - 1 - bit}]"] = net
                else:
                    pins[pin] = connection
                if peek() == ",":
                    take(",")
            take(")")
            _, _, semicolon = take(";")
            netlist.instances.append(Instance(cell, name, pins, offset, name_start, semicolon + 1))
        else:
            fail(f"cannot parse '{value}'", offset)
    if modules != 1:
        raise NetlistError(f"{path}: no module found")
    netlist.connect()
    return netlist


def trace_chain(netlist, chain):
    """Follow scan_in[chain] to scan_out[chain]; returns (flops, inversions, latches, problem)."""
    end = netlist.net(f"scan_out[{chain}]")
    flops = []
    latches = 0
    inversions = 0
    net = netlist.net(f"scan_in[{chain}]")
    label = f"scan_in[{chain}]"
    visited = set()
    while True:
        # next chain stage behind buffers and inverters
        targets = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, parity = pending.pop()
            if current == end:
                targets.append(("port", None, parity))
            for index, pin in netlist.loads.get(current, []):
                instance = netlist.instances[index]
                inverter = INVERTER.match(instance.cell)
                if pin == "A" and (inverter or BUFFER.match(instance.cell)):
                    output = instance.pins.get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        pending.append((output, parity ^ (1 if inverter else 0)))
                elif pin == "SI" and FLOP.match(instance.cell):
                    targets.append(("flop", index, parity))
                elif pin == "D" and LATCH.match(instance.cell):
                    targets.append(("latch", index, parity))
        if not targets:
            return flops, inversions, latches, f"trace stops after {label} at flop {len(flops)}"
        if len(targets) > 1:
            names = ", ".join(f"scan_out[{chain}]" if kind == "port" else netlist.instances[index].name
                              for kind, index, _ in targets)
            return flops, inversions, latches, f"trace branches after {label} to {names}"
        kind, index, parity = targets[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, latches, None
        instance = netlist.instances[index]
        if index in visited:
            return flops, inversions, latches, f"trace loops at {instance.name}"
        visited.add(index)
        label = instance.name
        if kind == "flop":
            flops.append(instance.name)
            inversions += 1
            net = instance.pins.get("QN")
        else:
            latches += 1
            net = instance.pins.get("Q")
        if net is None:
            return flops, inversions, latches, f"trace stops at {instance.name}, whose output is open"


def model_names(paths):
    names = set()
    for path in paths:
        try:
            with open(path) as handle:
                names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(), re.MULTILINE))
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
    return names


def command_trace(arguments):
    netlist = read_netlist(arguments.netlist)

    # every cell with ports needs a model
    models = model_names(arguments.models)
    missing = sorted({instance.cell for instance in netlist.instances if instance.pins and instance.cell not in models})
    if missing:
        print(f"SCAN FLUSH FAIL no model for {len(missing)} cells: {' '.join(missing)}")
        return 1

    for chain in range(CHAINS):
        for port, direction in ((f"scan_in[{chain}]", "input"), (f"scan_out[{chain}]", "output")):
            if netlist.ports.get(port) != direction:
                print(f"SCAN FLUSH FAIL no {direction} port {port}")
                return 1

    netlist.write_simulation_copy(f"{arguments.work}/netlist.v")
    scan_flops = sum(1 for instance in netlist.instances if FLOP.match(instance.cell))
    on_chains = set()
    with open(f"{arguments.work}/expected.txt", "w") as expected, open(f"{arguments.work}/members.txt", "w") as members:
        for chain in range(CHAINS):
            flops, inversions, latches, problem = trace_chain(netlist, chain)
            if problem is None:
                inverted = "yes" if inversions % 2 else "no"
                expected.write(f"chain {chain} length {len(flops)} inverted {inverted} lockups {latches}\n")
            else:
                expected.write(f"chain {chain} broken {len(flops)} {problem}\n")
            for position, flop in enumerate(flops):
                members.write(f"{chain} {position} {flop}\n")
            on_chains.update(flops)
        expected.write(f"flops {scan_flops} on_chains {len(on_chains)}\n")
    return 0


def read_expected(work):
    chains = {}
    flops = None
    with open(f"{work}/expected.txt") as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "flops":
                flops = (int(fields[1]), int(fields[3]))
            elif fields[2] == "length":
                chains[int(fields[1])] = (int(fields[3]), fields[5] == "yes", int(fields[7]), None)
            else:
                chains[int(fields[1])] = (int(fields[3]), None, 0, " ".join(fields[4:]))
    if flops is None or sorted(chains) != list(range(CHAINS)):
        raise NetlistError(f"{work}/expected.txt: incomplete trace")
    return chains, flops


def command_patterns(arguments):
    chains, (scan_flops, _) = read_expected(arguments.work)
    longest = max([length for length, _, _, _ in chains.values()] + [-(-scan_flops // CHAINS)])
    cycles = 2 * longest + MINIMUM_OVERLAP
    sequences = []
    for chain in range(CHAINS):
        generator = random.Random(0x5CA9 + chain)
        sequences.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(f"{arguments.work}/patterns.txt", "w") as handle:
        for cycle in range(cycles):
            word = sum(sequences[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:02x}\n")
    return 0


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def measure(applied, observed):
    """Smallest delay at which the output repeats the input, directly or inverted."""
    cycles = len(applied)
    inverted = applied.translate(str.maketrans("01", "10"))
    for delay in range(1, cycles - MINIMUM_OVERLAP + 1):
        if observed[delay:] == applied[: cycles - delay]:
            return delay, False
        if observed[delay:] == inverted[: cycles - delay]:
            return delay, True
    return None, None


def yes_no(flag):
    return "yes" if flag else "no"


def command_compare(arguments):
    chains, (scan_flops, on_chains) = read_expected(arguments.work)
    applied_words = read_words(f"{arguments.work}/patterns.txt")
    observed_words = read_words(f"{arguments.work}/observed.txt")
    if len(observed_words) != len(applied_words):
        print(f"SCAN FLUSH FAIL {len(observed_words)} cycles observed, {len(applied_words)} applied")
        return 1

    misses = []
    lengths = []
    for chain in range(CHAINS):
        applied = "".join(str(word >> chain & 1) for word in applied_words)
        observed = "".join(str(word >> chain & 1) for word in observed_words)
        length, inverted = measure(applied, observed)
        measured = "length none" if length is None else f"length {length} inverted {yes_no(inverted)}"
        expected_length, expected_inverted, lockups, problem = chains[chain]
        if problem is not None:
            print(f"chain {chain} {measured} expected none ({problem}) MISS")
            misses.append(f"chain {chain} {problem}")
            continue
        expectation = f"expected {expected_length} inverted {yes_no(expected_inverted)} lockups {lockups}"
        if length is None:
            print(f"chain {chain} {measured} {expectation} MISS")
            misses.append(f"chain {chain} pattern not seen at scan_out[{chain}]")
        elif length != expected_length or inverted != expected_inverted:
            print(f"chain {chain} {measured} {expectation} MISS")
            misses.append(f"chain {chain} measured {length} inverted {yes_no(inverted)}")
        else:
            print(f"chain {chain} {measured} {expectation}")
            lengths.append(length)

    if len(lengths) == CHAINS:
        mean = sum(lengths) / CHAINS
        for chain, length in enumerate(lengths):
            if abs(length - mean) > BALANCE * mean:
                misses.append(f"chain {chain} length {length} beyond 5% of the mean {mean:.1f}")
        if sum(lengths) != scan_flops or on_chains != scan_flops:
            misses.append(f"chains hold {on_chains} of {scan_flops} scan flops")

    if misses:
        print(f"SCAN FLUSH FAIL {'; '.join(misses)}")
        return 1
    print(f"SCAN FLUSH PASS chains {CHAINS} lengths {min(lengths)}..{max(lengths)} scan flops {scan_flops}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace the chains and write the simulation copy")
    trace.add_argument("netlist")
    trace.add_argument("work")
    trace.add_argument("--models", nargs="+", required=True)
    patterns = commands.add_parser("patterns", help="write the scan_in words")
    patterns.add_argument("work")
    compare = commands.add_parser("compare", help="measure each chain and give the verdict")
    compare.add_argument("work")
    arguments = parser.parse_args()
    handlers = {"trace": command_trace, "patterns": command_patterns, "compare": command_compare}
    try:
        return handlers[arguments.command](arguments)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"SCAN FLUSH FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
