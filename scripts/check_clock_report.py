#!/usr/bin/env python3
"""Hold the clock tree reports of the final layout to the skew and slew limits."""

import argparse
import os
import re
import sys

# The specification's clock skew limit (Clocks, resets and modes) holds for
# every clock. It is taken between the latest and earliest sink, a register
# or SRAM clock pin, on the late arrivals.
SKEW_LIMIT_NS = 0.6
CLOCKS = ("core_clk", "apb_clk")

INSERTION_KINDS = ("register", "macro", "clock_gate", "gated", "ungated", "sinks")
PIN_KINDS = ("buffer_input", "buffer_output", "inverter_input", "inverter_output",
             "clock_gate_input", "clock_gate_output", "cell_input", "cell_output", "register", "macro")
SINK_KINDS = ("register", "macro")
FIELD_COUNTS = {"corner": 3, "layout": 2, "parasitics": 2, "clock": 4, "insertion": 7, "skew": 5,
                "clock_skew": 4, "gate": 9, "pin": 7, "end": 2}
# a gate line's sinks gives the register and SRAM clock pins behind the gate,
# its arrivals (ns) are late ones at CLK and GCLK, and its slews those pins'
GATE_FIGURES = ("clock_arrival", "output_arrival", "clock_slew", "output_slew", "enable_slack")


class ReportError(Exception):
    pass


def number(text, where, allow_missing=False):
    if allow_missing and text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


def read_report(path):
    """Return the corner's clocks as dictionaries of their figures."""
    match = re.fullmatch(r"clock_(.+)\.tsv", os.path.basename(path))
    if not match:
        raise ReportError(f"{path}: the file name does not name a corner (clock_CORNER.tsv)")
    corner = match.group(1)
    if not os.path.isfile(path):
        raise ReportError(f"{path}: the report of corner {corner} is missing")
    with open(path) as file:
        lines = file.read().splitlines()

    clocks = {}
    seen_end = False
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        fields = line.split("\t")
        record = fields[0]
        if record not in FIELD_COUNTS or len(fields) != FIELD_COUNTS[record]:
            raise ReportError(f"{where}: the line does not parse: {line!r}")
        if seen_end:
            raise ReportError(f"{where}: a line follows the end line")
        if index == 1 and record != "corner":
            raise ReportError(f"{where}: the report does not begin with its corner")
        if record == "corner":
            if index != 1:
                raise ReportError(f"{where}: a second corner line")
            if fields[1] != corner:
                raise ReportError(f"{where}: corner {fields[1]} in the report of {corner}")
            continue
        if record in ("layout", "parasitics"):
            continue
        if record == "end":
            if fields[1] != corner:
                raise ReportError(f"{where}: the end line names corner {fields[1]}")
            seen_end = True
            continue

        name = fields[1]
        if record == "clock":
            if name in clocks:
                raise ReportError(f"{where}: clock {name} is given twice")
            clocks[name] = {"period": number(fields[2], where), "tree_pins": int(number(fields[3], where)),
                            "insertion": {}, "clock_skew": {}, "gates": {}, "pins": 0, "sinks": 0,
                            "worst_slew": None, "slew_over": []}
            continue
        if name not in clocks:
            raise ReportError(f"{where}: clock {name} comes before its clock line")
        clock = clocks[name]
        if record == "insertion":
            kind = fields[2]
            if kind not in INSERTION_KINDS or kind in clock["insertion"]:
                raise ReportError(f"{where}: the line does not parse: {line!r}")
            count = int(number(fields[3], where))
            figures = [number(field, where, allow_missing=count == 0) for field in fields[4:]]
            clock["insertion"][kind] = (count, *figures)
        elif record == "skew":
            if "skew" in clock:
                raise ReportError(f"{where}: a second skew line for {name}")
            clock["skew"] = (number(fields[2], where), fields[3], fields[4])
        elif record == "clock_skew":
            if fields[2] not in ("setup", "hold") or fields[2] in clock["clock_skew"]:
                raise ReportError(f"{where}: the line does not parse: {line!r}")
            clock["clock_skew"][fields[2]] = number(fields[3], where)
        elif record == "gate":
            gate = fields[2]
            if gate in clock["gates"]:
                raise ReportError(f"{where}: clock gate {gate} is given twice")
            sinks = number(fields[3], where)
            if sinks != int(sinks):
                raise ReportError(f"{where}: the line does not parse: {line!r}")
            clock["gates"][gate] = {"sinks": int(sinks),
                                    **{key: number(field, where) for key, field in zip(GATE_FIGURES, fields[4:])}}
        elif record == "pin":
            kind, pin = fields[2], fields[3]
            if kind not in PIN_KINDS:
                raise ReportError(f"{where}: unknown pin kind {kind}")
            arrival = number(fields[4], where, allow_missing=kind not in SINK_KINDS + ("clock_gate_input",))
            slew, limit = number(fields[5], where), number(fields[6], where)
            clock["pins"] += 1
            if slew > limit:
                clock["slew_over"].append((pin, slew, limit))
            if kind in SINK_KINDS:
                clock["sinks"] += 1
            if clock["worst_slew"] is None or limit - slew < clock["worst_slew"][2] - clock["worst_slew"][1]:
                clock["worst_slew"] = (pin, slew, limit)

    if not seen_end:
        raise ReportError(f"{path}: the report has no end line, so it is incomplete")
    return corner, clocks


