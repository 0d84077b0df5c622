#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import statistics
import sys
from pathlib import Path

from manifest import sha256

METALS = [f"M{index}" for index in range(1, 10)]
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])


class Check:
    def __init__(self):
        self.problems = []

    def fail(self, area, message):
        self.problems.append(f"{area}: {message}")
        print(f"FAIL {area}: {message}")

    def note(self, message):
        print(f"handoff-check: {message}")


def read_manifest(check, out_dir):
    """Header fields and file rows of MANIFEST.txt."""
    path = out_dir / "MANIFEST.txt"
    if not path.is_file():
        check.fail("manifest", f"no {path}")
        return {}, {}
    header, rows = {}, {}
    in_table = False
    for line in path.read_text().splitlines():
        if line.startswith("file ") and "sha256" in line:
            in_table = True
            continue
        if in_table:
            if not line.strip():
                in_table = False
                continue
            words = line.split(None, 4)
            if len(words) != 5 or not words[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
                check.fail("manifest", f"unparsed row: {line}")
                continue
            rows[words[0]] = {"bytes": int(words[1]), "sha256": words[2], "scope": words[3]}
        elif ":" in line:
            key, value = line.split(":", 1)
            header[key.strip()] = value.strip()
    return header, rows


def check_manifest(check, out_dir, header, rows, required):
    if not re.fullmatch(r"[0-9a-f]{40} (clean|dirty)", header.get("Commit", "")):
        check.fail("manifest", f"no commit line with a hash and clean or dirty: '{header.get('Commit', '')}'")
    if not header.get("Run"):
        check.fail("manifest", "no run named")
    for name in required:
        if name not in rows:
            check.fail("manifest", f"{name} is not listed")
    for name, row in rows.items():
        path = out_dir / name
        if not path.is_file():
            check.fail("manifest", f"{name} is listed but missing")
            continue
        if path.stat().st_size != row["bytes"]:
            check.fail("manifest", f"{name} has {path.stat().st_size} bytes, the manifest {row['bytes']}")
        elif sha256(path) != row["sha256"]:
            check.fail("manifest", f"{name} does not match its checksum")
    for path in sorted(out_dir.rglob("*")):
        name = path.relative_to(out_dir).as_posix()
        if path.is_file() and name != "MANIFEST.txt" and name.split("/")[0] != "work" and name not in rows:
            check.fail("manifest", f"{name} is not listed")
    check.note(f"manifest lists {len(rows)} files, run {header.get('Run')}, commit {header.get('Commit', '')[:12]}")


def verilog_ports(check, path, design):
    """Bit names of every port of the design's module."""
    if not path.is_file():
        check.fail("verilog", f"no {path.name}")
        return None
    text = path.read_text()
    module = re.search(rf"^module {re.escape(design)} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        check.fail("verilog", f"{path.name} has no complete module {design}")
        return None
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                module.group(2), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    listed = [word.strip() for word in module.group(1).split(",")]
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if set(listed) != declared:
        check.fail("verilog", f"{path.name}: the port list and the declarations of {design} differ")
    return ports


def check_lef(check, path, design, ports):
    if not path.is_file():
        check.fail("lef", f"no {path.name}")
        return
    pins = {}
    obstructions = set()
    pin = None
    in_obs = False
    layer = None
    in_macro = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == design
        elif not in_macro:
            continue
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"use": None, "shapes": {}})
            layer = None
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin is not None and layer is not None:
            pin["shapes"][layer] = pin["shapes"].get(layer, 0) + 1
        elif words[0] == "END" and len(words) == 2 and words[1] == design:
            in_macro = False
    if not pins:
        check.fail("lef", f"{path.name} has no macro {design} with pins")
        return

    # Signal pins
    if ports is not None:
        missing = [port for port in ports if port not in pins]
        shapeless = [port for port in ports if port in pins and not pins[port]["shapes"]]
        extra = [name for name in pins if name not in ports and name not in ("VDD", "VSS")]
        if missing:
            check.fail("lef", f"{len(missing)} ports are no PIN, the first {missing[0]}")
        if shapeless:
            check.fail("lef", f"{len(shapeless)} PINs have no shape, the first {shapeless[0]}")
        if extra:
            check.fail("lef", f"{len(extra)} PINs are no port of the netlist, the first {extra[0]}")

    # Supplies on M9, where the bumps land
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins:
            check.fail("lef", f"{net} is not a PIN")
            continue
        if pins[net]["use"] != use:
            check.fail("lef", f"{net} is USE {pins[net]['use']}, not {use}")
        if not pins[net]["shapes"].get("M9"):
            check.fail("lef", f"{net} has no shape on M9")

    missing_obs = [metal for metal in METALS if metal not in obstructions]
    if missing_obs:
        check.fail("lef", f"no obstruction on {', '.join(missing_obs)}")
    supply = {net: pins.get(net, {}).get("shapes", {}).get("M9", 0) for net in ("VDD", "VSS")}
    check.note(f"LEF has {len(pins)} PINs, VDD {supply['VDD']} and VSS {supply['VSS']} shapes on M9, "
               f"obstructions on {len(obstructions & set(METALS))} of M1 to M9")


