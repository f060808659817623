"""Netlist copy, job file and result line of the equivalence check in eqcheck."""

import argparse
import json
import os
import re
import sys

# finding kinds of the reference that make eqcheck read an x of the RTL as a free choice
FREE_X_KINDS = {"x", "undriven", "full_case", "parallel_case"}
REFUSED_KINDS = {"z", "stop"}


def fail(message):
    print(f"eqcheck_job: {message}", file=sys.stderr)
    sys.exit(1)


def strip_ports(text, ports, top):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)
        text, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
    return text[:header.start()] + new_header + text[header.end():]


def swap_cell(text, swap):
    master, replacement = swap.split("=")
    text, count = re.subn(r"^(\s*)" + re.escape(master) + r"(\s)", r"\1" + replacement + r"\2", text,
                          count=1, flags=re.M)
    if count != 1:
        fail(f"no instance of {master} to swap")
    return text


def netlist(args):
    text = open(args.netlist).read()
    text = strip_ports(text, args.remove_port, args.top)
    if args.swap:
        text = swap_cell(text, args.swap)
    with open(args.output, "w") as out:
        out.write(text)


def finding_kinds(path):
    kinds = set()
    for line in open(path):
        words = line.split()
        if words and not line.startswith(("#", "/*")):
            kinds.add(words[0])
    return kinds


def job(args):
    design = json.load(open(args.design))
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    if not clocks:
        fail(f"{args.design} lists no clock")

    kinds = finding_kinds(args.findings)
    refused = sorted(kinds & REFUSED_KINDS)
    if refused:
        fail(f"the reference has findings of kind {', '.join(refused)} (see {args.findings}), which this job does not handle")

    constants = {}
    for constant in args.constant:
        name, value = constant.split("=")
        constants[name] = int(value)

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.candidate, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & FREE_X_KINDS else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # With several clocks the pulse guard is turned off, so glitches and
    # crossings are left to the crossing check of sign-off.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        f"hints: {quoted([os.path.realpath(args.hints)])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


def netlist_job(args):
    design = json.load(open(args.design))
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    if not clocks:
        fail(f"{args.design} lists no clock")

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    # No mode key, so registers are compared one to one from the first frame,
    # and no key that lets something off is set.
    lines = [
        f"input_paths: {quoted([args.reference, args.candidate])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in args.lib)}",
        "registers: paired",
        f"clock: {quoted(clocks)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


def incomplete(report):
    """Reasons why a proof leaves part of the design unproved."""
    reasons = []
    comparison = report.get("comparison") or {}
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        reasons.append(f"{comparison.get('compare_points_compared')} of "
                       f"{comparison.get('compare_points_comparable')} compare points compared")
    for design in report.get("designs") or []:
        points = design.get("compare_points") or {}
        for key in ("open", "agreed_open", "broken", "one_sided"):
            if points.get(key) != 0:
                reasons.append(f"{design.get('role')}: {key} compare points {points.get(key)}")
        skipped = {key: value for key, value in (points.get("skipped") or {}).items() if value}
        if skipped:
            reasons.append(f"{design.get('role')}: compare points skipped {skipped}")
    unpaired = (report.get("registers") or {}).get("unpaired")
    if unpaired != [0, 0]:
        reasons.append(f"unpaired registers {unpaired}")
    if not report.get("designs"):
        reasons.append("the report lists no design")
    return reasons


def open_point(args):
    report = json.load(open(args.report))
    report["verdict"] = "EQUIVALENT"
    report["exit_code"] = 0
    report["registers"] = dict(report.get("registers") or {}, unpaired=[0, 0])
    for design in report["designs"]:
        design["compare_points"].update(open=0, agreed_open=0, broken=0, one_sided=0)
        design["compare_points"]["skipped"] = {}
    report["designs"][-1]["compare_points"]["agreed_open"] = 1
    with open(args.output, "w") as out:
        json.dump(report, out, indent=1)


def result(args):
    verdict, claim = None, ""
    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
        claim = report.get("claim") or report.get("why") or ""
    except (OSError, ValueError, KeyError):
        pass
    passed = args.status == 0 and verdict == "EQUIVALENT"
    if verdict is None:
        line = f"NO RESULT (exit {args.status}): {args.candidate} has no readable report, see {args.log}"
    else:
        line = f"{verdict} (exit {args.status}): {args.candidate} against {args.against}, {claim}"
    if passed and args.complete:
        reasons = incomplete(report)
        if reasons:
            passed = False
            line = f"INCOMPLETE (exit {args.status}): {args.candidate} against {args.against}, " + "; ".join(reasons)
    with open(args.output, "w") as out:
        out.write(line + "\n")
    print(line)
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("netlist", help="copy a netlist without the ports that the reference lacks")
    command.add_argument("--top", required=True)
    command.add_argument("--remove-port", action="append", default=[])
    command.add_argument("--swap", help="MASTER=OTHER: replaces the first cell of MASTER, for the self-test")
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=netlist)

    command = commands.add_parser("job", help="write the job file")
    command.add_argument("--design", required=True, help="design.json, for the top and the clocks")
    command.add_argument("--reference", required=True, help="reference, relative to the run folder")
    command.add_argument("--candidate", required=True, help="netlist, relative to the run folder")
    command.add_argument("--findings", required=True)
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--hints", required=True)
    command.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held")
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--wall", type=int, required=True, help="budget in seconds")
    command.add_argument("output")
    command.set_defaults(run=job)

    command = commands.add_parser("result", help="write the one-line result and exit 0 only on a proof")
    command.add_argument("--status", type=int, required=True, help="exit code of eqcheck")
    command.add_argument("--report", required=True)
    command.add_argument("--candidate", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--against", default="the RTL", help="what the reference is, for the result line")
    command.add_argument("--complete", action="store_true",
                         help="fail a proof that leaves a compare point or register unproved")
    command.add_argument("output")
    command.set_defaults(run=result)

    command = commands.add_parser("netlist-job", help="write the job file of a netlist against a netlist")
    command.add_argument("--design", required=True, help="design.json, for the top and the clocks")
    command.add_argument("--reference", required=True, help="reference netlist, relative to the run folder")
    command.add_argument("--candidate", required=True, help="netlist, relative to the run folder")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--wall", type=int, required=True, help="budget in seconds")
    command.add_argument("output")
    command.set_defaults(run=netlist_job)

    command = commands.add_parser("open-point", help="copy a report as a pass with one compare point left open, for the self-test")
    command.add_argument("report")
    command.add_argument("output")
    command.set_defaults(run=open_point)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
