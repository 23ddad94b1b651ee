#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift_sim.py: shift a pattern through every scan chain
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

from own_pending import ROOT, judge

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def cell_outputs():
    outputs = {}
    for name in sorted(os.listdir(CELL_MODELS)):
        if not name.startswith("asap7sc7p5t_"):
            continue
        text = open(os.path.join(CELL_MODELS, name)).read()
        for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, re.S):
            cell = CELL_SUFFIX.sub("", body.split()[0].split("(")[0])
            pins = set()
            for group in re.findall(r"\boutput\s+([^;]+);", body):
                pins.update(pin.strip() for pin in group.split(","))
            outputs[cell] = pins
    return outputs


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise RuntimeError(f"module {top} not found in {path}")
    ports, instances, assigns = {}, [], []
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$",
                               statement, re.S)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                ports[name.strip()] = (direction, int(msb or 0), int(lsb or 0), msb is not None)
            continue
        if not statement or statement.startswith(("wire", "reg", "supply")):
            continue
        if statement.startswith("assign"):
            target, source = statement[6:].split("=", 1)
            assigns.append((target.strip(), source.strip()))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise RuntimeError(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", body)}
        instances.append((cell, name.strip(), pins))
    return ports, instances, assigns


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, ports, instances, assigns, outputs):
        self.ports = ports
        self.cells = {name: (CELL_SUFFIX.sub("", cell), pins) for cell, name, pins in instances}
        self.drivers = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.drivers[net] = (name, pin)
        for target, source in assigns:
            self.drivers[target] = ("assign", source)

    def driver(self, net):
        if net in self.drivers:
            return self.drivers[net]
        base = net.split("[")[0]
        if base in self.ports and self.ports[base][0] == "input":
            return ("port", net)
        raise RuntimeError(f"net {net} has no driver")

    def clock_root(self, net):
        inverted = 0
        for _ in range(200):
            name, pin = self.driver(net)
            if name == "port":
                return pin, inverted
            if name == "assign":
                net = pin
                continue
            cell, pins = self.cells[name]
            if PASS_THROUGH.match(cell):
                net = pins["A"]
            elif INVERTING.match(cell):
                net, inverted = pins["A"], inverted ^ 1
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                raise RuntimeError(f"clock net {net} is driven by {cell} {name}")
        raise RuntimeError(f"clock net {net} does not reach a port")

    def trace(self, chain):
        """Walk from scan_out back to scan_in; return flops, inversions and clock roots."""
        net, flops, inversions, roots, seen = f"scan_out[{chain}]", [], 0, set(), set()
        while True:
            if net in seen:
                raise RuntimeError(f"chain {chain} loops at net {net}")
            seen.add(net)
            name, pin = self.driver(net)
            if name == "port":
                if pin != f"scan_in[{chain}]":
                    raise RuntimeError(f"chain {chain} starts at port {pin}")
                return flops, inversions, roots
            if name == "assign":
                net = pin
                continue
            cell, pins = self.cells[name]
            if PASS_THROUGH.match(cell):
                net = pins["A"]
            elif INVERTING.match(cell):
                net, inversions = pins["A"], inversions + 1
            elif SCAN_FLOP.match(cell):
                flops.append(name)
                inversions += 1
                roots.add((self.clock_root(pins["CLK"]), cell.startswith("SDFL")))
                net = pins["SI"]
            elif LATCH.match(cell):
                net = pins["D"]
            else:
                raise RuntimeError(f"chain {chain} passes through {cell} {name}")


# ------------------------------------------------------------------------------
# Simulation inputs
# ------------------------------------------------------------------------------

def write_cell_models(work, flavours):
    """Copy the kit's models once per threshold flavour, ready for Icarus."""
    paths = []
    for flavour in sorted(flavours):
        text = ""
        for name in sorted(os.listdir(CELL_MODELS)):
            if name.startswith("asap7sc7p5t_") or name == "empty.v":
                text += open(os.path.join(CELL_MODELS, name)).read() + "\n"
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)

        # Icarus cannot take the kit's edge-sensitive ifnone paths, so the specify
        # blocks go and each delayed_ copy of an input is driven straight from it
        def drive_delayed(match):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
            wires = sorted({wire for wire in re.findall(r"\bdelayed_(\w+)", body)
                            if not wire.endswith("__bar")})
            assigns = "".join(f"\tassign delayed_{wire} = {wire};\n" for wire in wires)
            return body.replace("endmodule", assigns + "endmodule")
        text = re.sub(r"\bmodule\b.*?\bendmodule\b", drive_delayed, text, flags=re.S)

        # Flop outputs get 10 ps, so that a zero-delay clock tree cannot race the chain
        text = re.sub(r"\bbuf\s*\((QN?, int_fwire_IQN?)\)", r"buf #(0.01) (\1)", text)
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(f"// generated by scripts/scan_shift_sim.py from {CELL_MODELS}\n")
            handle.write(text)
        paths.append(path)
    return paths


