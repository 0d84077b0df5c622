#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import json
import re
import sys
import time
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name, design, corners, modes):
    """Scope and view of each file that make handoff writes."""
    views = {
        f"{design}.gds": ("-", "merged layout (GDS), a copy of the flow's 6_final.gds"),
        f"{design}.lef": ("-", "abstract (LEF): signal pins, VDD and VSS on M9, obstructions over every used layer"),
        f"{design}.v": ("-", "netlist (Verilog) without supply pins, taps, fill and decap"),
        f"{design}_pg.v": ("-", "netlist (Verilog) with supply pins and every cell"),
        "signoff_summary.txt": ("all", "sign-off summary: worst paths and worst drop"),
    }
    for corner in corners:
        views[f"{design}_{corner}.lib"] = (f"{corner}/func", "timing model (Liberty)")
        views[f"{design}_{corner}.spef"] = (corner, "parasitics (SPEF), the single extraction")
    for mode in modes:
        views[f"{design}_{mode}.sdc"] = (mode, "constraints (SDC) as read by the timing sessions")
    if name in views:
        return views[name]
    parts = Path(name).parts
    if parts[:2] == ("signoff", "timing") and len(parts) == 5:
        return (f"{parts[3]}/{parts[2]}", f"sign-off {Path(parts[4]).stem} paths (copy)")
    if parts[:2] == ("signoff", "ir") and len(parts) == 3:
        return (Path(parts[2]).stem, "sign-off IR analysis log (copy)")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit-file", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    out_dir = args.out_dir

    if not args.run.strip():
        print("MANIFEST FAIL: no run named")
        return 1
    noted = args.commit_file.read_text().strip() if args.commit_file.is_file() else ""
    if not re.fullmatch(r"[0-9a-f]{40} (clean|dirty)", noted):
        print(f"MANIFEST FAIL: no commit noted in {args.commit_file}")
        return 1
    commit, state = noted.split()

    # Sources of the views
    sources = []
    for name in ("6_final.odb", "6_final.gds", "6_final.sdc"):
        path = args.results / name
        if not path.is_file():
            print(f"MANIFEST FAIL: no {path}")
            return 1
        print(f"manifest: hashing {path}")
        sources.append((path.resolve(), sha256(path)))
    verdict = json.loads((args.signoff / "report.json").read_text()).get("verdict")

    # Every file of the hand-off except the scratch folder
    rows = []
    for path in sorted(out_dir.rglob("*")):
        name = path.relative_to(out_dir).as_posix()
        if name == "MANIFEST.txt" or name.split("/")[0] == "work" or path.is_dir():
            continue
        found = describe(name, args.design, args.corners, args.modes)
        if found is None:
            print(f"MANIFEST FAIL: {name} is no view of the hand-off")
            return 1
        print(f"manifest: hashing {name}")
        rows.append((name, path.stat().st_size, sha256(path), *found))

    width = max(len(row[0]) for row in rows)
    lines = [
        f"Hand-off views of {args.design}",
        "",
        f"Run: {args.run}",
        f"Commit: {commit} {state}",
        f"Database: {sources[0][0]} sha256 {sources[0][1]}",
        f"Layout: {sources[1][0]} sha256 {sources[1][1]}",
        f"Flow constraints: {sources[2][0]} sha256 {sources[2][1]}",
        f"Sign-off: {args.signoff.resolve()} verdict {verdict}",
        f"Written: {time.strftime('%Y-%m-%d %H:%M %Z')} by make handoff (flow/handoff/manifest.py)",
        "",
        f"{'file':<{width}} {'bytes':>10} {'sha256':<64} {'scope':<9} view",
    ]
    for name, size, digest, scope, view in rows:
        lines.append(f"{name:<{width}} {size:>10} {digest:<64} {scope:<9} {view}")
    lines += [
        "",
        "The commit is that of the checkout that wrote the views; the database comes from the run named above.",
        "The kit's extraction rules have a single corner. The SPEF files of all corners are therefore one and the",
        "same extraction of the routed database with those rules, written once and linked under each corner's",
        "name, and their checksums are equal.",
        "Each Liberty model was written in an OpenROAD session that had loaded only its own corner's cell",
        "Liberty and the SRAMs' single typical view, with the extracted parasitics and propagated clocks, from",
        "the func mode's constraints without set_driving_cell, so no driver delay is counted into the arcs.",
        "write_timing_model leaves out the constraints' derates (5% on cells and nets, 10% on the SRAMs,",
        "which have only a typical view), so the arcs carry none and the top must apply them.",
        f"The SDC files are the mode constraints as OpenSTA read them at {args.corners[0]}, also without",
        f"set_driving_cell. Port budgets name a register nearest the mean clock arrival at {args.corners[0]} as",
        "reference pin. Times are in ps and capacitances in fF in the Liberty and SDC files.",
    ]
    (out_dir / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: wrote {out_dir / 'MANIFEST.txt'} with {len(rows)} files, commit {commit[:12]} {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
