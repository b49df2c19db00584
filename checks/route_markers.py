#!/usr/bin/env python3
# ============================================================================
# route_markers.py  --  router markers of a routed layout against open items
# ============================================================================
"""Usage: checks/route_markers.py [--self-test] [--name NAME] [--pending FILE] [--work DIR] [ROUTED_DIR]

Every marker of the route's rule report, and of a fresh rule and wiring
check of ROUTED_DIR/6_final.odb, must be listed in the pending file as
NAME:route_markers:RULE/LAYER/NET (spaces of the rule as underscores, * as
a wildcard). Loops are metal of one net and pass as notes. The count at the
end of the route summary must equal what the fresh check finds."""

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import subprocess
import sys

CHECK = "route_markers"
FORMATS = ["ROUTE_DRC_RULE", "ROUTE_DRC_SOURCES", "ROUTE_DRC_BOX", "ROUTE_WIRING_FAULT", "ROUTE_LOG_NOTE"]
SUMMARY = re.compile(r"^markers and loops left\s+(.*?)\s*$")
WIRING_BEGIN = "begin wiring faults"
WIRING_END = re.compile(r"^end wiring faults (\d+)$")


class Unread(Exception):
    pass


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}: route markers: {text}")
    sys.exit(0 if passed else 1)


def report_formats():
    missing = [name for name in FORMATS + ["ROUTE_NOT_COUNTED", "ROUTE_CHECK_CMD", "ROUTE_DRC_SAMPLE"]
               if not os.environ.get(name)]
    if missing:
        verdict(False, f"{', '.join(missing)} not set (run through make)")
    formats = {name: re.compile(os.environ[name]) for name in FORMATS}
    formats["not_counted"] = os.environ["ROUTE_NOT_COUNTED"].split()
    formats["sample"] = os.environ["ROUTE_DRC_SAMPLE"].replace("\\n", "\n").replace("\\t", "\t")
    return formats


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path):
    if not os.path.exists(path):
        raise Unread(f"missing {path}")
    with open(path) as text:
        return text.read().splitlines()


