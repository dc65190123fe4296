#!/usr/bin/env python3
# Scan shift simulation on a gate-level netlist

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_sched"]
LIBERTY_GROUPS = ["AO_{vt}_TT_nldm_211120", "OA_{vt}_TT_nldm_211120", "SIMPLE_{vt}_TT_nldm_211120",
                  "INVBUF_{vt}_TT_nldm_220122"]
SEQUENTIAL_MODELS = [
    (re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$"), "scan_flop_model", ["QN", "D", "SE", "SI", "CLK"]),
    (re.compile(r"^DFFHQNx\d+_ASAP7_75t_(L|R|SL)$"), "flop_model", ["QN", "D", "CLK"]),
    (re.compile(r"^DFFASRHQNx\d+_ASAP7_75t_(L|R|SL)$"), "set_reset_flop_model", ["QN", "D", "RESETN", "SETN", "CLK"]),
    (re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$"), "clock_gate_model", ["GCLK", "ENA", "SE", "CLK"]),
]
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}


class CheckError(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return re.match(r"^(BUF|HB)\w*_ASAP7_75t_", cell) is not None


def is_inverter(cell):
    return re.match(r"^INV\w*_ASAP7_75t_", cell) is not None


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(path)

    def add_port(self, direction, width, name):
        names = [name]
        if width:
            high, low = (int(value) for value in width.split(":"))
            names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        (self.inputs if direction == "input" else self.outputs).update(names)

    def parse(self, path):
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(");", 1)[1] if "module" in text else text
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "endmodule")):
                continue
            port = re.match(r"^(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+)$", statement)
            if port and port.group(1) == "inout":
                continue
            if port:
                self.add_port(port.group(1), port.group(2), net_name(port.group(3)))
                continue
            alias = re.match(r"^assign\s+(\S+(?:\s+)?)\s*=\s*(\S+(?:\s+)?)$", statement)
            if alias:
                self.add_instance("assign", f"assign {len(self.cells)}",
                                  {"Y": net_name(alias.group(1)), "A": net_name(alias.group(2))})
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise CheckError(f"netlist statement not understood: {statement[:120]}")
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|[^)\s]*)\s*\)", instance.group(3)):
                if value.startswith("{"):
                    connections[pin] = [net_name(part) for part in value[1:-1].split(",")]
                elif value:
                    connections[pin] = net_name(value)
            self.add_instance(instance.group(1), net_name(instance.group(2)), connections)

    def add_instance(self, cell, name, connections):
        self.cells[name] = cell
        self.pins[name] = connections
        for pin, net in connections.items():
            if isinstance(net, list):
                continue
            if pin in OUTPUT_PINS or (cell == "assign" and pin == "Y"):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def source(self, net, through_gates):
        """Follow a net back through buffers, inverters and, if asked, clock gates to a port."""
        for _ in range(256):
            if net in self.inputs:
                return net
            if net not in self.driver:
                return None
            name, _pin = self.driver[net]
            cell = self.cells[name]
            if is_buffer(cell) or is_inverter(cell) or cell == "assign":
                net = self.pins[name].get("A")
            elif through_gates and cell.startswith("ICG"):
                net = self.pins[name].get("CLK")
            else:
                return None
        return None


def trace_chain(netlist, chain):
    """Walk from scan_in[chain] to scan_out[chain] through SI pins, buffers and inverters."""
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    buffers = 0
    net = start
    visited = set()
    while True:
        reached_flops = []
        reached_ports = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, inverted, buffered = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in netlist.outputs and current.startswith("scan_out["):
                reached_ports.append((current, inverted, buffered))
            for name, pin in netlist.loads.get(current, []):
                cell = netlist.cells[name]
                if is_scan_flop(cell) and pin == "SI":
                    reached_flops.append((name, inverted, buffered))
                elif (is_buffer(cell) or cell == "assign") and pin == "A":
                    stack.append((netlist.pins[name].get("Y"), inverted, buffered + 1))
                elif is_inverter(cell) and pin == "A":
                    stack.append((netlist.pins[name].get("Y"), inverted + 1, buffered + 1))
        where = f"after {flops[-1]}" if flops else f"at {start}"
        if len(reached_flops) + len(reached_ports) > 1:
            targets = [item[0] for item in reached_flops + reached_ports]
            return flops, inverters, buffers, f"forks {where} into {', '.join(targets[:4])}"
        if reached_ports:
            port, inverted, buffered = reached_ports[0]
            if port != end:
                return flops, inverters, buffers, f"ends on {port} instead of {end}"
            return flops, inverters + inverted, buffers + buffered, None
        if not reached_flops:
            return flops, inverters, buffers, f"is cut {where}: no scan input or {end} follows"
        name, inverted, buffered = reached_flops[0]
        if name in visited:
            return flops, inverters, buffers, f"loops back to {name}"
        visited.add(name)
        flops.append(name)
        inverters += inverted
        buffers += buffered
        net = netlist.pins[name].get("QN")
        if net is None:
            return flops, inverters, buffers, f"is cut at {name}, whose QN is unconnected"


