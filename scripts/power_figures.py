#!/usr/bin/env python3
# Full, partial and idle power figures

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim
from gatesim import CheckError, say

TAG = "power"
WINDOWS = {
    "full": ("workload", "back-to-back lines"),
    "partial": ("partial", "one line slot in four"),
    "idle": ("idle", "no lines, after idle closing"),
    "run": ("workload", "whole workload run, as sign-off reads it"),
}
SPACING = {"full": 528, "partial": 4 * 528}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C"}
JUDGED_CORNER = "slow"
LIMITS = {"partial": 0.40, "idle": 0.15}


def run_bench(binary, work, window, stop):
    """Run the bench up to the opening or the close of a window and return its summary line and activity file."""
    test = WINDOWS[window][0]
    name = "%s_%s" % (window, stop)
    saif = os.path.join(work, name + ".saif")
    log = os.path.join(work, name + ".log")
    if os.path.exists(saif):
        os.remove(saif)
    command = [binary, "+test=" + test, "+window=" + window, "+stop=" + stop, "+dump=" + saif, "+period_ns=8.333"]
    with open(os.path.join(work, name + ".cmd"), "w") as handle:
        handle.write(" ".join(command).replace(gatesim.ROOT + "/", "") + "\n")
    try:
        output = subprocess.run(command, cwd=gatesim.ROOT, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckError("the %s simulation timed out" % name)
    with open(log, "w") as handle:
        handle.write(output.stdout + output.stderr)
    if output.returncode != 0:
        raise CheckError("the %s simulation exited with status %d, see %s" % (name, output.returncode, log))
    failures = [line for line in output.stdout.splitlines() if "BENCH FAIL" in line or "[power] FAIL" in line]
    if failures:
        raise CheckError("the %s simulation failed: %s" % (name, failures[0]))
    marker = "opens" if stop == "open" else "closes"
    lines = [line for line in output.stdout.splitlines() if re.match(r"\[power\] \w+ window %s" % marker, line)]
    if len(lines) != 1:
        raise CheckError("the %s simulation gives no window line, see %s" % (name, log))
    if window == "run" and "BENCH PASS" not in output.stdout:
        raise CheckError("the workload run on the netlists does not pass its bench, see %s" % log)
    if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
        raise CheckError("the %s simulation wrote no activity file" % name)
    return lines[0], saif


SAIF_FIELD = re.compile(r"\((DURATION|T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")


SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")


def subtract_saif(later, earlier, result):
    """Write the activity between two dumps of one run, which differ only in where they stop."""
    with open(later) as late, open(earlier) as early, open(result, "w") as out:
        for number, (line, base) in enumerate(zip(late, early), start=1):
            if SAIF_FIELD.sub("#", line) != SAIF_FIELD.sub("#", base):
                raise CheckError("%s and %s differ in structure at line %d" % (later, earlier, number))
            values = [int(value) for field, value in SAIF_FIELD.findall(base)]
            values.reverse()

            def difference(match):
                value = int(match.group(2)) - values.pop()
                if value < 0:
                    raise CheckError("%s runs behind %s at line %d" % (later, earlier, number))
                return "(%s %d)" % (match.group(1), value)
            out.write(readable_saif_line(SAIF_FIELD.sub(difference, line)))
        if late.readline() or early.readline():
            raise CheckError("%s and %s differ in length" % (later, earlier))


def readable_saif(source, result):
    with open(source) as handle, open(result, "w") as out:
        for line in handle:
            out.write(readable_saif_line(line))


def readable_saif_line(line):
    """Quote instance names that sta's SAIF reader cannot take as they stand, and drop such nets.

    A quoted instance name keeps its slashes escaped, which is how sta stores an escaped Verilog name. A net
    whose name holds a slash is a wire inside a flattened module, never a pin, so sta would not use it.
    """
    instance = re.match(r"^(\s*\(INSTANCE )(\S+)\s*$", line)
    if instance:
        name = instance.group(2)
        if not SAIF_NAME.match(name):
            name = '"%s" %s' % (name.replace("\\", "\\\\").replace("/", "\\\\/"), "cell")
        return "%s%s\n" % (instance.group(1), name)
    net = re.match(r"^\s*\((\S+) \(T0 ", line)
    if net and not SAIF_NAME.match(net.group(1)):
        return ""
    return line


def simulate(binary, work, window):
    """Return the summary line and the activity file of one window."""
    if window == "run":
        closing, through = run_bench(binary, work, window, "close")
        saif = os.path.join(work, window + ".saif")
        readable_saif(through, saif)
        return closing, saif
    opening, before = run_bench(binary, work, window, "open")
    closing, through = run_bench(binary, work, window, "close")
    saif = os.path.join(work, window + ".saif")
    subtract_saif(through, before, saif)
    return closing, saif


def judge_window(window, line):
    """Hold each window to the load that it stands for."""
    if window == "run":
        return
    match = re.search(r": ([\d.]+) ns, (\d+) lines, spacing (\d+) cycles, (\d+) ejects", line)
    if not match:
        raise CheckError("unparsed window line: %s" % line)
    span, lines, spacing, ejects = float(match.group(1)), int(match.group(2)), int(match.group(3)), int(match.group(4))
    if window in SPACING:
        if spacing != SPACING[window] or lines < 4:
            raise CheckError("the %s window holds %d lines at %d cycles, not lines every %d cycles" % (
                window, lines, spacing, SPACING[window]))
    elif lines != 0 or ejects != 0 or span < 2000.0:
        raise CheckError("the idle window holds %d lines and %d ejects in %.1f ns" % (lines, ejects, span))


def report_power(options, work, window, corner, saif):
    """Read the activity into sta at one corner and return its power groups in mW and the annotated share."""
    log = os.path.join(work, "%s_%s_power.log" % (window, corner))
    environment = dict(os.environ, PART_NETLIST=options.part, TOP_NETLIST=options.top,
                       PART_SPEF=corner_spef(options.part_spef, corner), TOP_SPEF=corner_spef(options.top_spef, corner),
                       CORNER=CORNERS[corner], ACTIVITY=saif, SCOPE=options.scope)
    try:
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/power_figures.tcl"]
        output = subprocess.run(command, cwd=gatesim.ROOT,
                                env=environment, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckError("sta timed out on the %s window at %s" % (window, corner))
    text = output.stdout + output.stderr
    with open(log, "w") as handle:
        handle.write(text)
    if output.returncode != 0 or "power: done" not in text or re.search(r"^Error", text, flags=re.M):
        raise CheckError("sta failed on the %s window at %s, see %s" % (window, corner, log))
    if "power: corner %s" % CORNERS[corner] not in text:
        raise CheckError("sta did not read the %s corner, see %s" % (corner, log))
    if "none" not in (options.part_spef, options.top_spef):
        match = re.search(r"^power: loaded drivers without parasitics (\d+)$", text, flags=re.M)
        if not match:
            raise CheckError("no parasitics annotation count at %s, see %s" % (corner, log))
        if int(match.group(1)) > 0:
            raise CheckError("%s loaded drivers have no parasitics at %s, see %s" % (match.group(1), corner, log))

    # Take the first report, which covers the whole design
    macros_at = re.search(r"^power: \d+ macros", text, flags=re.M)
    if not macros_at:
        raise CheckError("no macro report from sta, see %s" % log)
    design_report = text[:macros_at.start()]
    groups = {}
    for group in GROUPS:
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, design_report, flags=re.M)
        if not match:
            raise CheckError("no %s line in the power report, see %s" % (group, log))
        groups[group] = float(match.group(4)) * 1000.0
    annotated = annotation_share(text, log)
    number = r"[-+.\de]+"
    for partition in range(4):
        match = re.search(r"^\s*(?:%s\s+){3}(%s)\s+u_part%d\s*$" % (number, number, partition), text[macros_at.end():],
                          flags=re.M)
        if not match:
            raise CheckError("no power line for u_part%d, see %s" % (partition, log))
        groups["u_part%d" % partition] = float(match.group(1)) * 1000.0

    # Take each macro's power and clock edge rate
    macros = {}
    for name, _, rate in re.findall(r"^power: clock edges (\S+) (\S+) (\S+)$", text, flags=re.M):
        macros.setdefault(name, {"edges": 0.0})["edges"] += float(rate)
    for name in macros:
        match = re.search(r"^\s*(?:%s\s+){2}(%s)\s+(%s)\s+%s\s*$" % (number, number, number, re.escape(name)),
                          text[macros_at.end():], flags=re.M)
        if not match:
            raise CheckError("no power line for macro %s, see %s" % (name, log))
        macros[name]["leakage"] = float(match.group(1)) * 1000.0
        macros[name]["total"] = float(match.group(2)) * 1000.0
    if len(macros) != 20:
        raise CheckError("clock edges of %d macros, not 20, see %s" % (len(macros), log))
    return groups, annotated, macros


def scaled_srams(macros, full):
    """Estimate the SRAMs from their full-load power, scaled by the edges at their clock pins, plus leakage.

    sta weighs the macros' state-dependent clock energy as if the enables were independent of each other and of the
    clock edges, which leaves far too little at partial load. Each bank's clock is gated with its work, so its
    energy per edge stays close to that at full load.
    """
    total = 0.0
    for name, macro in macros.items():
        reference = full[name]
        if reference["edges"] <= 0.0:
            raise CheckError("the clock of macro %s has no edge at full load" % name)
        total += macro["leakage"] + (reference["total"] - reference["leakage"]) * macro["edges"] / reference["edges"]
    return total


def corner_spef(path, corner):
    return path if path == "none" else path.replace("CORNER", CORNERS[corner])


def annotation_share(text, log):
    """Share of the pins whose activity comes from the simulation."""
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, flags=re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, flags=re.M)
    if not annotated or not missing:
        raise CheckError("no activity annotation count in %s" % log)
    return int(annotated.group(1)) / (int(annotated.group(1)) + int(missing.group(1)))


