#!/usr/bin/env python3
# Harness of the reset proof

import argparse
import json
import os
import pathlib
import re

# Registers that may still differ between the two copies when a reset starts,
# which are the stage data that the pipeline loads on advance_even and what is
# loaded from it while its stage is empty. Every other register must match at
# each reset cycle after the first, and all of them must match once the core
# has been out of reset for FLUSH cycles.
STALE = [
    r"u_lookup_stages\.[bcde]_(tuple|class|tag|index|alt_index|fingerprint|table_backend)$",
    r"u_slot_match\.(word|flags)_[68]_[01]$",
    r"u_slot_match\.equal_8$",
    r"u_key_store\.pointers$",
    r"u_key_store\.channel\[\d\]\.(part_[01]|key)$",
    r"u_table_update\.f_(?!valid$).*",
    r"u_table_update\.(location|match_early|previous_early|broadcast_here)$",
    r"u_table_update\.queue_(bucket|slot|value|kind|history|frees|freed|word)(\[\d\])?$",
    r"u_table_update\.merged_(value|history)(\[\d\])?$",
    r"u_free_list\.queue(\[\d\])?$",
    r"u_table_update\.(write_data|release_pointer)_[01]$",
]

RAM_PIN = re.compile(r"(.*\.u_ram)\.(ce_in|we_in|addr_in|wd_in|ren_in|raddr_in|wen_in|waddr_in|wdata_in|wmask_in)$")


def stale(register):
    return any(re.match(pattern, register) for pattern in STALE)


class Copy:
    """One copy of the cut design, with a load path on each register"""

    def __init__(self, path):
        design = json.load(open(path))
        self.design = design
        self.module = design["modules"]["glassfish_ft"]
        self.reset = []
        self.loaded = []
        cells = self.module["cells"]
        nets = self.module["netnames"]
        ports = self.module["ports"]

        # Number new nets above every number in use
        used = [b for n in nets.values() for b in n["bits"] if isinstance(b, int)]
        used += [b for c in cells.values() for v in c["connections"].values() for b in v if isinstance(b, int)]
        self.next_bit = max(used) + 1

        # Name each register after a net of its own module where one exists
        self.owners = {}
        self.bit_name = {}
        ranked = sorted(nets.items(), key=lambda item: (item[0].startswith("$") or bool(item[1].get("hide_name")),
                                                        not item[0].startswith("u_"), item[0].count("."),
                                                        len(item[0]), item[0]))
        for net_name, net in ranked:
            self.owners.setdefault(tuple(net["bits"]), []).append(net_name)
            for index, bit in enumerate(net["bits"]):
                self.bit_name.setdefault(bit, (net_name, index))

        # Map each bit to its driver, to find the registers that core_reset clears
        self.driver = {}
        for cell in cells.values():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.driver[bit] = cell
        self.core_reset = ports["u_core_reset.reset"]["bits"][0]

        # Refuse registers in any other form, which would escape the load and the checks
        others = sorted({c["type"] for c in cells.values()
                         if re.search(r"dff|dlatch|\$ff|\$mem|\$sr", c["type"]) and c["type"] not in ("$dff", "$sdff")})
        if others:
            raise SystemExit("reset_harness: %s holds cells of type %s" % (path, ", ".join(others)))

        load = self.bits(1)
        ports["formal_load"] = {"direction": "input", "bits": load}
        for cell in list(cells.values()):
            if cell["type"] in ("$dff", "$sdff"):
                self.add_load(cell, load)

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def register_name(self, cell):
        q = cell["connections"]["Q"]
        source = cell["attributes"].get("src", "").split(":")[0]
        prefix = "u_" + pathlib.Path(source).stem + "."
        owned = [n for n in self.owners.get(tuple(q), []) if n.startswith(prefix)]
        if owned:
            return owned[0]
        if tuple(q) in self.owners:
            return self.owners[tuple(q)][0]
        net_name, index = self.bit_name[q[0]]
        return "%s[%d+:%d]" % (net_name, index, len(q))

    def cleared_by_core_reset(self, cell):
        if int(cell["parameters"].get("SRST_POLARITY", "1"), 2) != 1:
            return False
        return self.or_of_core_reset(cell["connections"]["SRST"][0], 4)

    def or_of_core_reset(self, bit, depth):
        if bit == self.core_reset:
            return True
        source = self.driver.get(bit)
        if depth == 0 or not source or source["type"] not in ("$or", "$logic_or", "$reduce_or", "$_OR_"):
            return False
        inputs = source["connections"].get("A", []) + source["connections"].get("B", [])
        return any(self.or_of_core_reset(b, depth - 1) for b in inputs)

    def mux(self, name, a, b, select, width):
        y = self.bits(width)
        self.module["cells"][name] = {
            "hide_name": 0, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": format(width, "032b")},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": a, "B": b, "S": select, "Y": y},
        }
        return y

    def add_load(self, cell, load):
        ports = self.module["ports"]
        q = cell["connections"]["Q"]
        d = cell["connections"]["D"]
        width = len(q)
        register = self.register_name(cell)
        if "formal_state." + register in ports:
            raise SystemExit("reset_harness: two registers are named %s" % register)
        ports["formal_state." + register] = {"direction": "output", "bits": q}

        # Keep the reset of a register that core_reset clears
        # The harness holds core_reset high in the first cycle instead of
        # loading such a register.
        if cell["type"] == "$sdff" and self.cleared_by_core_reset(cell):
            self.reset.append(register)
            return

        # Turn other synchronous clears into a mux in front of the load
        if cell["type"] == "$sdff":
            value = cell["parameters"]["SRST_VALUE"][::-1].ljust(width, "0")[:width]
            value = [bit if bit in "01" else "0" for bit in value]
            active_high = int(cell["parameters"].get("SRST_POLARITY", "1"), 2) == 1
            a, b = (d, value) if active_high else (value, d)
            d = self.mux("formal_clear." + register, a, b, cell["connections"]["SRST"], width)
            cell["type"] = "$dff"
            for key in ("SRST_POLARITY", "SRST_VALUE"):
                cell["parameters"].pop(key)
            cell["connections"].pop("SRST")
            cell["port_directions"].pop("SRST")

        value = self.bits(width)
        ports["formal_value." + register] = {"direction": "input", "bits": value}
        cell["connections"]["D"] = self.mux("formal_load." + register, d, value, load, width)
        self.loaded.append(register)


