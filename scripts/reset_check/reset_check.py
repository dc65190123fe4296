#!/usr/bin/env python3
# Four-state reset check in Icarus Verilog

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
KIT_CELLS = "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
RESULT = re.compile(r"^result: (.+?)\s+(clk_core|clk_sched|both)\s+(control|data)\s+edges\s+(\d+)\s+faults\s+(\d+)"
                    r"\s+first\s+(-?\d+)$")


class CheckError(Exception):
    pass


def log(message):
    print(f"reset_check: {message}", flush=True)


def run(command, timeout, what, log_file):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {timeout} s")
    log_file.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        output = (result.stdout + result.stderr).splitlines()
        errors = [line for line in output if "error" in line.lower()] or output[-3:]
        raise CheckError(f"{what} failed with code {result.returncode}: {' | '.join(errors[:5])}")
    return result.stdout


def read_case(path):
    """Read the RTL file that a bad case edits, and the output it must break, from its comments."""
    target = None
    output = None
    for line in path.read_text().splitlines():
        found = re.match(r"^#\s*file:\s*(\S+)", line)
        if found:
            target = found.group(1)
        found = re.match(r"^#\s*breaks:\s*(\S+)", line)
        if found:
            output = found.group(1)
    if not target or not output:
        raise CheckError(f"{path} names no '# file:' or no '# breaks:' line")
    return target, output


def simulate(args, files, work, label):
    """Compile and run the testbench; return the rows and the rise of cw_tready."""
    work.mkdir(parents=True, exist_ok=True)
    kit_cells = args.kit / KIT_CELLS
    if not kit_cells.exists():
        raise CheckError(f"missing kit cell models {kit_cells}")
    simulation = work / "reset_check.vvp"
    command = (["iverilog", "-g2012", "-s", "reset_check_tb", "-o", str(simulation), str(SCRIPT_DIR / "reset_check_tb.sv")]
               + [str(path) for path in files] + ["-l", str(kit_cells)])
    run(command, args.timeout, f"iverilog on {label}", work / "compile.log")
    sorry = [line for line in (work / "compile.log").read_text().splitlines() if "sorry" in line and "ifnone" not in line]
    log(f"{label}: compiled, {len(sorry)} Icarus notes on partly supported constructs in {work / 'compile.log'}")

    output = run(["vvp", "-n", str(simulation), f"+cycles={args.cycles}"], args.timeout, f"simulation of {label}",
                 work / "simulation.log")
    rows = []
    rise = None
    for line in output.splitlines():
        if line.startswith("reset_check:"):
            print(f"reset_check: {label}: {line[len('reset_check: '):]}", flush=True)
        found = RESULT.match(line)
        if found:
            rows.append({"name": found.group(1), "clock": found.group(2), "kind": found.group(3),
                         "edges": int(found.group(4)), "faults": int(found.group(5)), "first": int(found.group(6))})
        found = re.match(r"^result: cw_tready_rise (-?\d+)$", line)
        if found:
            rise = int(found.group(1))
    if not rows:
        raise CheckError(f"the simulation of {label} reported no outputs")
    return rows, rise


def judge(rows):
    faults = []
    for row in rows:
        if row["kind"] == "control" and row["edges"] == 0:
            faults.append(f"{row['name']} was never checked")
        if row["faults"]:
            if row["first"] < 0:
                faults.append(f"{row['name']} not low from clk edge {-row['first']} of the reset")
            else:
                faults.append(f"{row['name']} unknown from {row['clock']} edge {row['first']} after release")
    return faults