def find_chains(netlist):
    chains = []
    for chain in range(len(CHAIN_CLOCKS)):
        flops, inverters, buffers, fault = trace_chain(netlist, chain)
        clocks = defaultdict(int)
        enables = defaultdict(int)
        for name in flops:
            clocks[netlist.source(netlist.pins[name].get("CLK"), True)] += 1
            enables[netlist.source(netlist.pins[name].get("SE"), False)] += 1
        chains.append({"chain": chain, "flops": flops, "length": len(flops), "inverters": inverters,
                       "buffers": buffers, "fault": fault, "clocks": dict(clocks), "enables": dict(enables)})
    return chains


def write_models(netlist, work, kit, macro_models):
    """Write the cell models: Yosys reads the kit's Liberty for the logic cells, the rest get own models."""
    used = sorted(set(netlist.cells.values()) - {"assign"})
    script = work / "cells.ys"
    lines = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            liberty = kit / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}.lib.gz"
            if not liberty.exists():
                raise CheckError(f"missing Liberty {liberty}")
            lines.append(f"read_liberty -ignore_miss_func {liberty}")
    lines.append(f"write_verilog -noattr {work / 'logic_cells.v'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(work / "cells.log"), "-s", str(script)], 300, "yosys")
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", (work / "logic_cells.v").read_text(), flags=re.M))
    connected = {netlist.cells[name] for name, pins in netlist.pins.items() if pins}
    wrappers = []
    missing = []
    for cell in used:
        if cell in modelled or cell in macro_models:
            continue
        if cell not in connected:
            wrappers.append(f"module {cell} ();\nendmodule\n")
            continue
        for pattern, model, ports in SEQUENTIAL_MODELS:
            if pattern.match(cell):
                wrappers.append(f"module {cell} ({', '.join(ports)});\n"
                                f"  output {ports[0]};\n  input {', '.join(ports[1:])};\n"
                                f"  {model} behaviour ({', '.join(ports)});\nendmodule\n")
                break
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    (work / "sequential_wrappers.v").write_text("\n".join(wrappers))
    log(f"models for {len(used)} cell types: {len(wrappers)} own, the rest from the kit's Liberty")
    return [work / "logic_cells.v", SCRIPT_DIR / "sequential_cells.v", work / "sequential_wrappers.v"]


def run(command, timeout, what, log_file=None):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {timeout} s")
    if log_file:
        log_file.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        output = (result.stdout + result.stderr).splitlines()
        errors = [line for line in output if "error" in line.lower()] or output[-3:]
        raise CheckError(f"{what} failed with code {result.returncode}: {' | '.join(errors[:5])}")
    return result.stdout


def simulate(netlist_path, models, macro_files, work, cycles, period, seed, timeout):
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles + 1)] for _ in CHAIN_CLOCKS]
    with open(work / "patterns.mem", "w") as handle:
        for cycle in range(cycles + 1):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(CHAIN_CLOCKS)))) + "\n")

    simulation = work / "scan_shift.vvp"
    started = time.time()
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(simulation), str(SCRIPT_DIR / "scan_shift_tb.sv"),
         str(netlist_path)] + [str(path) for path in models + macro_files], timeout, "iverilog",
        work / "compile.log")
    log(f"compiled in {time.time() - started:.0f} s")

    started = time.time()
    trace = work / "scan_out.txt"
    command = ["vvp", "-n", str(simulation), f"+patterns={work / 'patterns.mem'}", f"+trace={trace}",
               f"+cycles={cycles}", f"+period={period}"]
    if shutil.which("vvp") is None:
        raise CheckError("vvp is not installed")
    with open(work / "simulation.log", "w") as simulation_log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            simulation_log.write(line)
            if line.startswith("scan_shift:"):
                print(line.rstrip(), flush=True)
        process.wait()
        watchdog.cancel()
    if time.time() - started >= timeout:
        raise CheckError(f"simulation timed out after {timeout} s")
    if process.returncode != 0:
        raise CheckError(f"simulation failed with code {process.returncode}")
    seconds = time.time() - started
    log(f"simulated {cycles} cycles in {seconds:.0f} s")

    observed = [[] for _ in CHAIN_CLOCKS]
    for line in trace.read_text().split("\n"):
        if not line.strip():
            continue
        _cycle, bits = line.split()
        for chain in range(len(CHAIN_CLOCKS)):
            observed[chain].append(bits[len(CHAIN_CLOCKS) - 1 - chain])
    if any(len(values) != cycles for values in observed):
        raise CheckError(f"the simulation recorded {len(observed[0])} of {cycles} cycles")
    return patterns, observed, seconds