def liberty_arcs(check, path, design, ports):
    """Nominal voltage and the first clock-to-output delay of every output pin."""
    if not path.is_file():
        check.fail("liberty", f"no {path.name}")
        return None
    text = path.read_text()
    if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(design)}"?\s*\)', text, re.M):
        check.fail("liberty", f"{path.name} has no cell {design}")
        return None
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    if ports is not None:
        missing = [port for port in ports if port not in pins]
        if missing:
            check.fail("liberty", f"{path.name}: {len(missing)} ports have no pin, the first {missing[0]}")

    arcs = {}
    pin = timing = None
    expect_values = False
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin, timing = match.group(1), None
        elif stripped.startswith("timing()"):
            timing = {}
        elif timing is not None and stripped.startswith("related_pin"):
            timing["related"] = stripped.split('"')[1]
        elif timing is not None and stripped.startswith("timing_type"):
            timing["type"] = stripped.split(":")[1].strip(" ;")
        elif timing is not None and stripped.startswith("cell_rise("):
            expect_values = True
        elif expect_values and stripped.startswith("values("):
            expect_values = False
            first = float(stripped.split('"')[1].split(",")[0])
            if timing.get("type") in ("rising_edge", "falling_edge") and pin not in arcs:
                arcs[pin] = (timing.get("related"), first)
    if not arcs:
        check.fail("liberty", f"{path.name} has no clock-to-output arc")
    return (float(voltage.group(1)) if voltage else None), arcs


def check_liberty(check, out_dir, design, corners, ports):
    models = {}
    for corner in corners:
        found = liberty_arcs(check, out_dir / f"{design}_{corner}.lib", design, ports)
        if found is not None:
            models[corner] = found
    if len(models) != len(corners):
        return

    # Slower corners come first, so every clock-to-output delay must fall from one to the next
    common = set.intersection(*(set(arcs) for _, arcs in models.values()))
    if not common:
        check.fail("liberty", "no output has a clock-to-output arc at every corner")
        return
    for slow, fast in zip(corners, corners[1:]):
        inverted = [pin for pin in sorted(common) if models[slow][1][pin][1] <= models[fast][1][pin][1]]
        if inverted:
            pin = inverted[0]
            check.fail("liberty", f"{len(inverted)} outputs are not slower at {slow} than at {fast}, "
                       f"the first {pin} ({models[slow][1][pin][1]:.1f} against {models[fast][1][pin][1]:.1f} ps)")
        if models[slow][0] is None or models[fast][0] is None or models[slow][0] >= models[fast][0]:
            check.fail("liberty", f"nominal voltage {models[slow][0]} at {slow} is not below {models[fast][0]} at {fast}")
    medians = ", ".join(f"{corner} {statistics.median(models[corner][1][pin][1] for pin in common):.1f} ps"
                        for corner in corners)
    check.note(f"Liberty: {len(common)} clock-to-output arcs at every corner, median at the smallest load {medians}")
    sample = "result_valid" if "result_valid" in common else sorted(common)[0]
    check.note(f"Liberty: {sample} after {models[corners[0]][1][sample][0]}: " +
               ", ".join(f"{corner} {models[corner][1][sample][1]:.1f} ps" for corner in corners))


def check_netlists(check, out_dir, design, ports):
    power = verilog_ports(check, out_dir / f"{design}_pg.v", design)
    if ports is None or power is None:
        return
    if any(net in ports for net in ("VDD", "VSS")):
        check.fail("verilog", f"{design}.v has supply ports")
    if set(power) - set(ports) != {"VDD", "VSS"}:
        check.fail("verilog", f"{design}_pg.v has ports {sorted(set(power) ^ set(ports))} beyond or short of VDD and VSS")
    check.note(f"netlists: {len(ports)} port bits, VDD and VSS in the supply netlist")


