#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Slow-corner Liberty of every flavour, the kit's releases as the flow reads
# them. Only their functions are used.
RELEASES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
            "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
FLAVOURS = ("LVT", "RVT", "SLVT")

# Yosys builds no model of the integrated clock gate, whose Liberty gives a
# state table, so the project's own model in sim/ is used.
SIMULATION_MODELS = Path(__file__).resolve().parent.parent / "sim"

PERIOD_NS = 5.0
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


class ScanError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, nargs="+", help="the top's netlist first, then its blocks'")
    parser.add_argument("--chains", required=True, help="chain list: chain clock position flop")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="extra models, such as the SRAMs'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def need(path, what):
    if not Path(path).is_file():
        raise ScanError(f"{what} {path} is missing")


def run(command, log, timeout, what, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{what} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ScanError(f"{what} failed (exit {result.returncode}), see {log}")
    return result.stdout


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ScanError(f"{path}:{number}: cannot read '{line}'")
        chain, clock, position = int(fields[0]), fields[1], int(fields[2])
        entry = chains.setdefault(chain, {"clock": clock, "length": 0})
        if entry["clock"] != clock or position != entry["length"]:
            raise ScanError(f"{path}:{number}: chain {chain} changes clock or skips a position")
        entry["length"] += 1
    if not chains:
        raise ScanError(f"{path} lists no chain")
    return chains


def read_ports(path, top):
    """Ports of the top module, as (direction, msb, lsb) by name."""
    ports, inside = {}, False
    for line in Path(path).open():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
        elif inside and line.startswith("endmodule"):
            break
        elif inside:
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not ports:
        raise ScanError(f"{path} holds no module {top}")
    return ports


def cell_models(netlists, out, extra, timeout):
    """Models of every cell the netlists use, from the kit's Liberty."""
    used = set()
    for netlist in netlists:
        for line in Path(netlist).open():
            match = CELL.match(line)
            if match:
                used.add(match.group(1))
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = [library / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{release}"
             for flavour in FLAVOURS for group, release in RELEASES.items()]
    for file in files:
        need(file, "Liberty")
    models = out / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {file}; " for file in files) + f"write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], out / "cells.log", timeout, "yosys")
    gates = [SIMULATION_MODELS / f"{cell}.sv" for cell in sorted(used) if cell.startswith("ICG")]
    extra = [*extra, *[str(path) for path in gates if path.is_file()]]

    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    for path in extra:
        need(path, "model")
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    missing = sorted(used - defined)
    if missing:
        raise ScanError(f"no model of {', '.join(missing[:5])}")
    return [models, *extra]


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(ports, chains, cycles, seed, top):
    """Every clock port runs at the shift period, scan_en and test_mode are
    1, resets are released, and every other input is 0. Each chain's input
    takes a fresh random bit on every falling edge, and both sides are
    logged just before each rising edge."""
    if "scan_in" not in ports or "scan_out" not in ports:
        raise ScanError(f"{top} has no scan_in or scan_out port")
    width = ports["scan_in"][1] + 1
    if ports["scan_out"][1] + 1 != width:
        raise ScanError("scan_in and scan_out differ in width")
    if sorted(chains) != list(range(width)):
        raise ScanError(f"the chain list names chains {sorted(chains)}, the netlist has {width} scan inputs")

    connections = []
    for name, (direction, msb, lsb) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction != "input":
            continue
        elif name.endswith("clk"):
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            size = 1 if msb is None else msb - lsb + 1
            connections.append(f".{name}({size}'b0)")
    words = (width + 31) // 32
    draw = " ".join(f"word[{index}] = $random(seed);" for index in range(words))
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'b0;
  wire [{width - 1}:0] scan_out;
  reg [31:0] word [0:{words - 1}];
  integer seed = {seed};
  integer cycle;
  integer log;
  integer index;

  {top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    log = $fopen("shift.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      {draw}
      for (index = 0; index < {width}; index = index + 1)
        scan_in[index] = word[index / 32][index % 32];
      #{PERIOD_NS / 2} clock = 1'b1;
      #{PERIOD_NS / 2 - 0.1} $fwrite(log, "%b %b\\n", scan_in, scan_out);
      #0.1 clock = 1'b0;
    end
    $fclose(log);
    $finish;
  end
endmodule
"""


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(log, chains, cycles):
    """Length is the number of edges a bit takes from scan_in to scan_out,
    and the chain inverts when the bit comes out complemented. A chain of N
    SDFHx1 stages, each driving QN into the next SI, inverts when N is odd."""
    rows = [line.split() for line in log.read_text().splitlines()]
    if len(rows) != cycles or any(len(row) != 2 for row in rows):
        raise ScanError(f"{log} holds {len(rows)} cycles, {cycles} expected")
    width = len(rows[0][0])
    results = []
    for chain, expected in sorted(chains.items()):
        bit = width - 1 - chain
        sent = [row[0][bit] for row in rows]
        seen = [row[1][bit] for row in rows]
        known = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        result = {"chain": chain, "clock": expected["clock"], "expected": expected["length"],
                  "length": None, "inverted": None, "fault": None}
        results.append(result)
        if known is None:
            result["fault"] = "scan_out never leaves X"
            continue
        length = known + 1
        window = range(known, cycles)
        for inverted in (0, 1):
            if all(seen[cycle] in "01" and int(seen[cycle]) == int(sent[cycle - known]) ^ inverted for cycle in window):
                result["length"], result["inverted"] = length, inverted
                break
        if result["length"] is None:
            result["fault"] = f"scan_out does not follow scan_in from cycle {known} on"
        elif result["length"] != expected["length"]:
            result["fault"] = f"{result['length']} stages, {expected['length']} listed"
        elif result["inverted"] != expected["length"] % 2:
            result["fault"] = f"{'inverts' if result['inverted'] else 'does not invert'} over {expected['length']} stages"
    return results


def main():
    options = arguments()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    level = options.top
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} is not installed")
        for netlist in options.netlist:
            need(netlist, "netlist")
        need(options.chains, "chain list")
        chains = read_chains(options.chains)
        ports = read_ports(options.netlist[0], options.top)
        models = cell_models(options.netlist, out, options.models, options.timeout)

        # A bit needs as many edges as its chain is long, and the margin
        # shows that the output keeps following the input.
        cycles = max(entry["length"] for entry in chains.values()) + 64
        bench = out / "scan_shift_tb.v"
        bench.write_text(testbench(ports, chains, cycles, options.seed, options.top))
        sources = [str(bench), *[str(Path(path).resolve()) for path in [*options.netlist, *models]]]
        run(["iverilog", "-g2012", "-o", str(out / "shift.vvp"), *sources], out / "compile.log", options.timeout,
            "iverilog")
        (out / "shift.txt").unlink(missing_ok=True)
        run(["vvp", "-n", "shift.vvp"], out / "simulate.log", options.timeout, "vvp", cwd=out)
        need(out / "shift.txt", "shift log")
        results = judge(out / "shift.txt", chains, cycles)
    except (ScanError, OSError, ValueError) as error:
        print(f"RESULT scan_shift FAIL level={level} reason=\"{error}\"")
        return 1

    print(f"{'chain':>5} {'clock':<12} {'listed':>7} {'length':>7} {'inverts':>8}  fault")
    for result in results:
        length = "-" if result["length"] is None else result["length"]
        inverted = "-" if result["inverted"] is None else ("yes" if result["inverted"] else "no")
        print(f"{result['chain']:>5} {result['clock']:<12} {result['expected']:>7} {length:>7} {inverted:>8}  "
              f"{result['fault'] or ''}")
    faults = [result for result in results if result["fault"]]
    state = "FAIL" if faults else "PASS"
    flops = sum(result["expected"] for result in results)
    print(f"RESULT scan_shift {state} level={level} chains={len(results)} flops={flops} cycles={cycles} "
          f"faults={len(faults)}" + (f" first=chain{faults[0]['chain']}" if faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
