#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpts.py : short excerpts of a whole sign-off run
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def check(signoff, name):
    checks = signoff["checks"]
    if name not in checks:
        raise Missing(f"report.json has no check {name}")
    return checks[name]


def item(signoff, check_name, item_name):
    for entry in check(signoff, check_name)["items"]:
        if entry["name"] == item_name:
            return entry
    raise Missing(f"check {check_name} has no item {item_name}")


# ----------------------------------------------------------------------------
# Paths from the timing reports
# ----------------------------------------------------------------------------
# The reports list paths group by group, so the worst is searched for.
def worst_path(path):
    text = read(path)
    paths = [(float(match.group(1)), match.group(0)) for match in
             re.finditer(r"^Startpoint:.*?^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", text, re.M | re.S)]
    if not paths:
        raise Missing(f"{path} holds no complete path")
    return min(paths)


def worst_setup(run, output):
    slack, text = worst_path(os.path.join(run, "timing", "func", "SS", "setup.rpt"))
    header = f"worst setup path, func mode, SS corner, slack {slack * 1000:.1f} ps (times in ns)\n\n"
    write(output, "setup_func_SS.rpt", header + text)
    return f"setup, func SS: {slack * 1000:+.1f} ps"


def worst_hold(run, output):
    found = []
    for mode in ("func", "shift"):
        slack, text = worst_path(os.path.join(run, "timing", mode, "FF", "hold.rpt"))
        found.append((slack, mode, text))
    slack, mode, text = min(found)
    header = f"worst hold path at the FF corner, {mode} mode, slack {slack * 1000:.1f} ps (times in ns)\n\n"
    write(output, "hold_FF.rpt", header + text)
    return f"hold, FF ({mode}): {slack * 1000:+.1f} ps"


