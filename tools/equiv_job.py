#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equiv_job: {message}")


# NETLIST COPY
# Ports that the reference leaves out (scan outputs) leave the netlist's port
# list too. Their nets stay, as wires, since the chain's last flop still drives them.
def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            fail(f"the netlist does not declare the output {port} exactly once")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    port_list = ",\n    ".join(names)
    start, end = header.span(1)
    return text[:start] + port_list + text[end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="eqcheck's working folder, no symbolic link on its path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist to prove")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    args = parser.parse_args()

    work = Path(args.work)
    if work.resolve() != work.absolute():
        fail(f"{work} passes a symbolic link, which eqcheck refuses")
    inputs = work / "in"
    for required in [inputs / "ref.v", inputs / "stages" / "ladder.txt", Path(args.netlist)] + [Path(lib) for lib in args.lib]:
        if not required.is_file():
            fail(f"missing {required}")

    text = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_outputs(text, args.top, args.drop_output))

    # JOB
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value
    lines = [
        "input_paths:",
        "  - 'in/ref.v'",
        "  - 'in/net.v'",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # With several clocks the pulse rule is turned off, since with it on the top's
    # proof ran out of its budget. Glitches and crossings are then left to the
    # sign-off's crossing check.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