def signoff_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("no sign-off report to compare with: %s" % error)
    figures = report.get("figures", {})
    if "power_mw" not in figures or "power" in report.get("not_run", []):
        raise CheckError("%s has no power_mw figure" % path)
    return float(figures["power_mw"])


def signoff_corner(path):
    """Name the corner of sign-off's own power run from the session script that its run left beside the report."""
    script = os.path.join(os.path.dirname(path), "power", "power.tcl")
    try:
        with open(script) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("the corner of sign-off's power run is unknown: %s" % error)
    found = set(re.findall(r"sg13g2_stdcell_(\w+)\.lib", text)) | set(re.findall(r"/parasitics/(\w+)\.spef", text))
    if len(found) != 1:
        raise CheckError("sign-off's power run in %s reads the corners %s, not exactly one" % (
            script, ", ".join(sorted(found)) or "none"))
    return found.pop()


def source_commit():
    """Return the checked-out commit and the tracked files that differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=gatesim.ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=gatesim.ROOT,
                                 capture_output=True, text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError("the commit of the checkout is unknown: %s" % error)
    return head, [line[3:] for line in changed if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="Measure full, partial and idle power at the slow and typical corners.")
    parser.add_argument("--part", default="build/signoff/fbd_part/layout/final.v")
    parser.add_argument("--top", default="build/signoff/fbd_top/layout/final.v")
    parser.add_argument("--part-spef", default="build/signoff/fbd_part/parasitics/CORNER.spef",
                        help='a SPEF path in which CORNER stands for the corner name, or "none" for pin loads only')
    parser.add_argument("--top-spef", default="build/signoff/fbd_top/parasitics/CORNER.spef",
                        help='a SPEF path in which CORNER stands for the corner name, or "none" for pin loads only')
    parser.add_argument("--signoff", default="build/signoff/fbd_top/report.json")
    parser.add_argument("--signoff-part", default="build/signoff/fbd_part/report.json")
    parser.add_argument("--no-signoff", action="store_true",
                        help="leave out the comparison with sign-off's power figures")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--scope", default="power_tb/bench/dut")
    parser.add_argument("--work", default="build/checks2/power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse-activity", action="store_true",
                        help="read the activity files of the last run in the work folder instead of simulating")
    options = parser.parse_args()

    # Check the inputs
    # Each corner must read its own extraction, so a SPEF path without CORNER is refused.
    for path in (options.part, options.top, "tb/fbd_tb.sv", "tests/power_tb.sv", "constraints/fbd_top.func.sdc"):
        gatesim.need_file(os.path.join(gatesim.ROOT, path), "input")
    for path in (options.part_spef, options.top_spef):
        if path == "none":
            continue
        if "CORNER" not in path:
            raise CheckError("SPEF path %s holds no CORNER, so both corners would read one extraction" % path)
        for corner in CORNERS:
            gatesim.need_file(os.path.join(gatesim.ROOT, corner_spef(path, corner)), "SPEF")
    gatesim.need_tool("sta")
    say(TAG, "partition %s, wires %s" % (options.part, options.part_spef))
    say(TAG, "top %s, wires %s" % (options.top, options.top_spef))
    if "none" in (options.part_spef, options.top_spef):
        say(TAG, "NO EXTRACTED WIRES on a level given as none, which takes pin loads only")
    commit = source_commit()
    say(TAG, "commit %s%s" % (commit[0], ", with changes in %s" % " ".join(commit[1]) if commit[1] else ""))
    work = os.path.join(gatesim.ROOT, options.work)
    os.makedirs(work, exist_ok=True)

    # Take the activity of each window
    if options.reuse_activity:
        results = reused_activity(work)
    else:
        results = simulated_activity(options, work)
    for window, (line, saif) in results.items():
        print(line, flush=True)
        judge_window(window, line)
    report_figures(options, work, results, commit)


def reused_activity(work):
    say(TAG, "REUSING the activity files of the last run in %s" % work)
    results = {}
    for window in WINDOWS:
        saif = gatesim.need_file(os.path.join(work, window + ".saif"), "activity file")
        with open(os.path.join(work, window + "_close.log")) as handle:
            lines = [line.strip() for line in handle if re.match(r"\[power\] \w+ window closes", line)]
        if len(lines) != 1:
            raise CheckError("no window line in the last %s run" % window)
        results[window] = (lines[0], saif)
    return results


def simulated_activity(options, work):
    """Build the bench on the netlists and simulate every window."""
    models = gatesim.cell_models(TAG, os.path.join(work, "models"))
    sources = models + gatesim.sram_models() + [options.part, options.top, "tb/fbd_tb.sv", "tests/power_tb.sv"]
    binary = gatesim.verilate(TAG, work, "power_tb", sources, extra=["--trace-saif", "--trace-underscore"],
                              threads=options.threads, kept=["fbd_top", "fbd_part"])

    # Simulate the four windows
    say(TAG, "simulating %s, each window as a run to its close less a run to its opening" % ", ".join(WINDOWS))
    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        runs = {window: pool.submit(simulate, binary, work, window) for window in WINDOWS}
        return {window: run.result() for window, run in runs.items()}


def bench_commands(work, window):
    """Return the commands of the bench runs that gave a window's activity."""
    stops = ("close",) if window == "run" else ("open", "close")
    commands = []
    for stop in stops:
        path = gatesim.need_file(os.path.join(work, "%s_%s.cmd" % (window, stop)), "bench command")
        with open(path) as handle:
            commands.append(handle.read().strip())
    return commands