def table(rows):
    lines = [f"{'output':<27} {'clock':<10} {'kind':<8} {'edges':>5}  {'faults':>7}  first"]
    for row in rows:
        if row["kind"] == "data" and row["edges"] == 0:
            first = "valid low throughout"
        elif not row["faults"]:
            first = "-"
        elif row["first"] < 0:
            first = f"reset edge {-row['first']}"
        else:
            first = f"edge {row['first']}"
        lines.append(f"{row['name']:<27} {row['clock']:<10} {row['kind']:<8} {row['edges']:>5}  {row['faults']:>7}  {first}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--design", default=Path("design.json"), type=Path)
    parser.add_argument("--models", default=Path("models"), type=Path)
    parser.add_argument("--kit", default=Path("/opt/orfs/flow/platforms/asap7"), type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--result", required=True, type=Path)
    parser.add_argument("--cycles", default=400, type=int)
    parser.add_argument("--timeout", default=300, type=int)
    parser.add_argument("--bad-case", type=Path, action="append", default=[],
                        help="sed script that drops a reset term from a copy of one RTL file")
    args = parser.parse_args()

    args.result.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    lines = []
    verdicts = []
    exit_code = 1
    try:
        design = json.loads(args.design.read_text())
        files = [Path(path) for path in design["files"]]
        for macro in design.get("macros", []):
            files.append(args.models / f"{macro}.sv")
        for path in files:
            if not path.exists():
                raise CheckError(f"missing source {path}")
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
        version = re.sub(r" \(.*", "", version[0]) if version else "Icarus Verilog"

        # Check the RTL as it stands
        rows, rise = simulate(args, files, args.work / "rtl", "RTL")
        faults = judge(rows)
        lines.append(f"Four-state reset check of the RTL in {args.design} ({version})")
        lines.append(f"Both resets held low for 20 ns (16 clk_sched cycles) from the unknown state with both clocks "
                     f"running and scan_mode and scan_en low, then {args.cycles} clk_core edges with idle inputs.")
        lines.append("Control outputs must be known at every edge of their clock after release, and data outputs "
                     "wherever their valid is high. The last row checks that the ready and valid outputs are low "
                     "from the second edge of each clock in reset.")
        lines.append("")
        lines.extend(table(rows))
        lines.append("")
        lines.append(f"cw_tready rises {rise} clk_core edges after release." if rise and rise > 0
                     else "cw_tready stays low throughout.")

        if not args.bad_case:
            verdicts.append("check-reset: PASS" if not faults else "check-reset: FAIL " + ", ".join(faults))
            exit_code = 1 if faults else 0
        else:
            # Each bad case must break its output, which the RTL as it stands must not
            broken = {row["name"] for row in rows if row["faults"]}
            missed = []
            for case in args.bad_case:
                target, output = read_case(case)
                copy_dir = args.work / case.stem
                copy_dir.mkdir(parents=True, exist_ok=True)
                copy = copy_dir / Path(target).name
                with open(copy, "w") as handle:
                    subprocess.run(["sed", "-f", str(case), target], stdout=handle, check=True)
                if copy.read_bytes() == Path(target).read_bytes():
                    raise CheckError(f"{case} changes nothing in {target}")
                log(f"{case.stem}: {target} copied to {copy} without one reset term")
                case_rows, _ = simulate(args, [copy if str(path) == target else path for path in files], copy_dir,
                                        case.stem)
                case_faults = judge(case_rows)
                flagged = {row["name"] for row in case_rows if row["faults"]}
                lines.append("")
                lines.append(f"Bad case {case.stem}: {target} without one reset term, expected to break {output}")
                lines.extend(table(case_rows))
                if output in broken:
                    missed.append(f"{case.stem}: {output} already fails on the RTL, so the case proves nothing")
                elif output not in flagged:
                    missed.append(f"{case.stem}: the check did not flag {output}")
                else:
                    log(f"{case.stem}: the check failed as it must ({', '.join(case_faults)})")
            if missed:
                verdicts.append("check-reset-bad: FAIL " + "; ".join(missed))
            else:
                verdicts.append(f"check-reset-bad: PASS, the check failed on all {len(args.bad_case)} bad cases")
                exit_code = 0
    except Exception as error:
        lines.append(f"The reset check could not run: {error}")
        name = "check-reset-bad" if args.bad_case else "check-reset"
        verdicts.append(f"{name}: FAIL could not run: {error}")
        exit_code = 1

    for line in lines:
        print(line)
    lines.append("")
    lines.extend(verdicts)
    args.result.write_text("\n".join(lines) + "\n")
    log(f"result in {args.result}, {time.time() - started:.0f} s in all")
    print(verdicts[-1], flush=True)
    return exit_code


if __name__ == "__main__":
    sys.exit(main())
