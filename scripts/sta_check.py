#!/usr/bin/env python3
# ============================================================================
# sta_check.py : flat timing, clock tree and Gray pointer runs
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CHECKS = {"flat_timing": "flat_timing.tcl", "clock_tree": "clock_tree.tcl", "gray_pointer": "gray_pointer.tcl"}

GROUP = re.compile(r"^GROUP (\S+)\s+setup\s+(-|-?\d+\.\d)\s+(-?\d+\.\d)\s+(\d+)\s+hold\s+(-|-?\d+\.\d)\s+(-?\d+\.\d)\s+(\d+)$")
CLOCK = re.compile(r"^CLOCK (\S+)\s+(\d+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(\d+)\s+(\d+)$")
SUMMARY = re.compile(r"^SUMMARY (PASS|FAIL) (.*)$")
SESSION = re.compile(r"^SESSION level=(\S+) corner=(\S+) mode=(\S+) parasitics=([01])$")

# A constraint that names nothing leaves its paths untimed, which the timer
# only warns about.
UNMATCHED = re.compile(r"^Warning.*(not found|no valid objects|unknown path group)")


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="One-corner sta sessions of the project's own timing checks")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--level", choices=("flat", "lad_port"), default="flat")
    parser.add_argument("--top-netlist")
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-spef", help="may hold {corner}")
    parser.add_argument("--port-spef", help="may hold {corner}")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF and with ideal clocks; every figure is an estimate")
    parser.add_argument("--corners", nargs="+", choices=("SS", "FF"))
    parser.add_argument("--modes", nargs="+", choices=("func", "shift"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2, 3, 4))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    options = parser.parse_args()

    # Flat timing covers both corners and modes, the others the slow corner
    # in func, where the specification sets their limits.
    if options.corners is None:
        options.corners = ["SS", "FF"] if options.check == "flat_timing" else ["SS"]
    if options.modes is None:
        options.modes = ["func", "shift"] if options.check == "flat_timing" else ["func"]
    if options.check == "flat_timing" and options.level != "flat":
        parser.error("flat timing is run on the flat block only")
    if options.level == "flat" and not options.top_netlist:
        parser.error("the flat block needs --top-netlist")
    if options.no_parasitics and (options.top_spef or options.port_spef):
        parser.error("--no-parasitics with SPEF given")
    if not options.no_parasitics and (not options.port_spef or (options.level == "flat" and not options.top_spef)):
        parser.error("SPEF of every level is required, or --no-parasitics for an estimate")
    return options


