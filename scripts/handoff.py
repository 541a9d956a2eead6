#!/usr/bin/env python3
"""Gather the hand-off package of gangway_dcr from its signed-off layout, views and abutment results."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import Netlist, NetlistError, trace  # noqa: E402
from spare_cells import TIE_CELLS, USE_COLUMNS, LayoutError, read_use, use_table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "gangway_dcr"
CORNERS = ("slow", "typ", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LANE_CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CHAINS = 8
SLACK_TOLERANCE = 0.001
DRIVERS = {"X", "Y", "Q", "Q_N", "GCLK"}
CLOCK_PATH = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
CLOCK_INPUTS = ("A", "CLK")
MANIFEST = "MANIFEST.txt"


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode or status.returncode:
        raise HandoffError(f"git: {head.stderr.strip() or status.stderr.strip()}")
    changed = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    return head.stdout.strip(), changed


def commit_label(head, changed):
    return head[:12] + ("-dirty" if changed else "")


class Package:
    def __init__(self, out):
        self.out = Path(out)
        self.origins = {}
        self.notes = []
        self.statements = []

    def path(self, name):
        path = self.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        return path

    def copy(self, source, name, origin=None):
        shutil.copyfile(source, self.path(name))
        self.origins[name] = origin or f"copy of {source}"

    def write(self, name, text, origin):
        self.path(name).write_text(text)
        self.origins[name] = origin

    def note(self, text):
        self.notes.append(text)

    def state(self, text):
        self.statements.append(text)


# inputs

def check_inputs(args):
    flow, views = Path(args.flow), Path(args.views)
    files = [flow / f"{args.stage}.{kind}" for kind in ("v", "def", "spef")] + [Path(args.gds),
             views / f"{TOP}.lef", Path(args.block_report), Path(args.pair_report),
             Path(args.pair_def), Path(args.pair_gds)]
    files += [views / f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    files += [views / f"views_{corner}.log" for corner in CORNERS]
    files += [sdc_file(args, mode) for mode in MODES]
    files += [Path(args.lanes) / f"{kind}_{corner}.txt" for kind in ("views", "flat") for corner in LANE_CORNERS]
    files += [Path(args.lanes) / "summary.txt", Path(args.pair_flat) / "summary.txt"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise HandoffError("missing inputs:\n  " + "\n  ".join(missing))


def sdc_file(args, mode):
    """The committed constraints of a mode, those of the 115 MHz part unless a grade names its own."""
    return Path(args.constraints.format(mode=mode))


def report_inputs(report):
    """{file name: sha256} of the files that a sign-off run read."""
    found = {}
    for name, digest in report.get("inputs", {}).items():
        found.setdefault(os.path.basename(name), {})[name] = digest
    return found


def signed_digest(inputs, name):
    """The digest that the report gives for a file of this name, or None."""
    entries = inputs.get(os.path.basename(name), {})
    if len(entries) > 1:
        raise HandoffError(f"the sign-off report lists several files named {os.path.basename(name)}")
    return next(iter(entries.values()), None)


def check_block(args, package):
    report = json.loads(Path(args.block_report).read_text())
    if report.get("top") != TOP or report.get("verdict") != "PASS":
        raise HandoffError(f"{args.block_report}: {report.get('top')} {report.get('verdict')}, "
                           f"not a SIGNOFF PASS of {TOP}")
    inputs = report_inputs(report)
    faults = []
    checked = {
        f"{args.stage}.def": Path(args.flow) / f"{args.stage}.def",
        f"{TOP}.gds": Path(args.gds),
        **{sdc_file(args, mode).name: sdc_file(args, mode) for mode in MODES},
    }
    for name, path in checked.items():
        expected = signed_digest(inputs, name)
        if expected is None:
            faults.append(f"{name} is not among the inputs of {args.block_report}")
        elif expected != sha256(path):
            faults.append(f"{path} is not the file that the block's sign-off read")
    if faults:
        raise HandoffError("the layout is not the signed-off one:\n  " + "\n  ".join(faults))

    # views from this layout, one corner a session
    for corner in CORNERS:
        log = (Path(args.views) / f"views_{corner}.log").read_text()
        match = re.search(rf"^views of {TOP} at {corner} from (\S+): routed, propagated clocks$", log, re.M)
        if not match:
            raise HandoffError(f"views_{corner}.log does not show views of the routed layout with propagated clocks")
        if Path(match.group(1)).name != f"{args.stage}.odb":
            raise HandoffError(f"views_{corner}.log shows views of {match.group(1)}, not of stage {args.stage}")
        spef = Path(args.views) / f"{TOP}_{corner}.spef"
        signed = Path(args.block_report).parent / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef"
        if not signed.is_file() or sha256(spef) != sha256(signed):
            raise HandoffError(f"{spef} is not the block's sign-off extraction {signed}")
    return report


# scan chains

def chain_clock(netlist, drivers, flop):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    net = netlist.pins[flop].get("CLK")
    for _ in range(64):
        if net in netlist.ports:
            return net
        driver = drivers.get(net)
        if driver is None or not CLOCK_PATH.match(netlist.masters[driver]):
            return None
        net = next((netlist.pins[driver][pin] for pin in CLOCK_INPUTS if pin in netlist.pins[driver]), None)
    return None


def scan_chains(netlist_path):
    netlist = Netlist(netlist_path)
    drivers = {}
    for inst, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin in DRIVERS:
                drivers[net] = inst
    rows = []
    orders = []
    faults = []
    for chain in range(CHAINS):
        order, fault = trace(netlist, chain)
        if fault:
            faults.append(f"chain {chain}: {fault}")
            continue
        clocks = Counter(chain_clock(netlist, drivers, flop) for flop in order)
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {chain}: clocked by {dict(clocks)}")
            continue
        rows.append([str(chain), f"scan_in[{chain}]", f"scan_out[{chain}]", str(len(order)),
                     next(iter(clocks)), order[0], order[-1]])
        orders.append((chain, order))
    if faults:
        raise HandoffError("scan chains:\n  " + "\n  ".join(faults))
    return rows, orders


def scan_text(netlist_path, origin):
    rows, orders = scan_chains(netlist_path)
    lines = [f"# scan chains of {TOP}, traced through {origin}",
             "# shift with scan_en and scan_mode high; the flop nearest scan-in comes first", ""]
    lines += table(["chain", "scan-in", "scan-out", "length", "clock", "first flop", "last flop"], rows)
    lines += ["", f"{sum(int(row[3]) for row in rows)} flops on {len(rows)} chains"]
    for chain, order in orders:
        lines += ["", f"chain {chain}, from scan_in[{chain}] to scan_out[{chain}]"] + order
    return "\n".join(lines) + "\n", rows


# abutment

def run_script(arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def verdict(path):
    """The last PASS or FAIL line of a summary."""
    lines = [line for line in Path(path).read_text().splitlines() if re.match(r"(PASS|FAIL)\b", line)]
    if not lines:
        raise HandoffError(f"{path} holds no PASS or FAIL line")
    return lines[-1]


def copy_reports(package, folder, name, skip=None):
    for path in sorted(Path(folder).rglob("*.txt")):
        if skip and Path(skip).resolve() in path.resolve().parents:
            continue
        package.copy(path, f"{name}/{path.relative_to(folder)}")


def abutment(args, package, block_files):
    copy_reports(package, args.lanes, "abutment/lanes")
    lanes = verdict(Path(args.lanes) / "summary.txt")
    if not lanes.startswith("PASS"):
        raise HandoffError(f"lane comparison: {lanes}")
    copy_reports(package, args.pair_flat, "abutment/flat", skip=args.lanes)
    flat = verdict(Path(args.pair_flat) / "summary.txt")
    if not flat.startswith("PASS"):
        raise HandoffError(f"flat timing of the pair: {flat}")

    status, text = run_script(["scripts/tm2_spacing.py", args.pair_def, args.pair_gds])
    package.write("abutment/tm2_spacing.txt", text, f"scripts/tm2_spacing.py {args.pair_def} {args.pair_gds}")
    if status != 0 or len(re.findall(r"^PASS ", text, re.M)) != 2:
        raise HandoffError(f"TopMetal2 spacing:\n{text}")

    report = json.loads(Path(args.pair_report).read_text())
    if report.get("top") != "gangway_pair":
        raise HandoffError(f"{args.pair_report} is a report of {report.get('top')}, not gangway_pair")
    package.copy(args.pair_report, "abutment/gangway_pair.report.json")
    inputs = report_inputs(report)
    provenance = []
    for name, path in [(f"{TOP}.gds", args.gds), ("6_final.def", args.pair_def), ("6_final.gds", args.pair_gds)] \
            + block_files:
        expected = signed_digest(inputs, name)
        if expected is None:
            provenance.append(f"{name}: not read by this sign-off")
        elif expected == sha256(path):
            provenance.append(f"{name}: the file that this sign-off read")
        else:
            provenance.append(f"{name}: differs from the file that this sign-off read")
            package.note(f"{path} differs from the {name} that the pair's sign-off read")
    package.write("abutment/gangway_pair.summary.txt", signoff_summary(report, provenance),
                  f"summary of {args.pair_report}")


def signoff_summary(report, provenance=()):
    lines = [f"sign-off of {report.get('top')}: {report.get('verdict')} (signoff {report.get('version')})", ""]
    for name, check in report.get("checks", {}).items():
        lines.append(f"{name:12} {check.get('status')}")
        for item in check.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                lines.append(f"    {item.get('status')} {item.get('name')}: {item.get('text')}")
                if item.get("pending"):
                    lines.append(f"        listed as open: {item['pending']}")
    if report.get("not_run"):
        lines += ["", "not run: " + ", ".join(report["not_run"])]
    figures = report.get("figures", {})
    chosen = [key for key in figures if re.match(r"(setup|hold)_slack_ns$|die_(area|width|height)_um2?$", key)]
    if chosen:
        lines += [""] + [f"{key} {figures[key]}" for key in chosen]
    if provenance:
        lines += ["", "inputs of this package against the files that this sign-off read:"]
        lines += [f"    {line}" for line in provenance]
    return "\n".join(lines) + "\n"


# constraints

def run_sta(script, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "flow" / script)], cwd=ROOT,
                                env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise HandoffError(f"sta {script} failed, see {log}:\n" + "".join(open(log).readlines()[-10:]))


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) != 4:
            raise HandoffError(f"{path}: cannot read '{line}'")
        slacks[" ".join(words[:2]) if words[0] == "design" else words[0]] = words[2:]
    if not slacks:
        raise HandoffError(f"{path} holds no port")
    return slacks


def slack_difference(first, second):
    if first == second:
        return 0.0
    if "INF" in (first, second) or "-INF" in (first, second):
        return float("inf")
    return abs(float(first) - float(second))


FORBIDDEN = re.compile(r"^\s*(source|if|set|proc|foreach|namespace)\b|at_mean_arrival|clock_arrival|/opt/signoff", re.M)


def check_resolved(path):
    text = Path(path).read_text()
    body = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    match = FORBIDDEN.search(body)
    if match:
        raise HandoffError(f"{path} still needs more than plain constraints: '{match.group(0).strip()}'")
    if "$" in re.sub(r"\{[^{}]*\}", "", body):
        raise HandoffError(f"{path} still uses a Tcl variable")


def resolve_constraints(netlist, spef, sdc, out, origin, jobs):
    """Resolved constraints of every mode and corner in out, and both sessions' reports in out/reports."""
    out = Path(out).resolve()
    reports = out / "reports"
    reports.mkdir(parents=True, exist_ok=True)

    def resolve(job):
        mode, corner = job
        stem = f"{mode}.{corner}"
        common = {"HANDOFF_MODE": mode, "HANDOFF_CORNER": corner, "HANDOFF_NETLIST": str(Path(netlist).resolve()),
                  "HANDOFF_SPEF": str(Path(spef.format(corner=corner)).resolve())}
        run_sta("handoff_sdc.tcl", {
            **common, "HANDOFF_STEP": "resolve",
            "HANDOFF_SDC": str(Path(sdc.format(mode=mode)).resolve()),
            "HANDOFF_OUT": str(out / f"{TOP}.{stem}.sdc"),
            "HANDOFF_SLACKS": str(reports / f"{stem}.committed.slacks"),
            "HANDOFF_ARRIVALS": str(reports / f"{stem}.arrivals"),
            "HANDOFF_ORIGIN": origin.format(corner=corner)}, reports / f"{stem}.resolve.log")
        check_resolved(out / f"{TOP}.{stem}.sdc")
        run_sta("handoff_sdc.tcl", {
            **common, "HANDOFF_STEP": "proof",
            "HANDOFF_SDC": str(out / f"{TOP}.{stem}.sdc"),
            "HANDOFF_SLACKS": str(reports / f"{stem}.resolved.slacks"),
            "HANDOFF_SETUP": str(reports / f"{stem}.check_setup")}, reports / f"{stem}.proof.log")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(resolve, [(mode, corner) for mode in MODES for corner in CORNERS]))


