#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil


# the scan outputs are driven only once the chains are stitched, so they become plain wires in the copy
def remove_ports(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"module {top} not found in the netlist")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"ports {missing} not found on {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start()] + match.group(1) + kept + match.group(3) + text[match.end():]

    end = text.index("endmodule", match.start())
    body = text[match.start():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            raise SystemExit(f"no single output declaration of {port}")
    return text[:match.start()] + body + text[end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="the job's folder; inputs go to its in/")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--const", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = pathlib.Path(args.netlist).read_text()
    if args.remove_port:
        netlist = remove_ports(netlist, args.top, args.remove_port)
    (inputs / "net.v").write_text(netlist)

    hints = []
    if args.hints:
        target = inputs / "stages"
        if target.exists():
            shutil.rmtree(target)
        shutil.copytree(pathlib.Path(args.hints).resolve(), target)
        hints = ["in/stages"]

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.const))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(pathlib.Path(lib).resolve() for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # several clocks: glitches and crossings are left to the crossing check and the bench
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