def check_spef(check, out_dir, design, corners, rows):
    digests = set()
    scanned = {}
    for corner in corners:
        path = out_dir / f"{design}_{corner}.spef"
        if not path.is_file():
            check.fail("spef", f"no {path.name}")
            continue

        # Linked names of one file are read once
        inode = (path.stat().st_dev, path.stat().st_ino)
        if inode not in scanned:
            nets = 0
            named = False
            with open(path) as handle:
                for line in handle:
                    if line.startswith("*D_NET "):
                        nets += 1
                    elif line.startswith("*DESIGN ") and line.split('"')[1] == design:
                        named = True
            scanned[inode] = (nets, named)
        nets, named = scanned[inode]
        if not named:
            check.fail("spef", f"{path.name} is not of {design}")
        if nets == 0:
            check.fail("spef", f"{path.name} holds no net")
        digests.add(rows.get(path.name, {}).get("sha256"))
        check.note(f"SPEF {corner}: {nets} nets")
    if len(digests) > 1:
        check.fail("spef", "the corners' SPEF files differ, but the manifest states one extraction")


def check_sdc(check, out_dir, design, modes):
    for mode in modes:
        path = out_dir / f"{design}_{mode}.sdc"
        if not path.is_file():
            check.fail("sdc", f"no {path.name}")
            continue
        text = path.read_text()
        scan = "1" if mode == "shift" else "0"
        if not re.search(r"^create_clock -name core_clk ", text, re.M):
            check.fail("sdc", f"{path.name} creates no core_clk")
        if not re.search(rf"^set_case_analysis {scan} \[get_ports {{scan_mode}}\]", text, re.M):
            check.fail("sdc", f"{path.name} does not hold scan_mode at {scan}")
        if "set_driving_cell" in text:
            check.fail("sdc", f"{path.name} sets a driving cell, which the timing sessions did not read")
    check.note(f"SDC: {len(modes)} modes")


def check_gds(check, out_dir, design, header):
    path = out_dir / f"{design}.gds"
    if not path.is_file():
        check.fail("gds", f"no {path.name}")
        return
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            check.fail("gds", f"{path.name} does not begin with a GDSII header")
    source = header.get("Layout", "").rsplit(" sha256 ", 1)
    if len(source) != 2 or sha256(path) != source[1]:
        check.fail("gds", f"{path.name} is no copy of the layout named in the manifest")
    check.note(f"GDS: {path.stat().st_size} bytes")


def check_summary(check, out_dir, modes, corners, nets):
    path = out_dir / "signoff_summary.txt"
    if not path.is_file():
        check.fail("summary", f"no {path.name}")
        return
    lines = path.read_text().splitlines()
    for mode in modes:
        for corner in corners:
            for side in ("setup", "hold"):
                if not any(line.split()[:3] == [mode, corner, side] for line in lines if line.strip()):
                    check.fail("summary", f"no {side} row for {mode} at {corner}")
    for net in nets:
        if not any(line.split()[:1] == [net] and len(line.split()) == 9 for line in lines):
            check.fail("summary", f"no drop row for {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    args = parser.parse_args()
    design, out_dir = args.design, args.out_dir
    check = Check()
    check.note(f"checking {out_dir}")

    required = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_pg.v", "signoff_summary.txt"]
    required += [f"{design}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    required += [f"{design}_{mode}.sdc" for mode in args.modes]

    try:
        header, rows = read_manifest(check, out_dir)
        check_manifest(check, out_dir, header, rows, required)
        ports = verilog_ports(check, out_dir / f"{design}.v", design)
        check_netlists(check, out_dir, design, ports)
        check_lef(check, out_dir / f"{design}.lef", design, ports)
        check_liberty(check, out_dir, design, args.corners, ports)
        check_spef(check, out_dir, design, args.corners, rows)
        check_sdc(check, out_dir, design, args.modes)
        check_gds(check, out_dir, design, header)
        check_summary(check, out_dir, args.modes, args.corners, args.nets)
    except Exception as error:
        check.fail("check", f"stopped on {type(error).__name__}: {error}")

    if check.problems:
        count = len(check.problems)
        print(f"HANDOFF-CHECK FAIL: {count} problem{'s' if count > 1 else ''} in {out_dir}")
        return 1
    print(f"HANDOFF-CHECK PASS: {len(required)} views in {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