def report_figures(options, work, results, commit):
    # Read each window's activity into sta at both corners
    say(TAG, "reading the activity into sta at %s, %d sessions at a time" % (
        " and ".join(CORNERS.values()), options.threads))
    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        reports = {(corner, window): pool.submit(report_power, options, work, window, corner, saif)
                   for corner in CORNERS for window, (line, saif) in results.items()}
        powers = {key: report.result() for key, report in reports.items()}

    # Print the figures, standard cells apart from SRAMs
    figures = {}
    heading = ("corner", "window", "whole mW", "cells mW", "seq", "comb", "clock", "srams", "by edges", "annotated")
    say(TAG, "%-8s %-8s %10s %10s %10s %10s %10s %10s %10s %9s" % heading)
    for corner in CORNERS:
        for window in WINDOWS:
            groups, annotated, macros = powers[corner, window]
            whole = groups["Total"] - groups["Pad"]
            cells = whole - groups["Macro"]
            scaled = scaled_srams(macros, powers[corner, "full"][2])
            figures[corner, window] = {"whole": whole, "cells": cells, "srams": groups["Macro"], "scaled": scaled,
                                       "whole_scaled": cells + scaled}
            say(TAG, "%-8s %-8s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %8.1f%%" % (
                corner, window, whole, cells, groups["Sequential"], groups["Combinational"],
                groups["Clock"], groups["Macro"], scaled, 100.0 * annotated))
            if annotated < 0.95:
                raise CheckError("only %.1f%% of the pins have simulated activity in the %s window at %s" % (
                    100.0 * annotated, window, corner))

    # Judge the standard-cell ratios at the slow corner and report the typical ones beside them
    failed = False
    verdicts = {}
    for corner in CORNERS:
        full = figures[corner, "full"]
        for window, limit in LIMITS.items():
            ratio = figures[corner, window]["cells"] / full["cells"]
            if corner == JUDGED_CORNER:
                verdicts[corner, window] = "pass" if ratio <= limit else "FAIL"
                failed |= ratio > limit
            else:
                verdicts[corner, window] = "reported"
            say(TAG, "%s %s %.3f mW is %.1f%% of full load %.3f mW (limit %.0f%%): %s" % (
                corner, window, figures[corner, window]["cells"], 100.0 * ratio, full["cells"], 100.0 * limit,
                verdicts[corner, window]))
            say(TAG, "%s %s whole design %.3f mW is %.1f%% of full load %.3f mW, not judged" % (
                corner, window, figures[corner, window]["whole"],
                100.0 * figures[corner, window]["whole"] / full["whole"], full["whole"]))
            say(TAG, "%s %s whole design with SRAMs by clock edges %.3f mW is %.1f%% of full load %.3f mW, "
                "an estimate, not judged" % (corner, window, figures[corner, window]["whole_scaled"],
                                             100.0 * figures[corner, window]["whole_scaled"] / full["whole_scaled"],
                                             full["whole_scaled"]))

    # Compare the whole run with sign-off's own figures at the corner of its power run
    # Sign-off counts every partition copy with the power of u_part0 in its own run, so some difference is expected.
    comparisons = []
    if options.no_signoff:
        say(TAG, "NOT COMPARED with sign-off's power figures (--no-signoff)")
    else:
        for label, path, key in (("whole design, whole run", options.signoff, "Total"),
                                 ("u_part0, whole run", options.signoff_part, "u_part0")):
            try:
                reference = signoff_power(path)
                reference_corner = signoff_corner(path)
                if reference_corner not in CORNERS.values():
                    raise CheckError("sign-off's power run for %s is at %s, which this check does not measure" % (
                        path, reference_corner))
            except CheckError as error:
                say(TAG, "FAIL: %s" % error)
                failed = True
                continue
            for corner, name in CORNERS.items():
                total = powers[corner, "run"][0][key]
                difference = (total - reference) / reference
                if name == reference_corner:
                    verdict = "pass" if abs(difference) <= options.tolerance else "FAIL"
                    failed |= abs(difference) > options.tolerance
                else:
                    verdict = "not judged, other corner"
                comparisons.append((label, name, total, reference_corner, reference, difference, verdict))
                say(TAG, "%s at %s %.3f mW against sign-off's %.3f mW at %s: %+.1f%% (limit %.0f%%): %s" % (
                    label, name, total, reference, reference_corner, 100.0 * difference, 100.0 * options.tolerance,
                    verdict))

    # Write the table, and the whole design and each partition by corner and window for the IR check
    table = os.path.join(work, "figures.rst")
    write_table(table, options, work, results, figures, verdicts, comparisons, commit)
    say(TAG, "figures written to %s" % os.path.relpath(table, gatesim.ROOT))
    levels = {}
    for corner, name in CORNERS.items():
        for window in WINDOWS:
            groups = powers[corner, window][0]
            entry = {"whole_mw": groups["Total"] - groups["Pad"]}
            entry.update({"u_part%d_mw" % partition: groups["u_part%d" % partition] for partition in range(4)})
            levels.setdefault(name, {})[window] = entry
    with open(os.path.join(work, "figures.json"), "w") as handle:
        json.dump({"commit": commit, "corners": levels}, handle, indent=1)
    if failed:
        raise CheckError("a power figure misses its limit")
    say(TAG, "PASS")