def escaped(name):
    return "\\" + name + " "


def local(name, side):
    return side + "_" + re.sub(r"[^A-Za-z0-9]", "_", name)


def main():
    parser = argparse.ArgumentParser(description="Add load paths to both copies and write the harness")
    parser.add_argument("gold", type=pathlib.Path)
    parser.add_argument("gate", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--flush", type=int, required=True)
    parser.add_argument("--timeout", type=int, default=1700)
    args = parser.parse_args()

    copies = {"gold": Copy(args.gold), "gate": Copy(args.gate)}
    ports = {side: copy.module["ports"] for side, copy in copies.items()}

    def port_names(side, predicate):
        return sorted(n for n, p in ports[side].items() if predicate(n, p))

    shared = port_names("gold", lambda n, p: p["direction"] == "input" and not n.startswith("formal_"))
    outputs = port_names("gold", lambda n, p: p["direction"] == "output" and not n.startswith("formal_"))
    registers = sorted(n[len("formal_state."):] for n in ports["gold"] if n.startswith("formal_state."))
    loaded = {side: set(copy.loaded) for side, copy in copies.items()}
    if shared != port_names("gate", lambda n, p: p["direction"] == "input" and not n.startswith("formal_")):
        raise SystemExit("reset_harness: the copies have different inputs")
    if outputs != port_names("gate", lambda n, p: p["direction"] == "output" and not n.startswith("formal_")):
        raise SystemExit("reset_harness: the copies have different outputs")
    if registers != sorted(n[len("formal_state."):] for n in ports["gate"] if n.startswith("formal_state.")):
        raise SystemExit("reset_harness: the copies have different registers")

    # Take a register that only one copy clears on core_reset as the mutation
    mutated = sorted(loaded["gold"] ^ loaded["gate"])
    own = {side: {r for r in loaded[side] if stale(r) or r in mutated} for side in copies}

    def width(name, side="gold"):
        return len(ports[side][name]["bits"])

    def value_name(register, side):
        return ("value_%s_" % side if register in own[side] else "value_") + re.sub(r"[^A-Za-z0-9]", "_", register)

    # Write both copies as one design
    design = copies["gold"].design
    design["modules"] = {side: copy.module for side, copy in copies.items()}
    args.out.mkdir(parents=True, exist_ok=True)
    json.dump(design, open(args.out / "copies.json", "w"))

    # Declare the shared inputs and the load values
    lines = ["// Generated by tests/mutants/reset_harness.py from the cut design; do not edit", "",
             "module reset_harness ("]
    declarations = ["    input wire [%d:0] %s" % (width(n) - 1, escaped(n)) for n in shared]
    values = {}
    for side in copies:
        for register in loaded[side]:
            values[value_name(register, side)] = width("formal_value." + register, side)
    declarations += ["    input wire [%d:0] %s" % (w - 1, n) for n, w in sorted(values.items())]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("""
    // AGAIN = 0 runs the flush; AGAIN = n raises core_reset again in cycles n and n + 1
    parameter AGAIN = 0;
    localparam FLUSH = %d;

    reg [7:0] step = 8'd0;
    wire load = step == 8'd0;
    always @(posedge \\clk ) begin
        if (step != 8'd255) step <= step + 8'd1;
    end

    // Reset in the first two cycles and, if asked, in two later ones
    // The pattern is a constant in every cycle, so the solver propagates it
    // through both copies.
    wire core_reset = step <= 8'd1 || (AGAIN != 0 && step >= AGAIN && step <= AGAIN + 1);
    wire compare = AGAIN == 0 ? step >= 8'd1 : step >= AGAIN && step <= AGAIN + 1;
    wire anchor = AGAIN == 0 ? step == 8'd1 : step == AGAIN + 1;
    wire flushed = AGAIN == 0 && step == FLUSH + 2;
""" % args.flush)

    # Instantiate both copies
    for side in copies:
        for name in outputs:
            lines.append("    wire [%d:0] %s;" % (width(name, side) - 1, local(name, side)))
        for register in registers:
            lines.append("    wire [%d:0] %s;" % (width("formal_state." + register, side) - 1,
                                                  local("state." + register, side)))
        connections = ["        .%s(%s)" % (escaped(n), "core_reset" if n == "u_core_reset.reset" else escaped(n))
                       for n in shared]
        connections.append("        .%s(load)" % escaped("formal_load"))
        connections += ["        .%s(%s)" % (escaped("formal_value." + r), value_name(r, side)) for r in sorted(loaded[side])]
        connections += ["        .%s(%s)" % (escaped(n), local(n, side)) for n in outputs]
        connections += ["        .%s(%s)" % (escaped("formal_state." + r), local("state." + r, side)) for r in registers]
        lines.append("    %s u_%s (\n%s\n    );\n" % (side, side, ",\n".join(connections)))

    def equal(name):
        return "(%s == %s)" % (local(name, "gold"), local(name, "gate"))

    lines.append("    always @* begin")

    # Compare the outputs and box pins from the anchor on
    # A macro's address counts only when it is enabled, and its write data
    # only when it is written.
    lines.append("        if (compare) begin")
    rams = {}
    for name in outputs:
        match = RAM_PIN.match(name)
        if match:
            rams.setdefault(match.group(1), {})[match.group(2)] = name
        else:
            lines.append("            assert %s;" % equal(name))
    for ram, pins in sorted(rams.items()):
        gold = {pin: local(net, "gold") for pin, net in pins.items()}
        if "ce_in" in pins:
            lines.append("            assert %s;" % equal(pins["ce_in"]))
            lines.append("            if (%s) assert (%s && %s);" % (gold["ce_in"], equal(pins["we_in"]), equal(pins["addr_in"])))
            lines.append("            if (%s && %s) assert %s;" % (gold["ce_in"], gold["we_in"], equal(pins["wd_in"])))
        else:
            lines.append("            assert (%s && %s);" % (equal(pins["ren_in"]), equal(pins["wen_in"])))
            lines.append("            if (%s) assert %s;" % (gold["ren_in"], equal(pins["raddr_in"])))
            lines.append("            if (%s) assert (%s && %s && %s);" % (gold["wen_in"], equal(pins["waddr_in"]),
                                                                         equal(pins["wdata_in"]), equal(pins["wmask_in"])))
    lines.append("        end")

    # Compare the registers at the second reset cycle, the next anchor
    anchored = [r for r in registers if not stale(r) and r not in mutated]
    lines.append("        if (anchor) begin")
    lines += ["            assert %s;" % equal("state." + r) for r in anchored]
    lines.append("        end")

    # Compare all registers after FLUSH cycles out of reset
    lines.append("        if (flushed) begin")
    lines += ["            assert %s;" % equal("state." + r) for r in registers]
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    (args.out / "harness.sv").write_text("\n".join(lines) + "\n")

    # Write one bounded run for the flush and one for each cycle in which a
    # second reset can start before the flush ends
    agains = range(2, args.flush + 2)
    tasks = ["flush"] + ["again_%d" % n for n in agains]
    sby = ["# Generated by tests/mutants/reset_harness.py; do not edit", "", "[tasks]"] + tasks + ["", "[options]", "mode bmc"]
    sby.append("flush: depth %d" % (args.flush + 3))
    sby += ["again_%d: depth %d" % (n, n + 2) for n in agains]
    sby += ["timeout %d" % args.timeout, "", "[engines]", "abc bmc3", "", "[script]", "read_json copies.json",
            "read_verilog -formal harness.sv"]
    sby += ["again_%d: chparam -set AGAIN %d reset_harness" % (n, n) for n in agains]
    sby += ["prep -top reset_harness", "", "[files]",
            "copies.json %s" % os.path.abspath(args.out / "copies.json"),
            "harness.sv %s" % os.path.abspath(args.out / "harness.sv")]
    (args.out / "proof.sby").write_text("\n".join(sby) + "\n")

    print("reset_harness: %d shared inputs, %d compared outputs, %d macros, %d registers (%d cleared by core_reset, %d stale)"
          % (len(shared), len(outputs), len(rams), len(registers), len(copies["gold"].reset),
             sum(1 for r in registers if stale(r))))
    print("reset_harness: mutated registers: %s" % (", ".join(mutated) or "none"))


if __name__ == "__main__":
    main()
