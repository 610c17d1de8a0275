#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CLOCK_GATE_DIR = FLOW_HOME / "platforms/asap7/yoSys"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
TESTBENCH = ROOT / "tb/xsim_tb.sv"
CONTROL_COUNT = 6
OUTPUT_DELAY_NS = 0.01

# Icarus limitations that do not change the results
KNOWN_NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path|sorry: constant selects in always_")


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def run_tool(command, log_path, timeout, echo=None):
    """Run a command, keep its output in a log and optionally pass lines on."""
    start = time.time()
    expired = threading.Event()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, env=dict(os.environ, TMPDIR="/tmp"))

        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if echo:
                    echo(line.rstrip("\n"))
            process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise CheckError("%s ran past %d s (log in %s)" % (Path(command[0]).name, timeout, log_path))
    return process.returncode, lines, time.time() - start


def design_files(replacements):
    """List the design's sources with any replacement files swapped in."""
    design = json.loads((ROOT / "design.json").read_text())
    by_name = {Path(path).name: Path(path) for path in replacements}
    files = []
    for name in design["files"]:
        path = by_name.pop(Path(name).name, ROOT / name)
        files.append(path)
    if by_name:
        raise CheckError("no design file to replace with %s" % ", ".join(str(path) for path in by_name.values()))
    for path in files:
        if not path.is_file():
            raise CheckError("missing source %s" % path)
    return files


def loop_array_copies(text):
    """Turn whole unpacked-array assignments into foreach loops.

    Icarus 13 refuses an assignment of one unpacked array to another, so a
    copy of such a file is simulated with the same assignment element by
    element. Nothing else in the file changes.
    """
    arrays = set(re.findall(r"\b(?:logic|reg|bit|wire)\b[^;=]*?\b(\w+)\s*\[[^\]]+\]\s*;", text))
    count = 0

    def rewrite(match):
        nonlocal count
        indent, target, operator, source = match.groups()
        if target not in arrays or source not in arrays:
            return match.group(0)
        count += 1
        return "%sforeach (%s[array_element]) %s[array_element] %s %s[array_element];" % (
            indent, target, target, operator, source)

    text = re.sub(r"^(\s*)(\w+)\s*(<=|=)\s*(\w+)\s*;", rewrite, text, flags=re.M)
    return text, count


def prepare_rtl(build, replacements):
    """Copy the RTL for Icarus and list the files to compile."""
    source_dir = build / "source"
    source_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for path in design_files(replacements):
        text, count = loop_array_copies(path.read_text())
        if count:
            copy = source_dir / path.name
            copy.write_text(text)
            say("rtl: %s has %d whole-array assignments, simulated element by element" % (path.name, count))
            files.append(copy)
        else:
            files.append(path)
    macros = sorted((ROOT / "rtl/macros").glob("*.sv"))
    if not macros:
        raise CheckError("no macro models in rtl/macros")
    kit_model = STDCELL_DIR / SEQUENTIAL_FILE
    if not kit_model.is_file():
        raise CheckError("missing kit model %s" % kit_model)
    return files + macros + [kit_model]


def write_netlist(database, build, timeout):
    """Write a netlist without physical cells from an OpenROAD database."""
    netlist = build / "netlist.v"
    script = build / "write_netlist.tcl"
    script.write_text("read_db %s\nwrite_verilog -remove_cells {FILLER* DECAP* TAPCELL*} %s\n" % (database, netlist))
    say("gates: writing the netlist of %s" % database)
    status, _, seconds = run_tool(["openroad", "-threads", "1", "-no_init", "-exit", str(script)],
                                  build / "write_netlist.log", timeout)
    if status != 0 or not netlist.is_file():
        raise CheckError("OpenROAD could not write the netlist (log in %s)" % (build / "write_netlist.log"))
    say("gates: netlist written in %.0f s" % seconds)
    return netlist


def prepare_cells(netlist, build):
    """Write the kit's cell models under each threshold-voltage suffix that the netlist uses."""
    text = netlist.read_text()
    flavours = sorted(set(re.findall(r"_ASAP7_75t_(L|R|SL)\b", text)))
    cell_dir = build / "cells"
    cell_dir.mkdir(parents=True, exist_ok=True)
    models = []
    for name in KIT_FILES:
        original = STDCELL_DIR / name
        if not original.is_file():
            raise CheckError("missing kit model %s" % original)
        kit_text = original.read_text()

        # Delay every flop and latch output by 10 ps
        # The netlist has no delays, so a flop behind a clock gate or clock
        # buffer would otherwise see its neighbours' new values at the same edge.
        if name == SEQUENTIAL_FILE:
            kit_text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                                      r"buf #(%g) (\1, \2);" % OUTPUT_DELAY_NS, kit_text)
            if count == 0:
                raise CheckError("no flop outputs found in %s" % original)
        for flavour in flavours:
            model = cell_dir / name.replace("_RVT_", "_%sVT_" % flavour)
            model.write_text(kit_text.replace("_ASAP7_75t_R", "_ASAP7_75t_%s" % flavour))
            models.append(model)
    if re.search(r"^\s*OPENROAD_CLKGATE\s", text, re.M):
        models.append(CLOCK_GATE_DIR / "cells_clkgate_R.v")
    say("gates: cell models for suffixes %s written to %s" % (", ".join(flavours), cell_dir))
    return models, len(set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)))