def compare_constraints(reports, heading):
    """The proof's text, its faults and the arrivals, from the reports of both sessions."""
    reports = Path(reports)
    rows = []
    faults = []
    arrivals = []
    for mode in MODES:
        for corner in CORNERS:
            stem = f"{mode}.{corner}"
            committed = read_slacks(reports / f"{stem}.committed.slacks")
            resolved = read_slacks(reports / f"{stem}.resolved.slacks")
            if committed.keys() != resolved.keys():
                faults.append(f"{stem}: the two sessions list different ports")
                continue
            largest = 0.0
            where = ""
            for port, values in committed.items():
                for side, first, second in zip(("setup", "hold"), values, resolved[port]):
                    difference = slack_difference(first, second)
                    if difference > largest:
                        largest, where = difference, f"{side} {port}: {first} against {second} ns"
            if largest > SLACK_TOLERANCE:
                faults.append(f"{stem}: {where}")
            warnings = [line for line in (reports / f"{stem}.check_setup").read_text().splitlines() if line.strip()]
            if warnings:
                faults.append(f"{stem}: check_setup or read_sdc: {warnings[0]}")
            worst = committed["design worst"]
            rows.append([mode, corner, str(len(committed) - 2), f"{largest * 1000:.3f}", worst[0], worst[1],
                         "clean" if not warnings else f"{len(warnings)} lines"])
            for line in (reports / f"{stem}.arrivals").read_text().splitlines():
                clock, mean, pin, early, late = line.split()
                arrivals.append([mode, corner, clock, f"{float(mean):.4f}", pin, early, late])

    text = [heading, ""]
    text += table(["mode", "corner", "ports", "largest difference ps", "setup ns", "hold ns", "check_setup"], rows)
    text += ["", "# register clock arrival: mean over the registers, and the reference pin chosen", ""]
    text += table(["mode", "corner", "clock", "mean ns", "reference pin", "early ns", "late ns"], arrivals)
    if faults:
        text += ["", "FAIL"] + faults
    else:
        text += ["", f"PASS every port slack within {SLACK_TOLERANCE * 1000:.0f} ps, check_setup clean"]
    (reports / "sdc_proof.txt").write_text("\n".join(text) + "\n")
    return faults, arrivals


