#!/usr/bin/env python3
# usage: scripts/restart_report.py rtl | netlist NETLIST | log LOG  [--out FOLDER] [--rst FILE]

import argparse
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PHASES = re.compile(r"^\[\d+\] restart (\d+): lane phases (\d+) (\d+) (\d+) (\d+) ps, "
                    r"delays (\d+) (\d+) (\d+) (\d+) ps, reset release at counts (\d+) (\d+) (\d+) (\d+)$")
LATENCY = re.compile(r"^\[\d+\] (restart (\d+)|first release): transmitter multiframe (\d+), first code at cycle (\d+), "
                     r"(-?\d+) cycles after its boundary, (-?\d+) after the release point$")
HEADER = re.compile(r"^run restarts seed (\d+) core period (\d+) ps, lane phases (\d+) (\d+) (\d+) (\d+) ps")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
RESTARTS = 20


class Failure(Exception):
    pass


def command(arguments, log, cwd=ROOT, limit=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(arguments, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {limit} s\n")
            return None


def sequential_model(name, ports):
    kind = re.match(r"(DFFASRHQN|DFFHQN|DFFHQ|DFFLQN|DFFLQ|SDFH|SDFL|DHL|DLL|ICG)x", name)
    if not kind:
        raise Failure(f"no model for the kit's sequential cell {name}")
    kind = kind.group(1)
    outputs = {"GCLK", "Q", "QN"}
    header = ", ".join(f"{'output' if port in outputs else 'input'} logic {port}" for port in ports)
    edge = "negedge" if kind in ("DFFLQN", "DFFLQ", "SDFL") else "posedge"
    data = "(SE ? SI : D)" if kind in ("SDFH", "SDFL") else "D"
    if kind == "DFFASRHQN":
        body = ["  always_ff @(posedge CLK or negedge RESETN or negedge SETN)",
                "    if (!SETN) QN <= 1'b0;",
                "    else if (!RESETN) QN <= 1'b1;",
                "    else QN <= ~D;"]
    elif kind in ("DHL", "DLL"):
        body = [f"  always_latch if ({'CLK' if kind == 'DHL' else '!CLK'}) Q = D;"]
    elif kind == "ICG":
        body = ["  logic enabled;",
                "  always_latch if (!CLK) enabled = ENA | SE;",
                "  assign GCLK = CLK & enabled;"]
    elif "QN" in ports:
        body = [f"  always_ff @({edge} CLK) QN <= ~{data};"]
    else:
        body = [f"  always_ff @({edge} CLK) Q <= {data};"]
    return "\n".join([f"module {name} ({header});"] + body + ["endmodule", ""])


def cell_models(folder):
    listing = folder / "cells.txt"
    with open(listing, "w") as output:
        status = subprocess.run([str(ROOT / "scripts/cell_models.sh"), str(folder / "cells")],
                                stdout=output, cwd=ROOT).returncode
    if status != 0:
        raise Failure("no cell models (scripts/cell_models.sh failed)")
    files = listing.read_text().split()

    # The kit models its flip-flops with UDP tables, which Verilator evaluates as the data
    # changes, so a flop whose data comes from another flop on the same edge takes the new
    # value. The sequential cells are therefore replaced by nonblocking models of the same
    # function, read from the kit model's ports.
    sequential = [path for path in files if "_SEQ_" in Path(path).name]
    if not sequential:
        raise Failure("no sequential cell models among the kit's")
    models = ["`timescale 1ns/1ps", ""]
    for path in sequential:
        text = Path(path).read_text(errors="replace")
        for name, ports in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)", text, re.M):
            models.append(sequential_model(name, [port.strip() for port in ports.split(",")]))
    replacement = folder / "sequential_cells.sv"
    replacement.write_text("\n".join(models))
    return [path for path in files if path not in sequential] + [str(replacement)]


def build(kind, netlist, folder, threads):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]

    # design sources: the RTL in design.json's order with packages first, or the netlist alone.
    # A netlist gets no include path, so that a module missing from it is an error and is
    # never taken from the RTL.
    if kind == "rtl":
        files = [ROOT / name for name in design["files"]]
        packages = [path for path in files if re.search(r"^\s*package\b", path.read_text(), re.M)]
        sources = packages + [path for path in files if path not in packages]
        include = [f"-I{ROOT / 'rtl'}"]
    else:
        sources = [Path(netlist).resolve()]
        include = []

    # the kit's cell models serve both, since the RTL instantiates the clock gate cell
    cells = cell_models(folder)
    macros = sorted((ROOT / "tb/macros").glob("*.sv"))
    for name in design["macros"]:
        if ROOT / "tb/macros" / f"{name}.sv" not in macros:
            raise Failure(f"no model tb/macros/{name}.sv")
    testbench = [ROOT / name for name in bench["files"]]

    arguments = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                 "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
                 "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
                 "-MAKEFLAGS", f"-j {threads} OPT_FAST=-O1 OPT_GLOBAL=-O1",
                 "--Mdir", str(folder / "obj"), "--top-module", bench["top"], "-o", "bench"]
    arguments += include + [str(path) for path in sources] + cells + [str(path) for path in macros + testbench]
    log = folder / "build.log"
    start = time.time()
    status = command(arguments, log)
    seconds = time.time() - start
    if status != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if "%Error" in line or "error:" in line]
        raise Failure("the bench does not build: " + ("; ".join(errors[:3]) or f"exit {status}") + f" (see {log})")
    return folder / "obj" / "bench", seconds