def session(options, corner, mode):
    """Runs one sta session and returns its parsed lines."""
    out = Path(options.out)
    name = f"{corner}_{mode}"
    environment = {
        "CHECK_LEVEL": options.level,
        "CHECK_CORNER": corner,
        "CHECK_MODE": mode,
        "CHECK_PORT_NETLIST": options.port_netlist,
        "CHECK_TOP_NETLIST": options.top_netlist or "",
        "CHECK_PORT_SPEF": "" if options.no_parasitics else options.port_spef.format(corner=corner),
        "CHECK_TOP_SPEF": "" if options.no_parasitics or options.level != "flat" else options.top_spef.format(corner=corner),
        "CHECK_REPORT": str(out / f"{name}.rpt"),
    }
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / CHECKS[options.check])]
    log = out / f"{name}.log"
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True,
                                text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: sta ran past {options.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
        raise CheckError(f"{name}: sta exited {result.returncode}: {errors[-1] if errors else 'see ' + str(log)}")

    parsed = {"groups": [], "clocks": [], "summary": None, "session": None, "done": False}
    for line in result.stdout.splitlines():
        if UNMATCHED.match(line):
            raise CheckError(f"{name}: {line}")
        if line.startswith("SESSION"):
            match = SESSION.match(line)
            if not match:
                raise CheckError(f"{name}: unparsed line '{line}'")
            parsed["session"] = match.groups()
        elif line.startswith("GROUP"):
            match = GROUP.match(line)
            if not match:
                raise CheckError(f"{name}: unparsed line '{line}'")
            parsed["groups"].append(match.groups())
        elif line.startswith("CLOCK"):
            match = CLOCK.match(line)
            if not match:
                raise CheckError(f"{name}: unparsed line '{line}'")
            parsed["clocks"].append(match.groups())
        elif line.startswith("SUMMARY"):
            match = SUMMARY.match(line)
            if not match:
                raise CheckError(f"{name}: unparsed line '{line}'")
            parsed["summary"] = match.groups()
        elif line == "DONE":
            parsed["done"] = True
    want = (options.level, corner, mode, "0" if options.no_parasitics else "1")
    if parsed["session"] != want:
        raise CheckError(f"{name}: session reports {parsed['session']}, {want} expected")
    if options.check == "flat_timing" and (not parsed["done"] or not parsed["groups"]):
        raise CheckError(f"{name}: no slack table in the session's output")
    if options.check != "flat_timing" and parsed["summary"] is None:
        raise CheckError(f"{name}: no summary line in the session's output")
    return name, parsed


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def flat_timing_result(sessions):
    """Worst slack over every session and group, and the worst session's
    total negative slack, for setup and for hold."""
    worst = {"setup": (None, ""), "hold": (None, "")}
    totals = {"setup": 0.0, "hold": 0.0}
    for name, parsed in sessions:
        session_totals = {"setup": 0.0, "hold": 0.0}
        for group, setup, setup_total, _, hold, hold_total, _ in parsed["groups"]:
            for side, slack, total in (("setup", setup, setup_total), ("hold", hold, hold_total)):
                session_totals[side] += float(total)
                if slack != "-" and (worst[side][0] is None or float(slack) < worst[side][0]):
                    worst[side] = (float(slack), f"{name}/{group}")
        for side in totals:
            totals[side] = min(totals[side], session_totals[side])
    if worst["setup"][0] is None or worst["hold"][0] is None:
        raise CheckError("no setup or no hold check was timed")
    passed = worst["setup"][0] >= 0 and worst["hold"][0] >= 0
    fields = (f"setup_wns_ps={worst['setup'][0]:.1f} setup_tns_ps={totals['setup']:.1f} setup_at={worst['setup'][1]} "
              f"hold_wns_ps={worst['hold'][0]:.1f} hold_tns_ps={totals['hold']:.1f} hold_at={worst['hold'][1]} "
              f"sessions={len(sessions)}")
    return passed, fields


def clock_tree_result(sessions):
    name, parsed = sessions[0]
    if not parsed["clocks"]:
        raise CheckError(f"{name}: no clock table in the session's output")
    figures = {}
    for clock, sinks, low, high, skew, insertion, leaf, unbuffered in parsed["clocks"]:
        kind = "lane" if re.match(r"^(p\d_)?lane\d_clk$", clock) else clock.removesuffix("_clk")
        skew_worst, insertion_worst = figures.get(kind, (0.0, 0.0))
        figures[kind] = (max(skew_worst, float(skew)), max(insertion_worst, float(insertion)))
    fields = " ".join(f"{kind}_skew_ps={skew:.1f} {kind}_insertion_ps={insertion:.1f}"
                      for kind, (skew, insertion) in sorted(figures.items()))
    state, rest = parsed["summary"]
    return state == "PASS", f"{fields} {rest}"


def gray_pointer_result(sessions):
    name, parsed = sessions[0]
    state, rest = parsed["summary"]
    return state == "PASS", rest


def main():
    options = arguments()
    Path(options.out).mkdir(parents=True, exist_ok=True)
    runs = [(corner, mode) for mode in options.modes for corner in options.corners]
    estimate = "yes" if options.no_parasitics else "no"
    try:
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            sessions = list(pool.map(lambda run: session(options, *run), runs))
        passed, fields = {"flat_timing": flat_timing_result, "clock_tree": clock_tree_result,
                          "gray_pointer": gray_pointer_result}[options.check](sessions)
    except (CheckError, OSError, ValueError) as error:
        print(f"RESULT {options.check} FAIL level={options.level} estimate={estimate} reason=\"{error}\"")
        return 1
    for name, parsed in sessions:
        for group in parsed["groups"]:
            print(f"{name:<10} {group[0]:<14} setup {group[1]:>9} {group[2]:>12} {group[3]:>7}  "
                  f"hold {group[4]:>9} {group[5]:>12} {group[6]:>7}")
        for clock in parsed["clocks"]:
            print(f"{name:<10} {clock[0]:<14} sinks {clock[1]:>7} skew {clock[4]:>8} insertion {clock[5]:>8}")
    print(f"RESULT {options.check} {'PASS' if passed else 'FAIL'} level={options.level} estimate={estimate} {fields}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