def constraints(args, package, label):
    origin = (f"the final layout in {args.flow} ({TOP}.v, {TOP}_{{corner}}.spef of this package), "
              f"commit {label}, run {args.run}")
    resolve_constraints(package.out / f"{TOP}.v", str(package.out / f"{TOP}_{{corner}}.spef"),
                        args.constraints, package.out, origin, args.jobs)
    faults, arrivals = compare_constraints(
        package.out / "reports",
        f"# port slacks in OpenSTA from the committed constraints (with at_mean_arrival) and from the resolved "
        f"ones, on {TOP}.v and {TOP}_CORNER.spef of this package, commit {label}, run {args.run}")
    for path in sorted((package.out / "reports").iterdir()):
        session = "proof" if re.search(r"\.(resolved|proof|check_setup)", path.name) else "resolve"
        package.origins[f"reports/{path.name}"] = f"flow/handoff_sdc.tcl, step {session}, in sta"
    package.origins["reports/sdc_proof.txt"] = "scripts/handoff.py from both sessions' reports"
    for mode in MODES:
        for corner in CORNERS:
            package.origins[f"{TOP}.{mode}.{corner}.sdc"] = (f"flow/handoff_sdc.tcl from "
                                                             f"{relative(sdc_file(args, mode))} at {corner}")
    if faults:
        raise HandoffError("resolved constraints:\n  " + "\n  ".join(faults))
    return arrivals