def run(binary, folder, seed, start, extra, limit):
    design = json.loads((ROOT / "design.json").read_text())
    runs = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=restarts"]
    if not runs:
        raise Failure("design.json lists no +test=restarts run")
    plusargs = runs[0].split()
    if seed is not None:
        plusargs = [word for word in plusargs if not word.startswith("+seed=")] + [f"+seed={seed}"]
    period_ns = design["clocks"][0]["period_ns"]

    # a random start fills the flip-flops, memories and the bench's own variables, as
    # sign-off's gate-level runs do; zeros is Verilator's default
    arguments = [str(binary)]
    if start == "zeros":
        arguments += ["+verilator+seed+1"]
    elif start == "ones":
        arguments += ["+verilator+rand+reset+1", "+verilator+seed+1"]
    else:
        arguments += ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]
    plusargs += extra
    arguments += plusargs + [f"+period_ns={period_ns}"]
    (folder / "run.cmd").write_text(f"cd {ROOT} && " + " ".join(arguments) + "\n")

    log = folder / "run.log"
    begin = time.time()
    status = command(arguments, log, limit=limit)
    seconds = time.time() - begin
    if status is None:
        raise Failure(f"the run timed out after {limit} s (see {log})")
    return log, status, seconds, " ".join(plusargs)


def read_log(log, status=0):
    lines = Path(log).read_text(errors="replace").splitlines()
    verdict = [line for line in lines if line.strip() and not line.startswith("FIGURE ")
               and not re.match(r"^- (Verilator|S i m|.*: Verilog )", line)]
    failures = [line for line in lines if "BENCH FAIL" in line or re.search(r"%(Error|Fatal)", line)]
    problems = []
    if status != 0:
        problems.append(f"the bench exited with {status}")
    if failures:
        problems.append("; ".join(failures[:3]))
    if not verdict or verdict[-1] != "BENCH PASS":
        problems.append("the last line is not BENCH PASS")

    period = None
    conditions = {}
    latencies = {}
    figures = {}
    for line in lines:
        match = HEADER.match(line)
        if match:
            period = int(match.group(2))
        match = PHASES.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            conditions[values[0]] = {"phases": values[1:5], "delays": values[5:9]}
        match = LATENCY.match(line)
        if match:
            key = "first" if match.group(2) is None else int(match.group(2))
            latencies[key] = (int(match.group(5)), int(match.group(6)))
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)

    # the table needs every restart's conditions and latency
    if not latencies:
        problems.append("no latency lines")
    if period is None:
        problems.append("no run header with the core period")
    missing = [str(index) for index in range(RESTARTS) if index not in latencies or index not in conditions]
    if latencies and "first" not in latencies:
        problems.append("no latency line for the first release")
    if latencies and missing:
        problems.append(f"no latency or conditions printed for restart {', '.join(missing)}")
    if problems:
        raise Failure(f"{log}: " + "; ".join(problems))

    # the bench's spread also counts the first release, so compare like with like
    every = [from_boundary for from_boundary, _ in latencies.values()]
    spread = max(every) - min(every)
    if "latency_spread_cycles" not in figures:
        problems.append("no FIGURE latency_spread_cycles")
    elif int(figures["latency_spread_cycles"]) != spread:
        problems.append(f"FIGURE latency_spread_cycles {figures['latency_spread_cycles']}, "
                        f"but the latency lines spread by {spread}")
    if problems:
        raise Failure(f"{log}: " + "; ".join(problems))
    return period, conditions, latencies, figures


