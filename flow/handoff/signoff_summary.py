#!/usr/bin/env python3
"""Sign-off summary for the hand-off"""

import argparse
import csv
import json
import re
import shutil
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")
IR_FIELD = re.compile(r"^(Supply voltage|Worstcase IR drop)\s*:\s*(\S+)")


class SummaryError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise SummaryError(f"the sign-off run has no {path}")
    return path


def worst_path(report):
    """Worst slack of an OpenSTA path report, with its group and end points."""
    paths = []
    current = None
    for number, line in enumerate(need(report).read_text().splitlines(), 1):
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "end": None, "group": None}
        elif line.startswith("Endpoint: ") and current is not None:
            current["end"] = line.split()[1]
        elif line.startswith("Path Group: ") and current is not None:
            current["group"] = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            match = SLACK_LINE.match(line)
            if match is None or current is None or None in current.values():
                raise SummaryError(f"{report}:{number}: slack line outside a complete path: {line.strip()}")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    starts = sum(1 for line in report.read_text().splitlines() if line.startswith("Startpoint: "))
    if not paths:
        raise SummaryError(f"{report} holds no path")
    if starts != len(paths):
        raise SummaryError(f"{report}: {starts} paths start but {len(paths)} end in a slack")
    return min(paths, key=lambda path: path["slack"])


def worst_drop(signoff, net, supply):
    """Worst static drop of one net from its voltage file, checked against the analysis log."""
    log = {}
    for line in need(signoff / "ir" / f"{net}.log").read_text().splitlines():
        match = IR_FIELD.match(line)
        if match:
            log[match.group(1)] = match.group(2)
    for field in ("Supply voltage", "Worstcase IR drop"):
        if field not in log:
            raise SummaryError(f"ir/{net}.log has no '{field}' line")

    worst = None
    count = 0
    with open(need(signoff / "ir" / f"{net}.voltage.csv"), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SummaryError(f"ir/{net}.voltage.csv has an unknown header {header}")
        for row in rows:
            if len(row) != 6:
                raise SummaryError(f"ir/{net}.voltage.csv: unparsed row {row}")
            volts = float(row[5])
            drop = abs(float(log["Supply voltage"]) - volts)
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise SummaryError(f"ir/{net}.voltage.csv holds no node")

    # The log rounds to three digits
    logged = float(log["Worstcase IR drop"])
    if abs(worst[0] - logged) > 0.005 * logged + 1e-6:
        raise SummaryError(f"ir/{net}: the voltage file's worst drop {worst[0]:.6f} V differs from the log's {logged} V")
    drop, row = worst
    return {
        "net": net,
        "nodes": count,
        "drop_mv": drop * 1000.0,
        "drop_pct": 100.0 * drop / supply,
        "instance": row[0],
        "pin": row[1],
        "layer": row[2],
        "x": row[3],
        "y": row[4],
    }


def supply_volts(signoff, nets):
    for net in nets:
        for line in need(signoff / "ir" / f"{net}.log").read_text().splitlines():
            match = IR_FIELD.match(line)
            if match and match.group(1) == "Supply voltage" and float(match.group(2)) > 0:
                return float(match.group(2))
    raise SummaryError("no power net of the IR analysis has a supply voltage")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    args = parser.parse_args()
    signoff = args.signoff

    try:
        if not signoff.is_dir():
            raise SummaryError(f"no sign-off folder {signoff}")
        report = json.loads(need(signoff / "report.json").read_text())
        figures = report.get("figures", {})
        print(f"signoff-summary: reading {signoff} (verdict {report.get('verdict')})")

        # Worst path of each check, mode and corner
        rows = []
        for mode in args.modes:
            for corner in args.corners:
                for check in ("setup", "hold"):
                    report_file = signoff / "timing" / mode / corner / f"{check}.rpt"
                    path = worst_path(report_file)
                    figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                    if figure is None:
                        raise SummaryError(f"report.json has no figure {check}_slack_{mode}_{corner}_ns")
                    # The path reports carry four digits
                    if abs(figure - path["slack"]) > 0.00006:
                        raise SummaryError(f"{report_file}: worst slack {path['slack']} ns, but report.json gives {figure} ns")
                    copy = args.out_dir / "signoff" / "timing" / mode / corner / report_file.name
                    copy.parent.mkdir(parents=True, exist_ok=True)
                    shutil.copyfile(report_file, copy)
                    rows.append((mode, corner, check, path))
                    print(f"signoff-summary: {mode} {corner} {check} {path['slack']:.4f} ns at {path['end']}")

        # Worst drop of each supply net
        supply = supply_volts(signoff, args.nets)
        drops = []
        for net in args.nets:
            drop = worst_drop(signoff, net, supply)
            copy = args.out_dir / "signoff" / "ir" / f"{net}.log"
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(signoff / "ir" / f"{net}.log", copy)
            drops.append(drop)
            print(f"signoff-summary: {net} drops {drop['drop_mv']:.1f} mV at {drop['instance']} ({drop['layer']} {drop['x']}, {drop['y']})")
    except (SummaryError, OSError, ValueError) as error:
        print(f"SIGNOFF-SUMMARY FAIL: {error}")
        return 1

    lines = [
        f"Sign-off summary of {report.get('top', 'glassfish_ft')}",
        f"Sign-off folder: {signoff.resolve()}",
        f"Verdict: {report.get('verdict')} (signoff {report.get('version')})",
        "",
        "Worst path of each mode, corner and check, in ns, from timing/MODE/CORNER/setup.rpt and hold.rpt.",
        "Setup rows take every max path, recovery and set_max_delay included, and hold rows every min path.",
        "",
        f"{'mode':<6} {'corner':<6} {'check':<5} {'slack':>9}  {'group':<10} {'startpoint':<45} endpoint",
    ]
    for mode, corner, check, path in rows:
        lines.append(f"{mode:<6} {corner:<6} {check:<5} {path['slack']:>9.4f}  {path['group']:<10} {path['start']:<45} {path['end']}")
    lines += [
        "",
        f"Static IR drop of each net at a {supply:.2f} V supply, from ir/NET.voltage.csv and ir/NET.log.",
        "",
        f"{'net':<4} {'nodes':>7} {'drop mV':>8} {'drop %':>7}  {'instance':<40} {'pin':<4} {'layer':<5} {'x um':>9} {'y um':>9}",
    ]
    for drop in drops:
        lines.append(
            f"{drop['net']:<4} {drop['nodes']:>7} {drop['drop_mv']:>8.1f} {drop['drop_pct']:>7.2f}  "
            f"{drop['instance']:<40} {drop['pin']:<4} {drop['layer']:<5} {drop['x']:>9} {drop['y']:>9}"
        )
    lines += [
        "",
        "The path reports and the analysis logs are copied under signoff/.",
    ]
    summary = args.out_dir / "signoff_summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print(f"signoff-summary: wrote {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