def table(heading, rows):
    widths = [max(len(cell) for cell in column) for column in zip(heading, *rows)]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [heading] + rows]


# spare cells and layers after a metal-only ECO

def spare_statement(spares, clusters, used):
    return (f"spare cells: {spares} in {clusters} clusters, {used} used and {spares - used} free "
            f"({TOP}.spares.txt, by cluster and kind in {TOP}.spare_use.txt)")


def gds_statement(first, verdict):
    return f"layers against {first}: {verdict} ({TOP}.gds_compare.txt)"


def gds_comparison(path, gds, released=None):
    """The first file and the verdict of a table of scripts/compare_gds.py whose second file is gds."""
    text = Path(path).read_text()
    first = re.search(r"^first:  (\S+) \(sha256 ([0-9a-f]{64})\)$", text, re.M)
    second = re.search(r"^second: (\S+) \(sha256 ([0-9a-f]{64})\)$", text, re.M)
    verdicts = re.findall(r"^(?:PASS|FAIL) .*$", text, re.M)
    if not first or not second or not verdicts:
        raise HandoffError(f"{path} is not a layer comparison of scripts/compare_gds.py")
    if not verdicts[-1].startswith("PASS "):
        raise HandoffError(f"{path}: {verdicts[-1]}")
    if second.group(2) != sha256(gds):
        raise HandoffError(f"{path} compares {second.group(1)} of sha256 {second.group(2)[:12]}, not {gds}")
    if released and first.group(2) != sha256(released):
        raise HandoffError(f"{path} compares against {first.group(1)} of sha256 {first.group(2)[:12]}, "
                           f"not against {released}")
    return first.group(1), verdicts[-1].removeprefix("PASS ")