def simulate(label, build, sources, defines, timeout):
    """Compile and run the testbench, and read its results."""
    build.mkdir(parents=True, exist_ok=True)
    image = build / "xsim_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "xsim_tb", "-o", str(image)]
    command += ["-D%s" % define for define in defines]
    command += [str(TESTBENCH)] + [str(source) for source in sources]
    say("%s: compiling %d files" % (label, len(sources) + 1))
    status, lines, seconds = run_tool(command, build / "compile.log", timeout)
    problems = [line for line in lines if not KNOWN_NOISE.search(line) and ("error" in line.lower()
                                                                            or "sorry" in line)]
    if status != 0 or not image.is_file():
        for line in problems[:20]:
            say("    " + line)
        raise CheckError("%s: compile failed (log in %s)" % (label, build / "compile.log"))
    say("%s: compiled in %.0f s" % (label, seconds))

    say("%s: simulating" % label)
    status, lines, seconds = run_tool(["vvp", "-n", str(image)], build / "sim.log", timeout,
                                      echo=lambda line: say("    " + line))
    result = {"label": label, "seconds": seconds, "checked": set(), "failures": [], "unknown": {}}
    failed_lines = 0
    total = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] in ("reset", "release", "idle", "ready"):
            result["checked"].add(words[1])
            if words[-1] != "PASS":
                failed_lines += 1
                result["failures"].append(" ".join(words[:2]) + " " + words[-1])
        elif len(words) == 9 and words[0] == "data":
            result["unknown"][words[1]] = (int(words[2]), int(words[4]))
        match = re.match(r"tb: (\d+) failures", line)
        if match:
            total = int(match.group(1))

    # Trust only a run that finished and agrees with its own count
    if status != 0:
        result["failures"].append("vvp exited with %d" % status)
    if total is None:
        result["failures"].append("the testbench did not finish")
    elif total != failed_lines:
        result["failures"].append("the testbench counted %d failures in %d failing lines" % (total, failed_lines))
    if len(result["checked"]) != CONTROL_COUNT:
        result["failures"].append("%d control outputs reported, %d expected" % (len(result["checked"]),
                                                                                 CONTROL_COUNT))
    say("%s: simulated in %.0f s, %d failures" % (label, seconds, len(result["failures"])))
    return result


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of larimar_umh")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL")
    parser.add_argument("--gates", type=Path, help="netlist (.v) or OpenROAD database (.odb) to simulate")
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="RTL file to use instead of the design file of the same name")
    parser.add_argument("--build", type=Path, default=ROOT / "build/xsim")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()
    if not args.rtl and not args.gates:
        parser.error("give --rtl, --gates or both")

    build = args.build.resolve()
    results = []
    errors = []
    runs = []
    if args.rtl:
        runs.append("rtl")
    if args.gates:
        runs.append("gates")
    for label in runs:
        start = time.time()
        try:
            if label == "rtl":
                sources = prepare_rtl(build / "rtl", [path.resolve() for path in args.replace])
                result = simulate("rtl", build / "rtl", sources, [], args.timeout)
            else:
                gates = args.gates.resolve()
                if not gates.is_file():
                    raise CheckError("gates: no such file %s" % gates)
                (build / "gates").mkdir(parents=True, exist_ok=True)
                if gates.suffix == ".odb":
                    netlist = write_netlist(gates, build / "gates", args.timeout)
                else:
                    netlist = gates
                say("gates: netlist %s" % netlist)
                models, cell_kinds = prepare_cells(netlist, build / "gates")
                say("gates: %d cell kinds in the netlist" % cell_kinds)
                macros = sorted((ROOT / "rtl/macros").glob("*.sv"))
                result = simulate("gates", build / "gates", [netlist] + macros + models, ["OPENROAD_CLKGATE"],
                                  args.timeout)
            result["total"] = time.time() - start
            results.append(result)
        except CheckError as error:
            say("%s: cannot run: %s" % (label, error))
            errors.append(label)

    # Summarize
    say("")
    say("%-6s %-9s %-12s %-9s %s" % ("run", "controls", "unknown bits", "time (s)", "result"))
    for result in results:
        unknown = sum(count for count, _ in result["unknown"].values())
        width = sum(total for _, total in result["unknown"].values())
        say("%-6s %-9d %-12s %-9.0f %s" % (result["label"], len(result["checked"]), "%d/%d" % (unknown, width),
                                           result["total"], "FAIL" if result["failures"] else "PASS"))
        for failure in result["failures"]:
            say("       %s" % failure)
    for label in errors:
        say("%-6s %-9s %-12s %-9s %s" % (label, "-", "-", "-", "FAIL (did not run)"))
    passed = not errors and all(not result["failures"] for result in results)
    say("XSIM PASS" if passed else "XSIM FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
