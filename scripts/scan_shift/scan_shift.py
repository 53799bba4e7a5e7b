#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a gate-level netlist."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "scripts", "scan_shift")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog")
KIT_CELLS = [
    "stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
RESULTS = "build/flow/{0}/results/asap7/{0}/base"
CHAINS = {"iqc_tile": 2, "iqc_top": 8}


class CheckError(Exception):
    pass


def run(command, log, timeout, **options):
    print("+ " + " ".join(command), flush=True)
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True, **options)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The compiler leaves make and its jobs behind unless the whole group goes.
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"{os.path.basename(log)} timed out after {timeout} s")
    print(f"  {time.time() - start:.0f} s, exit {status}, log {os.path.relpath(log, ROOT)}", flush=True)
    return status


def walk_chains(odb, out, name, timeout):
    log = os.path.join(out, f"walk_{name}.log")
    status = run(["openroad", "-exit", "-no_init", "scripts/check_chains.tcl"], log, timeout,
                 env=dict(os.environ, CHAIN_ODB=odb))
    text = open(log).read()
    if status != 0 or "PASS:" not in text:
        raise CheckError(f"the chain walk of {odb} failed, so it gives no lengths to expect")
    chains = {}
    for match in re.finditer(r"^chain (\d+): (\d+) flops, (?:(\d+) tile chains, )?"
                             r"(?:(\d+) lockup latches, )?(\d+) inversions", text, re.M):
        k, flops, tiles, latches, inversions = (int(value or 0) for value in match.groups())
        chains[k] = dict(flops=flops, tiles=tiles, latches=latches, inversions=inversions)
    if not chains:
        raise CheckError(f"no chain lines in {log}")
    return chains


def expected_chains(args, out):
    chains = CHAINS[args.design]
    if args.lengths:
        lengths = [int(value) for value in args.lengths.split(",")]
        if len(lengths) != chains:
            raise CheckError(f"{len(lengths)} lengths given for {chains} chains")
        return [(length, None) for length in lengths]

    own = walk_chains(args.odb, out, args.design, args.timeout)
    if sorted(own) != list(range(chains)):
        raise CheckError(f"the walk found chains {sorted(own)}, expected {chains}")
    if args.design == "iqc_tile":
        return [(own[k]["flops"], own[k]["inversions"] % 2) for k in range(chains)]

    # Every top chain passes both chains of one tile.
    tile = walk_chains(args.tile_odb, out, "iqc_tile", args.timeout)
    tile_flops = sum(chain["flops"] for chain in tile.values())
    tile_inversions = sum(chain["inversions"] for chain in tile.values())
    expected = []
    for k in range(chains):
        if own[k]["tiles"] != len(tile):
            raise CheckError(f"chain {k} passes {own[k]['tiles']} tile chains, expected {len(tile)}")
        expected.append((own[k]["flops"] + tile_flops,
                         (own[k]["inversions"] + tile_inversions) % 2))
    return expected


def strip_specify(text):
    return re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)


def write_models(out):
    path = os.path.join(out, "cells.v")
    sources = [os.path.join(KIT, name) for name in KIT_CELLS] + [os.path.join(HERE, "scan_cells.v")]
    with open(path, "w") as models:
        for source in sources:
            if not os.path.isfile(source):
                raise CheckError(f"cell models {source} missing")
            text = strip_specify(open(source).read())
            for flavour in ("R", "L", "SL"):
                models.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
                models.write("\n")

    # The kit's RAM model as a run-time copy without its timing block
    ram = os.path.join(out, "fakeram_256x128.v")
    with open(ram, "w") as copy:
        copy.write(strip_specify(open(os.path.join(KIT, "fakeram_256x128.v")).read()))
    return [path, ram, os.path.join(ROOT, "rtl", "macro", "fakeram7_64x256.sv")]


def netlist_from_odb(odb, out, timeout):
    path = os.path.join(out, os.path.splitext(os.path.basename(odb))[0] + ".v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {odb}\n")
        tcl.write("set physical {}\n")
        tcl.write("foreach lib [[ord::get_db] getLibs] {\n")
        tcl.write("  foreach master [$lib getMasters] {\n")
        tcl.write("    set signals [lsearch -all -inline -not -regexp "
                  "[lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]\n")
        tcl.write("    if {![llength $signals]} { lappend physical [$master getName] }\n")
        tcl.write("  }\n")
        tcl.write("}\n")
        tcl.write(f"write_verilog -remove_cells $physical {path}\n")
    if run(["openroad", "-exit", "-no_init", script], os.path.join(out, "write_netlist.log"),
           timeout) != 0 or not os.path.isfile(path):
        raise CheckError(f"no netlist written from {odb}")
    return path