def spare_use(args, package):
    try:
        rows = read_use(args.spares)
    except LayoutError as error:
        raise HandoffError(str(error)) from None
    spares = [row for row in rows if row["state"] != "tie"]
    if not spares:
        raise HandoffError(f"{args.spares} lists no spare cells")
    source = Path(args.flow) / f"{args.stage}.def"
    package.write(f"{TOP}.spare_use.txt", use_table(rows, source), f"scripts/handoff.py from {TOP}.spares.txt")
    used = sum(row["state"] == "used" for row in spares)
    package.state(spare_statement(len(spares), len({row["cluster"] for row in rows}), used))
    print(f"spare cells: {used} used and {len(spares) - used} free")


# manifest

def relative(path):
    try:
        return str(Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


def write_manifest(out, run, origins=None, release=None, grade=None, statements=()):
    out = Path(out)
    head, changed = commit()
    label = commit_label(head, changed)
    origins = origins or {}
    files = sorted(str(path.relative_to(out)) for path in out.rglob("*") if path.is_file() and path.name != MANIFEST)
    rows = []
    for name in files:
        path = out / name
        rows.append([name, str(path.stat().st_size), sha256(path), run, label, origins.get(name, "")])
    when = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    name = f"release {release[0]}, revision {release[1]}, " if release else ""
    name += f"grade {grade}, " if grade else ""
    lines = [f"{TOP} hand-off, {name}run {run}",
             f"commit {head}, " + (f"tree not clean ({len(changed)} changed: {', '.join(changed[:8])})"
                                   if changed else "tree clean"),
             f"written {when} by scripts/handoff.py", *statements, ""]
    lines += table(["file", "bytes", "sha256", "run", "commit", "origin"], rows)
    (out / MANIFEST).write_text("\n".join(lines) + "\n")
    return len(rows)


def read_statements(path):
    """The lines that a manifest states between its heading and its file table."""
    lines = Path(path).read_text().splitlines()
    return lines[3:lines.index("")] if "" in lines else []


def read_manifest(path):
    """{file: (bytes, sha256)} of a manifest."""
    lines = Path(path).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("file "))
    except StopIteration:
        raise HandoffError(f"{path}: no file table") from None
    entries = {}
    for line in lines[start + 1:]:
        words = line.split()
        if len(words) < 5 or not words[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
            raise HandoffError(f"{path}: cannot read '{line}'")
        entries[words[0]] = (int(words[1]), words[2])
    return entries


# package

def package_all(args):
    check_inputs(args)
    head, changed = commit()
    label = commit_label(head, changed)
    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    package = Package(out)

    block_report = check_block(args, package)
    flow, views = Path(args.flow), Path(args.views)
    package.copy(args.gds, f"{TOP}.gds", f"copy of {args.gds}, read by the block's sign-off")
    package.copy(views / f"{TOP}.lef", f"{TOP}.lef")
    package.copy(flow / f"{args.stage}.v", f"{TOP}.v", f"copy of {flow / (args.stage + '.v')}")
    block_files = [(f"{TOP}.lef", views / f"{TOP}.lef")]
    for corner in CORNERS:
        package.copy(views / f"{TOP}_{corner}.lib", f"{TOP}_{corner}.lib")
        package.copy(views / f"{TOP}_{corner}.spef", f"{TOP}_{corner}.spef")
        block_files.append((f"{TOP}_{corner}.lib", views / f"{TOP}_{corner}.lib"))
    package.copy(args.block_report, f"signoff/{TOP}.report.json")
    package.write(f"signoff/{TOP}.summary.txt", signoff_summary(block_report), f"summary of {args.block_report}")

    text, rows = scan_text(out / f"{TOP}.v", f"{TOP}.v of this package")
    package.write(f"{TOP}.scan.txt", text, f"scripts/handoff.py, chains traced through {TOP}.v")
    for row in rows:
        print(f"chain {row[0]}: {row[3]} flops on {row[4]}")

    if args.spares:
        lines = Path(args.spares).read_text().splitlines()
        if len(lines) < 2:
            raise HandoffError(f"{args.spares} lists no spare cells")
        package.copy(args.spares, f"{TOP}.spares.txt", f"copy of {args.spares}, scripts/spare_cells.py on the final DEF")
        ties = sum(bool(TIE_CELLS.match(line.split("\t")[1])) for line in lines[1:] if "\t" in line)
        print(f"spare cells: {len(lines) - 1 - ties} listed, {ties} tie cells")
        if tuple(lines[0].split("\t")) == USE_COLUMNS:
            spare_use(args, package)

    if args.lef_compare:
        text = Path(args.lef_compare).read_text()
        if not re.search(r"^PASS ", text, re.M):
            raise HandoffError(f"{args.lef_compare} does not show the LEF equal to that of the last release")
        package.copy(args.lef_compare, f"{TOP}.lef_compare.txt", f"copy of {args.lef_compare}, scripts/compare_lef.py")

    if args.gds_compare:
        first, verdict = gds_comparison(args.gds_compare, args.gds)
        package.copy(args.gds_compare, f"{TOP}.gds_compare.txt", f"copy of {args.gds_compare}, scripts/compare_gds.py")
        package.state(gds_statement(first, verdict))
        print(f"layers against {first}: {verdict}")

    abutment(args, package, block_files)
    arrivals = constraints(args, package, label)
    for mode, corner, clock, mean, pin, early, late in arrivals:
        print(f"{mode} {corner} {clock}: mean {mean} ns, {pin} at {early} to {late} ns")
    count = write_manifest(out, args.run, package.origins, (args.release, args.revision), args.grade,
                           package.statements)
    grade = f", grade {args.grade}" if args.grade else ""
    print(f"{out}: {count} files, release {args.release}, revision {args.revision}{grade}, run {args.run}, "
          f"commit {label}")
    for text in package.notes:
        print(f"note: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("package", help="build the whole package")
    build.add_argument("--out", required=True)
    build.add_argument("--run", required=True, help="name of the run, such as R5")
    build.add_argument("--release", required=True, help="the release that the package delivers, such as 1.1")
    build.add_argument("--revision", required=True, type=int, help="the block's revision, which its ID register reads")
    build.add_argument("--flow", required=True, help="folder of the block's final layout")
    build.add_argument("--stage", default="10_final", help="the final stage in that folder, such as 11_eco1")
    build.add_argument("--gds", required=True, help="the block's merged GDS")
    build.add_argument("--views", required=True, help="folder of the block's LEF, Liberty and SPEF")
    build.add_argument("--block-report", required=True, help="report.json of the block's sign-off")
    build.add_argument("--pair-report", required=True, help="report.json of the pair's sign-off")
    build.add_argument("--lanes", required=True, help="folder of the lane reports, views and flat")
    build.add_argument("--pair-flat", required=True, help="folder of the pair's flat timing")
    build.add_argument("--pair-def", required=True)
    build.add_argument("--pair-gds", required=True)
    build.add_argument("--lef-compare", help="the LEF against that of the last release, from scripts/compare_lef.py")
    build.add_argument("--spares", help="the spare-cell list of the final layout, from scripts/spare_cells.py "
                                        "(with --eco, the used and free spares by cluster and kind as well)")
    build.add_argument("--gds-compare", help="the GDS against that of the last release, from scripts/compare_gds.py")
    build.add_argument("--grade", help="the speed grade that the package delivers, such as '130 MHz'")
    build.add_argument("--constraints", default=str(ROOT / "constraints" / f"{TOP}.{{mode}}.sdc"),
                       help="the block's committed constraints, with {mode} in the name")
    build.add_argument("--jobs", type=int, default=3, help="timing sessions at once")
    resolve = commands.add_parser("sdc", help="resolve the constraints and prove them")
    resolve.add_argument("--out", required=True)
    resolve.add_argument("--run", required=True)
    resolve.add_argument("--netlist", required=True)
    resolve.add_argument("--spef", required=True, help="parasitics, with {corner} in the name")
    resolve.add_argument("--sdc", default=str(ROOT / "constraints" / f"{TOP}.{{mode}}.sdc"),
                         help="committed constraints, with {mode} in the name")
    resolve.add_argument("--jobs", type=int, default=3)
    compare = commands.add_parser("compare", help="compare the slacks of both sessions again")
    compare.add_argument("--out", required=True)
    compare.add_argument("--run", required=True)
    manifest = commands.add_parser("manifest", help="write the manifest of a folder")
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--run", required=True)
    manifest.add_argument("--release")
    manifest.add_argument("--revision", type=int)
    manifest.add_argument("--grade")
    manifest.add_argument("--statement", action="append", default=[], help="a line that the manifest states")
    args = parser.parse_args()

    if not args.run or not re.fullmatch(r"[\w.-]+", args.run):
        print(f"handoff: give the run's name (RUN_NAME), not '{args.run}'")
        return 1
    if getattr(args, "release", None) and not re.fullmatch(r"\d+\.\d+", args.release):
        print(f"handoff: a release is named like 1.1, not '{args.release}'")
        return 1
    if getattr(args, "release", None) and args.revision is None:
        print("handoff: give the revision with the release")
        return 1
    try:
        if args.command == "package":
            package_all(args)
        elif args.command == "manifest":
            release = (args.release, args.revision) if args.release else None
            count = write_manifest(args.out, args.run, release=release, grade=args.grade, statements=args.statement)
            print(f"{args.out}: {count} files")
        else:
            label = commit_label(*commit())
            if args.command == "sdc":
                resolve_constraints(args.netlist, args.spef, args.sdc, args.out,
                                    f"{args.netlist} with {args.spef}, commit {label}, run {args.run}", args.jobs)
            faults, _ = compare_constraints(Path(args.out) / "reports",
                                            f"# port slacks from the committed and the resolved constraints, "
                                            f"commit {label}, run {args.run}")
            print((Path(args.out) / "reports" / "sdc_proof.txt").read_text(), end="")
            if faults:
                return 1
    except (HandoffError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"handoff: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