def rows(period, conditions, latencies):
    word_ps = 4 * period
    table = []
    for index in range(RESTARTS):
        phases = conditions[index]["phases"]
        delays = [delay / word_ps for delay in conditions[index]["delays"]]
        from_boundary, from_release = latencies[index]
        table.append([str(index), " ".join(str(phase) for phase in phases),
                      " ".join(f"{delay:.1f}" for delay in delays), f"{max(delays) - min(delays):.1f}",
                      str(from_boundary), str(from_release)])
    return table


COLUMNS = ["restart", "lane phases (ps)", "lane delays (words)", "skew (words)",
           "boundary to code (cycles)", "release to code (cycles)"]


def text_table(table):
    widths = [max(len(column), *(len(row[place]) for row in table)) for place, column in enumerate(COLUMNS)]
    lines = ["  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths))]
    lines += ["  ".join(cell.rjust(width) if place != 1 and place != 2 else cell.ljust(width)
                        for place, (cell, width) in enumerate(zip(row, widths))) for row in table]
    return "\n".join(lines)


def rst_table(table, source):
    lines = [f".. generated by scripts/restart_report.py from {source}", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [COLUMNS] + table:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "design.json"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    name = result.stdout.strip() or "unknown"
    return name + (" with local changes to rtl, tb or design.json" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description="per-restart latency of the restarts run")
    parser.add_argument("kind", choices=["rtl", "netlist", "log"])
    parser.add_argument("source", nargs="?", help="the netlist, or the log to read")
    parser.add_argument("--out", help="build folder (default build/restarts/KIND)")
    parser.add_argument("--seed", type=int, help="bench seed in place of design.json's")
    parser.add_argument("--start", default=None,
                        help="initial state: zeros, ones or a random seed (default zeros on RTL, 1 on a netlist)")
    parser.add_argument("--plusarg", action="append", default=[], help="a further plusarg for the bench")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_CORES", 4)))
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for the run")
    parser.add_argument("--rst", help="also write the table as a reStructuredText list-table to this file")
    options = parser.parse_args()

    try:
        if options.kind == "log":
            if not options.source:
                raise Failure("name the log to read")
            log = Path(options.source)
            if not log.is_file():
                raise Failure(f"no log {log}")
            period, conditions, latencies, figures = read_log(log)
            source = f"log {log}"
        else:
            if options.kind == "netlist" and (not options.source or not Path(options.source).is_file()):
                raise Failure(f"no netlist {options.source}")
            folder = Path(options.out or ROOT / "build/restarts" / options.kind).resolve()
            folder.mkdir(parents=True, exist_ok=True)
            start = options.start or ("zeros" if options.kind == "rtl" else "1")
            if start not in ("zeros", "ones") and not start.isdigit():
                raise Failure(f"--start takes zeros, ones or a number, not {start}")
            binary, build_seconds = build(options.kind, options.source, folder, options.threads)
            print(f"built in {build_seconds:.0f} s ({folder / 'build.log'})")
            log, status, run_seconds, plusargs = run(binary, folder, options.seed, start, options.plusarg, options.timeout)
            print(f"ran {plusargs} from {start} in {run_seconds:.0f} s ({log})")
            period, conditions, latencies, figures = read_log(log, status)
            what = "RTL"
            if options.kind == "netlist":
                digest = hashlib.sha256(Path(options.source).read_bytes()).hexdigest()[:12]
                what = f"netlist {options.source} (sha256 {digest})"
            source = f"{what}, commit {commit()}, {plusargs}, start {start}"
    except Failure as failure:
        print(f"restart report: FAIL {failure}")
        return 1

    table = rows(period, conditions, latencies)
    every = [from_boundary for from_boundary, _ in latencies.values()]
    restarts = [latencies[index][0] for index in range(RESTARTS)]
    print(f"source: {source}")
    print(text_table(table))
    print(f"first release: {latencies['first'][0]} cycles from the boundary, {latencies['first'][1]} from the release point")
    print(f"spread over the {RESTARTS} restarts: {max(restarts) - min(restarts)} cycles "
          f"(median {statistics.median(restarts):g}); with the first release: {max(every) - min(every)} cycles")
    print(f"bench figures: latency_cycles {figures.get('latency_cycles')}, "
          f"latency_spread_cycles {figures.get('latency_spread_cycles')}")
    if options.rst:
        Path(options.rst).write_text(rst_table(table, source))
        print(f"table written to {options.rst}")
    print("restart report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