def write_bench_includes(work, netlist, top, lengths, inversions, clocks, netlist_path):
    header = f"// generated by scripts/scan_shift_sim.py from {netlist_path}\n"
    chains = len(lengths)
    with open(os.path.join(work, "scan_shift_chains.svh"), "w") as handle:
        handle.write(header)
        handle.write(f"localparam int CHAINS  = {chains};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n\n")
        for function, values in (("chain_length", lengths), ("chain_inverted", inversions)):
            handle.write(f"function automatic int {function}(input int chain);\n  case (chain)\n")
            for chain, value in enumerate(values):
                handle.write(f"    {chain:<3d}: return {value};\n")
            handle.write("    default: return 0;\n  endcase\nendfunction\n\n")

    connections = []
    for port, (direction, msb, lsb, _) in sorted(netlist.ports.items()):
        width = abs(msb - lsb) + 1
        if port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as handle:
        handle.write(header)
        handle.write(f"{top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/asap7/glaslyn_prf/base/6_final.v")
    parser.add_argument("--top", default="glaslyn_prf")
    parser.add_argument("--macro-model", default="tests/models/fakeregfile_64x64.sv")
    parser.add_argument("--chains", default="core_clk:0-7,fab_clk:8",
                        help="clock port of each chain, as CLOCK:FIRST-LAST,...")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--work", default="build/own_checks/scan")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    expected = {}
    for group in args.chains.split(","):
        clock, span = group.split(":")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            expected[chain] = clock

    try:
        results = run(args, expected)
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        results = [("scan_shift", False, f"could not run: {error}")]
    return judge(results, args.netlist, args.pending)


def run(args, expected):
    for path in (args.netlist, args.macro_model, args.bench):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    ports, instances, assigns = read_netlist(args.netlist, args.top)
    netlist = Netlist(ports, instances, assigns, cell_outputs())
    if ports.get("scan_in", (None, -1))[1] + 1 != len(expected):
        raise RuntimeError(f"scan_in is not {len(expected)} bits wide")

    # Chains from the netlist
    lengths, inversions, chained, misses = [], [], set(), []
    for chain in sorted(expected):
        flops, inverted, roots = netlist.trace(chain)
        lengths.append(len(flops))
        inversions.append(inverted % 2)
        chained.update(flops)
        clock_names = sorted({root[0][0] for root in roots})
        print(f"chain {chain}: {len(flops)} flops, {inverted} inversions, clock {clock_names}")
        if not flops:
            misses.append(f"chain {chain} holds no flop")
        if clock_names != [expected[chain]] or any(root[0][1] or root[1] for root in roots):
            misses.append(f"chain {chain} is clocked by {clock_names}, not the rising {expected[chain]}")
    unchained = [name for name, (cell, _) in netlist.cells.items()
                 if FLOP.match(cell) and name not in chained]
    if unchained:
        misses.append(f"{len(unchained)} flops on no chain ({unchained[0]} ...)")

    # Simulation
    flavours = {match.group(1) for cell, _, _ in instances
                if (match := CELL_SUFFIX.search(cell))}
    models = write_cell_models(args.work, flavours)
    write_bench_includes(args.work, netlist, args.top, lengths, inversions,
                         set(expected.values()), args.netlist)
    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-I", args.work, "-s", "scan_shift_tb",
                       args.bench, args.netlist, args.macro_model, *models]
    log = open(os.path.join(args.work, "scan_shift.log"), "w")
    subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT, check=True,
                   timeout=args.timeout)
    simulation = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                                timeout=args.timeout)
    log.write(simulation.stdout + simulation.stderr)
    lines = simulation.stdout.splitlines()
    for line in lines:
        if line.startswith("CHAIN"):
            print(line)
            words = line.split()
            if words[-1] != "0":
                misses.append(f"chain {words[1]}: {words[-1]} of the pattern's bits wrong "
                              f"after {words[3]} shifts")
    if "SCAN PASS" not in lines and "SCAN FAIL" not in lines:
        raise RuntimeError("the simulation ended without a verdict")
    if "SCAN FAIL" in lines and not misses:
        misses.append("the bench reports a failure")

    shortest, longest = min(lengths), max(lengths)
    summary = f"{len(lengths)} chains of {shortest} to {longest} flops"
    if misses:
        return [("scan_shift", False, "; ".join(misses[:3]))]
    return [("scan_shift", True, summary)]


if __name__ == "__main__":
    sys.exit(main())