def read_rule_report(path, formats):
    """Markers of a rule report as dicts of rule, layer, net, box and source."""
    markers = []
    marker = None
    for number, line in enumerate(read_text(path), 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        rule = formats["ROUTE_DRC_RULE"].match(line)
        sources = formats["ROUTE_DRC_SOURCES"].match(line)
        box = formats["ROUTE_DRC_BOX"].match(line)
        if rule and marker is None:
            marker = {"rule": rule.group(1).strip(), "where": where}
        elif sources and marker is not None and "sources" not in marker:
            marker["sources"] = sources.group(1).split()
        elif box and marker is not None and "sources" in marker:
            nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
            marker["net"] = nets[0] if nets else (marker["sources"] or ["-"])[0]
            marker["layer"] = box.group(5)
            marker["box"] = tuple(float(box.group(index)) for index in range(1, 5))
            markers.append(marker)
            marker = None
        else:
            raise Unread(f"{where}: unread line: {line.strip()}")
    if marker is not None:
        raise Unread(f"{marker['where']}: marker without its box")
    return markers


def read_wiring(path, formats):
    """Wiring faults between the session's begin and end lines."""
    lines = read_text(path)
    if WIRING_BEGIN not in lines:
        raise Unread(f"{path}: no wiring check")
    begin = lines.index(WIRING_BEGIN)
    faults = []
    for number, line in enumerate(lines[begin + 1:], begin + 2):
        end = WIRING_END.match(line)
        if end:
            if int(end.group(1)) != len(faults):
                raise Unread(f"{path}:{number}: {end.group(1)} faults counted, {len(faults)} listed")
            return faults
        fault = formats["ROUTE_WIRING_FAULT"].match(line)
        if fault:
            faults.append({"kind": fault.group(1), "net": fault.group(2), "layer": fault.group(3),
                           "point": (float(fault.group(4)), float(fault.group(5))), "where": f"{path}:{number}"})
        elif not formats["ROUTE_LOG_NOTE"].match(line):
            raise Unread(f"{path}:{number}: unread line: {line.strip()}")
    raise Unread(f"{path}: wiring check without its end")


def read_summary(path):
    for line in read_text(path):
        match = SUMMARY.match(line)
        if match:
            if not match.group(1).isdigit():
                raise Unread(f"{path}: the route left no count ({match.group(1)})")
            return int(match.group(1))
    raise Unread(f"{path}: no line 'markers and loops left'")


def read_pending(path, name):
    """Rows of this check that apply to NAME, as (item pattern, reason, row)."""
    if not os.path.exists(path):
        return []
    rows = []
    for number, line in enumerate(read_text(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] != CHECK or not fnmatch.fnmatchcase(name, parts[0]):
            continue
        if not reason.strip():
            raise Unread(f"{path}:{number}: row without a reason: {key}")
        rows.append((parts[2] if len(parts) == 3 else "*", reason.strip(), f"{path}:{number}"))
    return rows


# ----------------------------------------------------------------------------
# Fresh check of the database
# ----------------------------------------------------------------------------

def fresh_check(routed, work):
    """Runs the router's rule and wiring check on the routed database."""
    layout = os.path.join(routed, "6_final.odb")
    if not os.path.exists(layout):
        verdict(False, f"missing {layout}")
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "final_drc.rpt")
    log = os.path.join(work, "route_check.log")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, ROUTE_ODB=layout, ROUTE_DRC_OUT=report)
    with open(log, "w") as out:
        result = subprocess.run(shlex.split(os.environ["ROUTE_CHECK_CMD"]), env=env,
                                stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        verdict(False, f"the router's check ended with {result.returncode}, see {log}")
    return report, log


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def item_of(kind, layer, net):
    return f"{kind.replace(' ', '_')}/{layer}/{net}"


def judge(inputs, name, formats):
    """Returns failures and notes for the report, session and pending files in inputs."""
    try:
        route_markers = read_rule_report(inputs["route_drc"], formats)
        final_markers = read_rule_report(inputs["final_drc"], formats)
        faults = read_wiring(inputs["wiring"], formats)
        count = read_summary(inputs["summary"])
        rows = read_pending(inputs["pending"], name)
    except Unread as error:
        return [str(error)], []

    failures = []
    notes = []
    used = set()
    listed = []
    for marker in route_markers + final_markers:
        listed.append((item_of(marker["rule"], marker["layer"], marker["net"]),
                       f"{marker['rule']} on {marker['layer']}, {marker['net']}, box {marker['box']} ({marker['where']})"))
    for fault in faults:
        text = f"{fault['kind']} of {fault['net']} on {fault['layer']} at {fault['point']} ({fault['where']})"
        if fault["kind"] in formats["not_counted"]:
            notes.append(f"not a rule marker: {text}")
            continue
        listed.append((item_of(fault["kind"], fault["layer"], fault["net"]), text))

    for item, text in listed:
        matches = [row for row in rows if fnmatch.fnmatchcase(item, row[0])]
        if matches:
            used.update(row[2] for row in matches)
            notes.append(f"pending {item}: {matches[0][1]}")
        else:
            failures.append(f"not in the pending list: {item}: {text}")
    for pattern, _, where in rows:
        if where not in used:
            failures.append(f"row under which nothing fails: {name}:{CHECK}:{pattern} ({where})")

    found = len(final_markers) + len(faults)
    if count != found:
        failures.append(f"the route summary counts {count} markers and loops, the fresh check finds {found}")
    return failures, notes


def summary_line(inputs, formats):
    route = len(read_rule_report(inputs["route_drc"], formats))
    final = len(read_rule_report(inputs["final_drc"], formats))
    faults = read_wiring(inputs["wiring"], formats)
    loops = sum(fault["kind"] in formats["not_counted"] for fault in faults)
    return (f"{route} markers in the route's report, {final} in a fresh check of the database, "
            f"{loops} loops and {len(faults) - loops} other wiring faults")


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def planted_cases(base, work, planted, formats):
    """Inputs with one fault each, and the one case that must pass."""
    os.makedirs(work, exist_ok=True)
    sample = os.path.join(work, "planted.rpt")
    with open(sample, "w") as text:
        text.write(planted)
    marker = read_rule_report(sample, formats)[0]
    row = f"azdec:{CHECK}:{item_of(marker['rule'], marker['layer'], marker['net'])}  planted marker of the self-test\n"

    def case(label, edits):
        folder = os.path.join(work, label)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        inputs = {}
        for key, path in base.items():
            copy = os.path.join(folder, os.path.basename(path))
            if os.path.exists(path):
                shutil.copyfile(path, copy)
            inputs[key] = copy
        for key, change in edits.items():
            if change is None:
                os.remove(inputs[key])
                continue
            with open(inputs[key], "a") as text:
                text.write(change)
        return inputs

    with open(base["summary"]) as text:
        summary = text.read()
    more = re.sub(r"(markers and loops left\s+)(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 1),
                  summary)
    cases = [
        ("marker in the route's report", case("route_marker", {"route_drc": planted}), False),
        ("the same marker listed", case("route_marker_listed", {"route_drc": planted, "pending": row}),
         True),
        ("marker in the fresh check", case("final_marker", {"final_drc": planted}), False),
        ("line that cannot be read", case("unread_line", {"route_drc": "line of no known form\n"}), False),
        ("missing report", case("missing_report", {"route_drc": None}), False),
        ("count the reports do not explain", case("count", {}), False),
        ("row under which nothing fails", case("stale_row", {"pending": row}), False),
        ("wiring line that cannot be read", case("unread_wiring", {}), False),
    ]
    with open(cases[5][1]["summary"], "w") as text:
        text.write(more)
    wiring = cases[7][1]["wiring"]
    with open(wiring) as text:
        content = text.read()
    with open(wiring, "w") as text:
        text.write(content.replace(WIRING_BEGIN + "\n", WIRING_BEGIN + "\nline of no known form\n", 1))
    return cases


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("routed", nargs="?", default="build/flow")
    parser.add_argument("--name", default="azdec")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--work", default="build/checks/route_markers")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    formats = report_formats()

    report, log = fresh_check(args.routed, os.path.join(args.work, "fresh"))
    inputs = {"route_drc": os.path.join(args.routed, "reports", "route_drc.rpt"),
              "summary": os.path.join(args.routed, "reports", "route_summary.rpt"),
              "final_drc": report, "wiring": log, "pending": args.pending}

    if not args.self_test:
        failures, notes = judge(inputs, args.name, formats)
        for line in notes + failures:
            print(f"  {line}")
        if failures:
            verdict(False, f"{len(failures)} faults in {args.routed}")
        verdict(True, f"{args.routed}: {summary_line(inputs, formats)}, none unlisted")

    # Every planted fault must fail, and the listed marker must pass
    for key in ("route_drc", "summary"):
        if not os.path.exists(inputs[key]):
            verdict(False, f"self-test: missing {inputs[key]}")
    if not os.path.exists(inputs["pending"]):
        inputs["pending"] = os.path.join(args.work, "no_pending")
        open(inputs["pending"], "w").close()
    wrong = []
    for label, planted, should_pass in planted_cases(inputs, os.path.join(args.work, "self_test"),
                                                     formats["sample"], formats):
        failures, _ = judge(planted, "azdec", formats)
        outcome = "passes" if not failures else f"fails ({failures[0]})"
        print(f"  {label}: {outcome}")
        if (not failures) != should_pass:
            wrong.append(label)
    if wrong:
        verdict(False, f"self-test: wrong outcome for {', '.join(wrong)}")
    verdict(True, "self-test: a planted marker, an unread line, a missing report, an unexplained count and a "
                  "stale row fail, and the listed marker passes")


if __name__ == "__main__":
    main()
