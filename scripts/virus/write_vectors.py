#!/usr/bin/env python3
# Power-virus vectors and summary

import argparse
import json
import math
import os
import re
import sys

MACROS = [
    ("u_bucket_store.u_bank_0.u_ram", "fakeram7_256x256", "bank_0"),
    ("u_bucket_store.u_bank_1.u_ram", "fakeram7_256x256", "bank_1"),
] + [
    (f"u_key_store.channel[{n}].u_slice_{half}.u_ram", "fakeram7_2048x39", f"channel_{n}.{half}")
    for n in range(4) for half in ("low", "high")
] + [
    ("u_free_list.u_bitmap.u_ram", "fakeregfile_64x64", "bitmap"),
]
COUNTS = ["lookup", "hit", "miss", "insert", "delete", "reclaim", "relocation",
          "cookie_issued", "cookie_accepted", "cookie_rejected"]
LEFT_OUT = {"clk": "input", "scan_out": "output"}


class Refused(Exception):
    pass


def fail(message):
    raise Refused(message)


def parse_columns(line, key):
    words = line.split()
    if not words or words[0] != key:
        fail(f"dump header line '{key}' missing")
    columns = []
    for word in words[1:]:
        name, _, width = word.partition(":")
        if not width.isdigit():
            fail(f"dump header column '{word}' has no width")
        columns.append((name, int(width)))
    return columns


def field_ok(text, width):
    if width == 1:
        return text in ("0", "1")
    digits = math.ceil(width / 4)
    if len(text) != digits or not re.fullmatch(r"[0-9a-f]+", text):
        return False
    return int(text, 16) < (1 << width)