def break_link(netlist, out):
    """Copy the netlist with one flop's SI moved onto its predecessor's SI net."""
    text = open(netlist).read()
    flops = []
    for match in re.finditer(r"\bSDFHx\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*[,)]?", match.group(2) + ")"))
        flops.append((match, pins))
    driver = {pins["QN"].strip(): (match, pins) for match, pins in flops}
    candidates = [(match, pins) for match, pins in flops if pins["SI"].strip() in driver]
    if not candidates:
        raise CheckError("no flop in the netlist takes SI straight from another flop")
    match, pins = candidates[len(candidates) // 2]
    predecessor, previous = driver[pins["SI"].strip()]
    body = re.sub(r"\.SI\((.*?)\)", lambda _: f".SI({previous['SI']})", match.group(0), count=1)
    path = os.path.join(out, "broken_" + os.path.basename(netlist))
    with open(path, "w") as copy:
        copy.write(text[:match.start()] + body + text[match.end():])
    print(f"broken on purpose: SI of {match.group(1)} moved from {pins['SI'].strip()} "
          f"onto {previous['SI'].strip()}, the SI net of {predecessor.group(1)}", flush=True)
    return path


def rename_clashes(netlist, out):
    """Give instances that share a net's name a name of their own, in a copy."""
    text = open(netlist).read()
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;",
                          text, re.M))
    renamed = []

    def rename(match):
        name = match.group(3)
        if name not in nets:
            return match.group(0)
        renamed.append(name)
        return match.group(1) + match.group(2) + " " + name + "_cell" + match.group(4)

    text = re.sub(r"^(\s*)(\w+)\s+(\\\S+|\w+)(\s*\()", rename, text, flags=re.M)
    if not renamed:
        return netlist
    module = re.search(r"^module\s+(\S+)", text, re.M).group(1)
    path = os.path.join(out, f"renamed_{module}.v")
    with open(path, "w") as copy:
        copy.write(text)
    print(f"{len(renamed)} instances renamed in a copy, because they share a net's name "
          f"(such as {renamed[0]}), which Verilator refuses", flush=True)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=sorted(CHAINS))
    parser.add_argument("--odb", help="database whose chains are walked for the expected lengths")
    parser.add_argument("--netlist", help="netlist to simulate, or 'odb' to write one from --odb")
    parser.add_argument("--tile-odb", help="tile database, for the tile chains inside a top chain")
    parser.add_argument("--tile-netlist", help="tile netlist behind the top's iqc_tile instances")
    parser.add_argument("--lengths", help="comma-separated chain lengths instead of the walk")
    parser.add_argument("--break-link", action="store_true",
                        help="simulate a copy with one SI link moved; the check must fail")
    parser.add_argument("--out", help="build folder")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a step may take")
    args = parser.parse_args()

    default_odb = os.path.join(ROOT, RESULTS.format(args.design), "6_final.odb")
    tile_results = os.path.join(ROOT, RESULTS.format("iqc_tile"))
    args.odb = os.path.abspath(args.odb or default_odb)
    args.tile_odb = os.path.abspath(args.tile_odb or os.path.join(tile_results, "6_final.odb"))
    tile_netlist = os.path.abspath(args.tile_netlist or os.path.join(tile_results, "6_final.v"))
    out = os.path.abspath(args.out or os.path.join(
        ROOT, "build", "scan_shift", args.design + ("_broken" if args.break_link else "")))
    os.makedirs(out, exist_ok=True)
    for stale in ("shift.log", os.path.join("obj", "scan_shift")):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    start = time.time()

    try:
        needed = []
        if not args.lengths or args.netlist == "odb":
            needed.append(args.odb)
        if args.design == "iqc_top":
            needed += [tile_netlist] + ([] if args.lengths else [args.tile_odb])
        for path in needed:
            if not os.path.isfile(path):
                raise CheckError(f"{path} missing")

        if args.netlist == "odb":
            netlist = netlist_from_odb(args.odb, out, args.timeout)
        else:
            netlist = os.path.abspath(args.netlist or os.path.splitext(args.odb)[0] + ".v")
            if not os.path.isfile(netlist):
                raise CheckError(f"{netlist} missing")
        print(f"netlist {os.path.relpath(netlist, ROOT)}", flush=True)
        if args.design == "iqc_top":
            print(f"tile netlist {os.path.relpath(tile_netlist, ROOT)}", flush=True)

        expected = expected_chains(args, out)
        if args.break_link:
            netlist = break_link(netlist, out)

        sources = write_models(out)
        if args.design == "iqc_top":
            sources += [rename_clashes(tile_netlist, out)]
        sources += [rename_clashes(netlist, out), os.path.join(HERE, "scan_shift_tb.sv")]

        # build
        binary = os.path.join(out, "obj", "scan_shift")
        command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
                   "-j", str(args.jobs), "--build-jobs", str(args.jobs),
                   "-Mdir", os.path.join(out, "obj"), "-o", "scan_shift"]
        if args.design == "iqc_top":
            command += ["-DTOP"]
        status = run(command + sources, os.path.join(out, "build.log"), args.timeout)
        if status != 0 or not os.path.isfile(binary):
            raise CheckError("the simulation did not build")

        # shift
        plusargs = []
        for k, (length, parity) in enumerate(expected):
            plusargs.append(f"+length{k}={length}")
            if parity is not None:
                plusargs.append(f"+parity{k}={parity}")
        log = os.path.join(out, "shift.log")
        status = run([binary, "+verilator+rand+reset+2"] + plusargs, log, args.timeout)
        text = open(log).read()
        lines = [line for line in text.splitlines()
                 if line.startswith("chain ") or line.startswith("SCAN_SHIFT")]
        print("\n".join(lines), flush=True)
        passed = len(re.findall(r"^chain \d+: length .*, PASS$", text, re.M))
        if status != 0 or passed != len(expected) or "SCAN_SHIFT PASS" not in text:
            print(f"scan shift: FAIL on {os.path.relpath(netlist, ROOT)} ({time.time() - start:.0f} s)")
            return 1
    except CheckError as error:
        print(f"SCAN_SHIFT FAIL: {error}")
        print(f"scan shift: FAIL ({time.time() - start:.0f} s)")
        return 1

    print(f"scan shift: PASS on {os.path.relpath(netlist, ROOT)} ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