def arrival(pattern, values, lag, inverted):
    """Count unknown and wrong bits when the pattern arrives lag cycles late."""
    unknown = 0
    wrong = 0
    for cycle in range(max(lag, 1), len(values) + 1):
        value = values[cycle - 1]
        if value not in "01":
            unknown += 1
        elif int(value) != pattern[cycle - lag] ^ inverted:
            wrong += 1
    return unknown, wrong


def find_arrival(pattern, values, window):
    """Find the lag and polarity at which the pattern arrives whole, if any."""
    for lag in range(0, len(values) - window + 1):
        for inverted in (0, 1):
            expected = "".join(str(pattern[cycle - lag] ^ inverted) for cycle in range(max(lag, 1), len(values) + 1))
            if values[max(lag, 1) - 1:] == list(expected):
                return lag, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--design", default=Path("design.json"), type=Path)
    parser.add_argument("--models", default=Path("models"), type=Path)
    parser.add_argument("--kit", default=Path("/opt/orfs/flow/platforms/asap7"), type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--result", required=True, type=Path)
    parser.add_argument("--period", default=5.0, type=float)
    parser.add_argument("--extra-cycles", default=128, type=int)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--timeout", default=1800, type=int)
    parser.add_argument("--bad-case", type=Path, help="sed script that breaks a copy of the netlist")
    args = parser.parse_args()

    check_name = "check-scan-shift-bad" if args.bad_case else "check-scan-shift"
    args.work.mkdir(parents=True, exist_ok=True)
    args.result.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    lines = []
    failures = []
    try:
        netlist_path = args.netlist
        if not netlist_path.exists():
            raise CheckError(f"netlist {netlist_path} does not exist")

        # Break a copy of the netlist for the bad case
        if args.bad_case:
            broken = args.work / f"broken_{netlist_path.name}"
            with open(broken, "w") as handle:
                subprocess.run(["sed", "-f", str(args.bad_case), str(netlist_path)], stdout=handle, check=True)
            if broken.read_bytes() == netlist_path.read_bytes():
                raise CheckError(f"{args.bad_case} changes nothing in {netlist_path}")
            log(f"bad case {args.bad_case} applied to a copy, {broken}")
            netlist_path = broken

        # Drop supply pins, which the logic cell models do not have
        text = netlist_path.read_text()
        if re.search(r"\.(VDD|VSS)\s*\(", text):
            text = re.sub(r"\.(VDD|VSS)\s*\([^)]*\)\s*,?", "", text)
            text = re.sub(r",(\s*)\)", r"\1)", text)
            netlist_path = args.work / f"logic_{netlist_path.name}"
            netlist_path.write_text(text)
            log(f"supply pins dropped in a copy, {netlist_path}")

        # Trace the chains in the netlist
        log(f"reading {netlist_path}")
        netlist = Netlist(netlist_path)
        scan_flops = [name for name, cell in netlist.cells.items() if is_scan_flop(cell)]
        plain_flops = [name for name, cell in netlist.cells.items() if re.match(r"^DFF", cell)]
        log(f"{len(netlist.cells)} instances, {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
        chains = find_chains(netlist)
        chained = set()
        for chain in chains:
            chained.update(chain["flops"])
            clocks = ", ".join(f"{clock or 'untraced'} {count}" for clock, count in chain["clocks"].items())
            log(f"chain {chain['chain']}: {chain['length']} flops, {chain['buffers']} buffers on the links "
                f"({chain['inverters']} inverting), clocks {clocks or 'none'}"
                + (f", {chain['fault']}" if chain["fault"] else ""))
        off_chain = [name for name in scan_flops if name not in chained]

        # Simulate the shift
        design = json.loads(args.design.read_text())
        macro_files = []
        for macro in design.get("macros", []):
            path = args.models / f"{macro}.sv"
            if not path.exists():
                raise CheckError(f"missing macro model {path}")
            macro_files.append(path)
        models = write_models(netlist, args.work, args.kit, set(design.get("macros", [])))
        longest = max(chain["length"] for chain in chains)
        cycles = longest + args.extra_cycles
        patterns, observed, sim_seconds = simulate(netlist_path, models, macro_files, args.work, cycles,
                                                   args.period, args.seed, args.timeout)

        # Judge every chain
        rows = []
        for chain in chains:
            number = chain["chain"]
            stages = chain["length"] + chain["inverters"]
            inverted = stages % 2
            unknown, wrong = arrival(patterns[number], observed[number], chain["length"], inverted)
            faults = []
            if chain["fault"]:
                faults.append(chain["fault"])
            if len(chain["clocks"]) != 1:
                faults.append("mixes clocks " + ", ".join(str(clock) for clock in chain["clocks"]))
            elif next(iter(chain["clocks"])) != CHAIN_CLOCKS[number]:
                faults.append(f"is on {next(iter(chain['clocks']))} instead of {CHAIN_CLOCKS[number]}")
            if set(chain["enables"]) - {"scan_en"}:
                faults.append("has scan enables not driven from scan_en")
            if chain["length"] == 0:
                faults.append("has no flops")
            if unknown:
                faults.append(f"shows {unknown} unknown bits at scan_out[{number}]")
            if wrong:
                found = find_arrival(patterns[number], observed[number], args.extra_cycles // 2)
                seen = (f"the pattern arrives after {found[0]} cycles{' inverted' if found[1] else ''}" if found
                        else "the pattern never arrives")
                faults.append(f"shows {wrong} wrong bits at scan_out[{number}], {seen}")
            if faults:
                failures.append(f"chain {number} " + "; ".join(faults))
            clock = ",".join(str(clock) for clock in chain["clocks"]) or "none"
            rows.append((number, clock, chain["length"], chain["inverters"], "inverted" if inverted else "true",
                         unknown, wrong, "FAIL" if faults else "pass"))
        if off_chain:
            failures.append(f"{len(off_chain)} scan flops are on no chain, for example {', '.join(off_chain[:3])}")

        # Report balance within each clock
        balance = []
        for clock in sorted(set(CHAIN_CLOCKS)):
            lengths = [chain["length"] for chain in chains if CHAIN_CLOCKS[chain["chain"]] == clock]
            spread = max(lengths) - min(lengths)
            if len(lengths) == 1:
                balance.append(f"{clock}: 1 chain of {lengths[0]} flops")
            else:
                balance.append(f"{clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                               + ("balanced within one flop" if spread <= 1 else f"not balanced, {spread} flops apart"))
        balance.append(f"The longest chain sets the shift at {longest} cycles, "
                       f"{longest * args.period / 1000:.2f} us at {args.period:.1f} ns.")

        lines.append(f"Scan shift simulation of {args.netlist}")
        if args.bad_case:
            lines.append(f"Bad case {args.bad_case} applied to a copy of the netlist")
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
        version = re.sub(r" \(.*", "", version[0]) if version else "Icarus Verilog"
        lines.append(f"{version}, {cycles} cycles at {args.period:.1f} ns with scan_mode and scan_en high, "
                     f"simulated in {sim_seconds:.0f} s")
        lines.append(f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan, "
                     f"{len(off_chain)} scan flops on no chain")
        lines.append("")
        lines.append(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'inverters':>9}  {'output':<8} "
                     f"{'unknown':>7}  {'wrong':>5}  result")
        for row in rows:
            lines.append(f"{row[0]:>5}  {row[1]:<10} {row[2]:>6}  {row[3]:>9}  {row[4]:<8} {row[5]:>7}  "
                         f"{row[6]:>5}  {row[7]}")
        lines.append("")
        lines.extend(balance)
    except CheckError as error:
        failures.append(str(error))
        lines.append(f"Scan shift simulation of {args.netlist} could not run: {error}")
    except Exception as error:
        failures.append(f"could not run: {error}")
        lines.append(f"Scan shift simulation of {args.netlist} could not run: {error}")

    for failure in failures:
        log(f"fault: {failure}")
    for line in lines:
        print(line)
    if failures:
        verdict = "check-scan-shift: FAIL " + failures[0] + (f" and {len(failures) - 1} more" if len(failures) > 1 else "")
    else:
        verdict = "check-scan-shift: PASS"

    # The bad case passes only when a chain fault, not a failure to run, stopped the check
    exit_code = 0 if not failures else 1
    if args.bad_case:
        chain_fault = any(failure.startswith("chain ") for failure in failures)
        if chain_fault:
            verdict = f"{check_name}: PASS, the check failed on the broken netlist ({failures[0]})"
            exit_code = 0
        else:
            verdict = f"{check_name}: FAIL, the check " + ("passed the broken netlist" if not failures
                                                     else f"did not reach the chains: {failures[0]}")
            exit_code = 1
    lines.append("")
    lines.append(verdict)
    args.result.write_text("\n".join(lines) + "\n")
    log(f"result in {args.result}, {time.time() - started:.0f} s in all")
    print(verdict, flush=True)
    return exit_code


if __name__ == "__main__":
    sys.exit(main())