# ----------------------------------------------------------------------------
# Sessions on the run's layout
# ----------------------------------------------------------------------------
# The four sessions spend most of their time reading the SPEF, which is
# done on one thread, so they run side by side with a share of the threads.
def start_sessions(run, output, threads):
    share = str(max(1, threads // 4))
    jobs = [("named_paths", "signoff_paths.tcl", {"SIGNOFF_OUT": run, "EXCERPTS_DIR": output})]
    for corner, name in CORNERS:
        jobs.append((f"clock_{name}", "clock_report.tcl",
                     {"RESULTS_DIR": os.path.join(run, "layout"), "REPORTS_DIR": output,
                      "CLOCK_STAGE": "final", "CLOCK_CORNER": name,
                      "CLOCK_SPEF": os.path.join(run, "parasitics", f"{corner}.spef")}))
    running = {}
    for name, script, environment in jobs:
        for path in (os.path.join(run, "layout", "final.odb"), environment.get("CLOCK_SPEF", "")):
            if path and not os.path.isfile(path):
                raise Missing(f"{path} is missing")
        handle = open(os.path.join(output, f"{name}.log"), "w")
        command = ["openroad", "-exit", "-no_splash", "-threads", share, os.path.join(SCRIPTS, script)]
        running[name] = subprocess.Popen(command, env={**os.environ, **environment, "NUM_CORES": share},
                                         stdout=handle, stderr=subprocess.STDOUT)
    return running


def named_paths(output, running):
    log = os.path.join(output, "named_paths.log")
    status = running["named_paths"].wait()
    report = os.path.join(output, "named_paths.rpt")
    if status != 0 or not os.path.isfile(report):
        raise Missing(f"the named paths were not timed, see {log}")
    for name in ("signoff_SS_stall.rpt", "signoff_SS_broadcast.rpt"):
        worst_path(os.path.join(output, name))
    lines = read(report).splitlines()
    if not any("stall to SRAM enables" in line for line in lines) or not any("broadcast to lane" in line for line in lines):
        raise Missing(f"{report} lacks the stall or broadcast paths")
    worst = min(float(line.split()[-4]) for line in lines[1:] if "->" in line)
    return f"stall and broadcast, SS: worst {worst:+.1f} ps"


# The insertion, skew and slew over every sink, SRAM clock pins included,
# come from the project's clock report at each corner on the run's SPEF.
def clock_report(output, signoff, running):
    lines = ["clock trees of the sign-off run", ""]
    lines.append("sign-off's own figures (mean arrival at the registers, port-register skew, slew at TT)")
    figures = signoff["figures"]
    for corner, _ in CORNERS:
        arrivals = []
        for clock in ("clk", "axil_clk"):
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                raise Missing(f"report.json has no figure {key}")
            arrivals.append(f"{clock} {figures[key] * 1000:.1f} ps")
            port = item(signoff, "clocks", f"port_skew/func/{corner}/{clock}")["text"]
            arrivals.append(f"{clock} port skew {float(port.split()[0]) * 1000:.1f} ps")
        lines.append(f"  {corner}: " + ", ".join(arrivals))
    lines.append("  slew: " + item(signoff, "clocks", "slew/func/TT")["text"])
    for key in ("clock_latency_ns", "clock_skew_ns"):
        if key not in figures:
            raise Missing(f"report.json has no figure {key}")
    lines.append(f"  latency {figures['clock_latency_ns'] * 1000:.1f} ps, skew {figures['clock_skew_ns'] * 1000:.1f} ps")
    lines.append("")

    summary = []
    for corner, name in CORNERS:
        # The report is written before a missed limit ends the session.
        running[f"clock_{name}"].wait()
        report = read(os.path.join(output, f"clock_tree_final_{name}.rpt"))
        picked = [line for line in report.splitlines()
                  if line.startswith(("insertion delay", "skew ", "clock slew", "balance target"))]
        if len(picked) != 4:
            raise Missing(f"the clock report at {corner} lacks insertion, skew, slew or the balance target")
        lines.append(f"project clock report at {corner}, every sink of both clocks, SRAM clock pins included")
        lines.extend("  " + line for line in picked)
        insertion = float(picked[0].split()[2])
        skew = float(picked[1].split()[1])
        summary.append(f"{corner} {insertion:.1f}/{skew:.1f}")
    write(output, "clock.rpt", "\n".join(lines) + "\n")
    return "clock insertion/skew ps: " + ", ".join(summary)


# ----------------------------------------------------------------------------
# Power grid and DRC
# ----------------------------------------------------------------------------
def ir_drop(run, output, signoff):
    lines = ["static IR drop of the sign-off run, per rail", ""]
    worst = []
    for rail in ("VDD", "VSS"):
        entry = item(signoff, "ir", f"drop/{rail}")
        lines.append(f"  {rail}: {entry['text']} [{entry['status']}]")
        worst.append(f"{rail} {entry['text'].split()[0]} %")
        read(os.path.join(run, "ir", f"{rail}.voltage.csv"))
    lines.extend(["", *("  " + note for note in check(signoff, "ir")["notes"])])
    write(output, "ir_drop.rpt", "\n".join(lines) + "\n")
    return "IR drop: " + ", ".join(worst)


def drc(run, output, signoff):
    path = os.path.join(run, "drc", "violations.txt")
    rules = Counter()
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise Missing(f"{path}:{number}: unparsed marker line")
        rules[words[0]] += 1
    lines = ["DRC markers of the sign-off run by rule", ""]
    lines.extend(f"  {rule:<20} {count:>8}" for rule, count in sorted(rules.items()))
    lines.append(f"  {'total':<20} {sum(rules.values()):>8}")
    lines.append("")
    for entry in check(signoff, "drc")["items"]:
        lines.append(f"  {entry['name']}: {entry['text']} [{entry['status']}]")
    lines.extend("  " + note for note in check(signoff, "drc")["notes"])
    figures = signoff["figures"]
    if "drc_violations" not in figures:
        raise Missing("report.json has no figure drc_violations")
    write(output, "drc.rpt", "\n".join(lines) + "\n")
    return f"DRC: {figures['drc_violations']} judged, {sum(rules.values())} markers in {len(rules)} rules"


def write(output, name, text):
    with open(os.path.join(output, name), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    os.makedirs(options.output, exist_ok=True)
    try:
        signoff = json.loads(read(os.path.join(options.signoff, "report.json")))
        for name in os.listdir(options.output):
            os.remove(os.path.join(options.output, name))
        summary = [f"sign-off run {options.signoff}: {signoff.get('verdict', 'no verdict')}"]
        summary.append(worst_setup(options.signoff, options.output))
        summary.append(worst_hold(options.signoff, options.output))
        summary.append(ir_drop(options.signoff, options.output, signoff))
        summary.append(drc(options.signoff, options.output, signoff))
        running = start_sessions(options.signoff, options.output, options.threads)
        summary.append(named_paths(options.output, running))
        summary.append(clock_report(options.output, signoff, running))
    except Missing as error:
        print(f"signoff_excerpts: {error}", file=sys.stderr)
        return 1
    finally:
        for process in locals().get("running", {}).values():
            if process.poll() is None:
                process.kill()
    write(options.output, "summary.txt", "\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