def write_table(path, options, work, results, figures, verdicts, comparisons, commit):
    """Write the figures with the views, runs and commit that gave them, as reStructuredText."""
    def table(heading, rows):
        lines = [".. list-table::", "   :header-rows: 1", ""]
        for row in [heading] + rows:
            lines.append("   * - %s" % row[0])
            lines.extend("     - %s" % cell for cell in row[1:])
        return lines + [""]

    head, changed = commit
    text = ["Power figures", "=============", "",
            "Written by ``scripts/power_figures.py`` in ``%s``." % options.work, "",
            "The checkout is at commit ``%s``%s." % (
                head, ", with uncommitted changes in %s" % ", ".join("``%s``" % name for name in changed)
                if changed else " with no uncommitted change"),
            "The netlists are ``%s`` (partition) and ``%s`` (top)." % (options.part, options.top), ""]

    # Figures
    rows = []
    for corner, name in CORNERS.items():
        full = figures[corner, "full"]
        for window in ("full", "partial", "idle"):
            figure = figures[corner, window]
            if window == "full":
                share, whole_share, verdict = "", "", ""
            else:
                share = "%.1f%% (limit %.0f%%)" % (100.0 * figure["cells"] / full["cells"], 100.0 * LIMITS[window])
                whole_share = "%.1f%%, %.1f%% by clock edges" % (100.0 * figure["whole"] / full["whole"],
                                                                 100.0 * figure["whole_scaled"] / full["whole_scaled"])
                verdict = verdicts[corner, window]
            rows.append([name, window, "%.3f" % figure["whole"], "%.3f" % figure["whole_scaled"],
                         "%.3f" % figure["cells"], "%.3f" % figure["srams"], "%.3f" % figure["scaled"], share,
                         whole_share, verdict, "``%s.saif``" % window])
    text += ["Figures", "-------", "",
             "The SRAMs by clock edges are an estimate: each macro's full-load power less leakage, scaled by the",
             "edges at its clock pins, plus its leakage.", ""]
    text += table(["Corner", "Load", "Whole design (mW)", "Whole design, SRAMs by clock edges (mW)",
                   "Standard cells (mW)", "SRAMs (mW)", "SRAMs by clock edges (mW)",
                   "Standard cells against full load", "Whole design against full load", "Verdict", "Activity"],
                  rows)

    # Views of each corner
    rows = []
    for corner, name in CORNERS.items():
        rows.append([name, "``sg13g2_stdcell_%s.lib``, ``RM_IHPSG13_*_%s.lib``" % (name, name),
                     "``%s``" % corner_spef(options.part_spef, corner), "``%s``" % corner_spef(options.top_spef, corner),
                     "``%s``" % ", ".join("%s_%s_power.log" % (window, corner) for window in WINDOWS)])
    text += ["Views", "-----", ""]
    text += table(["Corner", "Liberty", "Partition SPEF", "Top SPEF", "sta logs"], rows)

    # Bench runs
    text += ["Activity", "--------", "",
             "Each activity file is the SAIF of a Verilator run of the testbench on both netlists, less the SAIF of",
             "the same run stopped at the window's opening (``verilate_power_tb.log`` holds the build).", ""]
    rows = []
    for window, (line, saif) in results.items():
        window_line = re.sub(r"^\[power\] ", "", line)
        commands = " and ".join("``%s``" % command for command in bench_commands(work, window))
        rows.append(["``%s.saif``" % window, WINDOWS[window][1], window_line, commands])
    text += table(["Activity", "Load", "Window", "Bench runs"], rows)

    # Comparison with sign-off
    text += ["Sign-off's power run", "--------------------", ""]
    if comparisons:
        rows = [[label, name, "%.3f" % total, reference_corner, "%.3f" % reference, "%+.1f%%" % (100.0 * difference),
                 verdict] for label, name, total, reference_corner, reference, difference, verdict in comparisons]
        text += table(["Figure", "Corner here", "Here (mW)", "Sign-off corner", "Sign-off (mW)", "Difference",
                       "Verdict (limit %.0f%%)" % (100.0 * options.tolerance)], rows)
    else:
        text += ["Not compared.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        say(TAG, "FAIL: %s" % error)
        sys.exit(1)