def check_clock(corner, name, clock):
    """Return the faults of one clock and its summary line."""
    faults = []
    for part in INSERTION_KINDS:
        if part not in clock["insertion"]:
            faults.append(f"{corner} {name}: no insertion line for {part}")
    if "skew" not in clock:
        faults.append(f"{corner} {name}: no skew line")
    for check in ("setup", "hold"):
        if check not in clock["clock_skew"]:
            faults.append(f"{corner} {name}: no {check} figure of the timer's skew report")
    if faults:
        return faults, None

    count, earliest, latest, mean = clock["insertion"]["sinks"]
    if count == 0:
        faults.append(f"{corner} {name}: the tree reaches no sink")
    if clock["sinks"] != count:
        faults.append(f"{corner} {name}: {clock['sinks']} sink pin lines against {count} sinks")
    if clock["pins"] != clock["tree_pins"]:
        faults.append(f"{corner} {name}: {clock['pins']} pin lines against {clock['tree_pins']} tree pins")
    if clock["insertion"]["gated"][0] + clock["insertion"]["ungated"][0] != count:
        faults.append(f"{corner} {name}: {clock['insertion']['gated'][0]} gated and "
                      f"{clock['insertion']['ungated'][0]} ungated sinks against {count} sinks")

    # every clock gate on a line of its own, with sinks behind it
    gates = clock["gates"]
    gate_count = clock["insertion"]["clock_gate"][0]
    if len(gates) != gate_count:
        faults.append(f"{corner} {name}: {len(gates)} gate lines against {gate_count} clock gates")
    elif gates:
        arrivals = [gate["clock_arrival"] for gate in gates.values()]
        _, first, last, _ = clock["insertion"]["clock_gate"]
        if abs(min(arrivals) - first) > 1e-4 or abs(max(arrivals) - last) > 1e-4:
            faults.append(f"{corner} {name}: the gate lines' clock arrivals {min(arrivals):.4f} to "
                          f"{max(arrivals):.4f} ns differ from the clock gates' {first:.4f} to {last:.4f} ns")
    for gate_name, gate in gates.items():
        if gate["sinks"] == 0:
            faults.append(f"{corner} {name}: clock gate {gate_name} has no sink")
        if gate["output_arrival"] <= gate["clock_arrival"]:
            faults.append(f"{corner} {name}: clock gate {gate_name} puts out its clock at "
                          f"{gate['output_arrival']:.4f} ns, not after its clock pin's {gate['clock_arrival']:.4f}")
    if gates and sum(gate["sinks"] for gate in gates.values()) < clock["insertion"]["gated"][0]:
        faults.append(f"{corner} {name}: the gate lines hold fewer sinks than the "
                      f"{clock['insertion']['gated'][0]} gated ones")
    skew, earliest_pin, latest_pin = clock["skew"]
    if skew > SKEW_LIMIT_NS:
        faults.append(f"{corner} {name}: skew {skew:.3f} ns is over the limit of {SKEW_LIMIT_NS} ns "
                      f"({earliest_pin} to {latest_pin})")
    for pin, slew, limit in clock["slew_over"]:
        faults.append(f"{corner} {name}: slew {slew:.3f} ns at {pin} is over its limit of {limit:.3f} ns")
    if faults:
        return faults, None

    gate_text = ""
    if gates:
        gated_count, gated_first, gated_last, gated_mean = clock["insertion"]["gated"]
        ungated_count, ungated_first, ungated_last, ungated_mean = clock["insertion"]["ungated"]
        enable_gate = min(gates, key=lambda gate_name: gates[gate_name]["enable_slack"])
        gate_text = (f", {len(gates)} clock gates reached at {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
                     f"worst enable check {gates[enable_gate]['enable_slack']:+.3f} ns at {enable_gate}, "
                     f"gated sinks {gated_count} at {gated_first:.3f} to {gated_last:.3f} ns (mean {gated_mean:.3f})")
        if ungated_count:
            gate_text += (f", ungated sinks {ungated_count} at {ungated_first:.3f} to {ungated_last:.3f} ns "
                          f"(mean {ungated_mean:.3f})")
    pin, slew, limit = clock["worst_slew"]
    summary = (f"{corner} {name}: {count} sinks, insertion {earliest:.3f} to {latest:.3f} ns (mean {mean:.3f}), "
               f"skew {skew:.3f} ns (limit {SKEW_LIMIT_NS}){gate_text}, timer's skew setup "
               f"{clock['clock_skew']['setup']:.3f} hold {clock['clock_skew']['hold']:.3f} ns, "
               f"tightest slew {slew:.3f} of {limit:.3f} ns at {pin}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="clock_CORNER.tsv of every corner")
    args = parser.parse_args()

    faults = []
    summaries = []
    for path in args.reports:
        try:
            corner, clocks = read_report(path)
        except (OSError, ReportError) as error:
            faults.append(str(error))
            continue
        for name in CLOCKS:
            if name not in clocks:
                faults.append(f"{corner}: clock {name} is missing from {path}")
                continue
            clock_faults, summary = check_clock(corner, name, clocks[name])
            faults.extend(clock_faults)
            if summary:
                summaries.append(summary)

    for summary in summaries:
        print(summary)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1
    print(f"clock trees meet the skew and slew limits at {len(args.reports)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