# Read the bench log of the workload run
def read_log(path):
    figures = {}
    test = None
    last = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            match = re.match(r"FIGURE (\w+) ([-\d.]+)$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            match = re.match(r"test (\w+), seed (\d+), clock period ([\d.]+) ns$", line)
            if match:
                test = match.groups()
            if line and not line.startswith("- "):
                last = line
    if last != "BENCH PASS":
        fail(f"{path} does not end in BENCH PASS")
    if test is None:
        fail(f"{path} names no test and seed")
    for name in ("workload_start_ns", "workload_end_ns", "lookup_mpps"):
        if name not in figures:
            fail(f"{path} has no FIGURE {name}")
    return test, figures


# Read the dump, every line checked
def read_dump(path, period_ns):
    with open(path) as stream:
        lines = stream.read().split("\n")
    if len(lines) < 4:
        fail(f"{path}: line {len(lines)}: the dump ends before its first edge")
    inputs = parse_columns(lines[0], "inputs")
    outputs = parse_columns(lines[1], "outputs")
    strobes = parse_columns(lines[2], "strobes")
    rows = []
    end = None
    for number, line in enumerate(lines[3:], start=4):
        if line == "" and number == len(lines):
            break
        if end is not None:
            fail(f"{path}: line {number}: text after the end line")
        match = re.fullmatch(r"end (\d+)", line)
        if match:
            end = int(match.group(1))
            continue
        parts = line.split(" | ")
        if len(parts) != 3:
            fail(f"{path}: line {number}: not three groups")
        head = parts[0].split()
        groups = [head[2:], parts[1].split(), parts[2].split()]
        if len(head) < 2 or not head[0].isdigit():
            fail(f"{path}: line {number}: no edge number")
        edge = int(head[0])
        time_ns = float(head[1])
        if edge != len(rows) + 1:
            fail(f"{path}: line {number}: edge {edge} follows edge {len(rows)}")
        if abs(time_ns - (edge - 0.5) * period_ns) > 0.002:
            fail(f"{path}: line {number}: edge {edge} at {time_ns} ns, not on the {period_ns} ns clock")
        for values, columns in zip(groups, (inputs, outputs, strobes)):
            if len(values) != len(columns):
                fail(f"{path}: line {number}: {len(values)} values for {len(columns)} columns")
            for text, (name, width) in zip(values, columns):
                if not field_ok(text, width):
                    fail(f"{path}: line {number}: '{text}' is no {width}-bit value of {name}")
        rows.append((edge, time_ns, groups[0], groups[1], groups[2]))
    if end is None:
        fail(f"{path}: line {len(lines)}: the dump has no end line, so the run did not finish")
    if end not in (len(rows), len(rows) + 1):
        fail(f"{path}: line {len(lines)}: end line counts {end} edges, the dump holds {len(rows)}")
    return inputs, outputs, strobes, rows


# Ports of the top level, from the RTL
def read_ports(path):
    ports = {}
    with open(path) as stream:
        text = stream.read()
    header = text[:text.index(");")]
    for direction, msb, name in re.findall(r"\b(input|output)\s+wire\s+(?:\[(\d+):0\]\s+)?(\w+)", header):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    if not ports:
        fail(f"{path}: no port read")
    return ports


def check_ports(ports, inputs, outputs):
    listed = {name: ("input", width) for name, width in inputs}
    listed.update({name: ("output", width) for name, width in outputs})
    for name, (direction, width) in ports.items():
        if LEFT_OUT.get(name) == direction:
            continue
        if listed.get(name) != (direction, width):
            fail(f"port {direction} {name} ({width} bits) is not in the dump as such")
    for name in listed:
        if name not in ports:
            fail(f"the dump lists {name}, which is no port of the top level")


# Activity that sign-off's power check read, by pin or port name
def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unread activity line: {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity read")
    return activity


def bit_name(name, width, bit):
    return name if width == 1 else f"{name}[{bit}]"


# Toggles and high fraction of every port bit over the window
def port_bits(columns, window, group):
    results = {}
    for index, (name, width) in enumerate(columns):
        values = [int(row[group][index], 16) for row in window]
        levels = [format(value, f"0{width}b") for value in values]
        changes = [format(a ^ b, f"0{width}b") for a, b in zip(values, values[1:])]
        highs = [column.count("1") for column in zip(*levels)]
        toggles = [column.count("1") for column in zip(*changes)]
        for position in range(width):
            bit = width - 1 - position
            results[bit_name(name, width, bit)] = (toggles[position], highs[position] / len(values))
    return results


def compare_activity(bits, activity, window_ns, cycles):
    compared = 0
    worst = (0.0, "")
    for name, (toggles, high) in bits.items():
        if name not in activity:
            fail(f"the activity file has no entry for port {name}")
        density, duty = activity[name]
        their_toggles = density * window_ns * 1e-9
        if abs(their_toggles - toggles) > 2.5 or abs(duty - high) > 2.5 / cycles:
            fail(f"port {name}: {toggles} toggles and high {high:.6f} in the vectors, "
                 f"{their_toggles:.1f} and {duty:.6f} in the activity file")
        worst = max(worst, (abs(their_toggles - toggles), name))
        compared += 1
    return compared, worst


def write_vectors(path, test, figures, inputs, outputs, window):
    start, end = figures["workload_start_ns"], figures["workload_end_ns"]
    with open(path, "w") as stream:
        stream.write(f"# generated by scripts/virus/write_vectors.py (make virus) from the bench run "
                     f"test={test[0]}, seed {test[1]}, clock period {test[2]} ns\n")
        stream.write(f"# Window: the {len(window)} rising edges of clk after {start} ns and up to {end} ns, "
                     f"the run's figures workload_start_ns and workload_end_ns.\n")
        stream.write("# Each line is one rising edge of clk, numbered from the start of the run. Inputs are the values "
                     "that the edge samples, outputs the values driven just before it, which the bench checked "
                     "against its model.\n")
        stream.write("# axi_aclk is the AXI clock's level after the edge. It toggles on every rising edge of clk, "
                     "so 1 marks an edge that is also a rising AXI edge.\n")
        stream.write("# jtag_tck runs free with a 20 ns period, asynchronous to clk, and is given as its level "
                     "at the falling edge of clk before the line's edge.\n")
        stream.write("# Values are hexadecimal, most significant bit first. scan_out is left out, because the "
                     "RTL ties it to 0 and the flow stitches the chains.\n")
        stream.write("# Widths: " + " ".join(f"{name}:{width}" for name, width in inputs + outputs) + "\n")
        stream.write("edge time_ns " + " ".join(name for name, _ in inputs) + " | "
                     + " ".join(name for name, _ in outputs) + "\n")
        for edge, time_ns, values_in, values_out, _ in window:
            stream.write(f"{edge} {time_ns:.3f} " + " ".join(values_in) + " | " + " ".join(values_out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the power-virus vectors and summary of the workload run")
    parser.add_argument("--log", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--report")
    args = parser.parse_args()

    # Bench log and dump
    test, figures = read_log(args.log)
    print(f"write_vectors: {args.log}: test {test[0]}, seed {test[1]}, "
          f"window {figures['workload_start_ns']} to {figures['workload_end_ns']} ns")
    inputs, outputs, strobes, rows = read_dump(args.dump, args.period_ns)
    print(f"write_vectors: {args.dump}: {len(rows)} edges, {len(inputs)} inputs, {len(outputs)} outputs, "
          f"{len(strobes)} strobes")
    check_ports(read_ports(args.rtl), inputs, outputs)

    # Edges of the window, as sign-off counts them
    start, end = figures["workload_start_ns"], figures["workload_end_ns"]
    window = [row for row in rows if start < row[1] <= end]
    window_ns = end - start
    expected = window_ns / args.period_ns
    if not window or abs(len(window) - expected) > 1:
        fail(f"the dump holds {len(window)} edges of the window, {expected:.1f} expected")
    if rows[0][1] > start or rows[-1][1] <= end:
        fail("the dump does not cover the whole window")
    print(f"write_vectors: {len(window)} edges in the window, {window_ns:.1f} ns")

    # Events in the window
    column = {name: index for index, (name, _) in enumerate(inputs)}
    out_column = {name: index for index, (name, _) in enumerate(outputs)}
    strobe = {name: index for index, (name, _) in enumerate(strobes)}

    def total(name):
        return sum(row[4][strobe[name]] == "1" for row in window)

    taken = sum(row[2][column["lookup_valid"]] == "1" and row[3][out_column["lookup_ready"]] == "1" for row in window)
    axi_rises = sum(row[2][column["axi_aclk"]] == "1" for row in window)
    counts = {name: total(f"count.{name}") for name in COUNTS}
    if counts["lookup"] == 0 or taken == 0:
        fail("no lookup in the window")

    # Macro accesses per core cycle
    cycles = len(window)
    macros = []
    for instance, cell, label in MACROS:
        if label == "bitmap":
            reads, writes = total("bitmap.read"), total("bitmap.write")
            pins = ("ren_in", "wen_in")
        else:
            enables = total(f"{label}.enable")
            writes = sum(row[4][strobe[f"{label}.enable"]] == "1" and row[4][strobe[f"{label}.write"]] == "1"
                         for row in window)
            reads = enables - writes
            pins = ("ce_in", None)
        macros.append((instance, cell, reads / cycles, writes / cycles, (reads + writes) / cycles, pins))

    # The activity that sign-off's power check read, against the vectors
    activity_lines = []
    if args.activity:
        if not args.report:
            fail("--activity needs --report, which holds the window of the sign-off run")
        with open(args.report) as stream:
            report = json.load(stream)
        theirs = (report["figures"].get("bench_workload_start_ns"), report["figures"].get("bench_workload_end_ns"))
        if theirs != (start, end):
            fail(f"sign-off's window {theirs} is not the window of this run ({start}, {end})")
        activity = read_activity(args.activity)
        compared_in, worst_in = compare_activity(port_bits(inputs, window, 2), activity, window_ns, cycles)
        compared_out, worst_out = compare_activity(port_bits(outputs, window, 3), activity, window_ns, cycles)
        worst = max(worst_in, worst_out)
        activity_lines.append(f"Activity file {args.activity}, window from {args.report}")
        activity_lines.append(f"Port activity: all {compared_in} input and {compared_out} output bits agree with "
                              f"the activity file "
                              f"(largest difference {worst[0]:.2f} toggles, on {worst[1]})")
        for index, (instance, *_rest, pins) in enumerate(macros):
            names = [f"{instance}.{pin}" for pin in pins if pin]
            for name in names:
                if name not in activity:
                    fail(f"the activity file has no entry for {name}")
            duties = sum(activity[name][1] for name in names)
            macros[index] = macros[index][:5] + (duties,)
        print(f"write_vectors: {activity_lines[1]}")

    write_vectors(args.vectors, test, figures, inputs, outputs, window)
    size = os.path.getsize(args.vectors)

    # Summary
    lines = [
        f"Power-virus window of the bench run test={test[0]}, seed {test[1]}, clock period {test[2]} ns",
        "",
        f"{'Window':34s} {start} to {end} ns",
        f"{'Length':34s} {window_ns:.1f} ns, {cycles} core cycles, {axi_rises} AXI cycles",
        f"{'Lookups taken':34s} {taken}",
        f"{'Lookup rate':34s} {taken * 1000.0 / window_ns:.2f} Mpps "
        f"(bench figure lookup_mpps {figures['lookup_mpps']:.2f} over its own window)",
        f"{'Lookups counted by the block':34s} {counts['lookup']}",
        f"{'Inserts':34s} {counts['insert']}",
        f"{'Cookies issued':34s} {counts['cookie_issued']}",
        f"{'Cookies accepted':34s} {counts['cookie_accepted']}",
        f"{'Cookies rejected':34s} {counts['cookie_rejected']}",
        f"{'Reclaims':34s} {counts['reclaim']}",
        f"{'Hits, misses, deletes, relocations':34s} {counts['hit']}, {counts['miss']}, {counts['delete']}, "
        f"{counts['relocation']}",
        f"{'Vectors':34s} {args.vectors}, {cycles} lines, {size / 1e6:.1f} MB",
        "",
        "Macro accesses per core cycle (reads and writes at the rising edge)",
        "",
    ]
    heading = f"{'Instance':42s} {'Cell':18s} {'Reads':>7s} {'Writes':>7s} {'Accesses':>9s}"
    if args.activity:
        heading += f" {'Enable high in sign-off activity':>34s}"
    lines += [heading, "-" * len(heading)]
    for instance, cell, reads, writes, accesses, extra in macros:
        line = f"{instance:42s} {cell:18s} {reads:7.4f} {writes:7.4f} {accesses:9.4f}"
        if args.activity:
            line += f" {extra:34.4f}"
        lines.append(line)
    lines.append(f"{'All eleven':42s} {'':18s} {sum(m[2] for m in macros):7.4f} {sum(m[3] for m in macros):7.4f} "
                 f"{sum(m[4] for m in macros):9.4f}")
    lines.append("")
    lines.append("The register file has separate read and write ports, so its accesses can reach 2 a cycle, "
                 "and its sign-off figure is the sum of both enables.")
    lines += [""] + activity_lines
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    print("\n".join(lines))
    print(f"write_vectors: PASS, {args.vectors} ({size} bytes) and {args.summary}")


if __name__ == "__main__":
    try:
        main()
    except (Refused, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"write_vectors: FAIL: {error}")
        sys.exit(1)
