#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PART_CHAINS = 32
PART_COPIES = 4
TOP_CHAINS = 32
EXPECTED = {"vlrb_part": PART_CHAINS, "vlrb_top": PART_COPIES * PART_CHAINS + TOP_CHAINS}

# Models of the platform's cells. The kit ships the RVT views only, and the
# other flavours differ from them in timing alone.
KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
PROJECT_MODELS = ["tb/cells/ICGx2_ASAP7_75t_R.sv", "rtl/models/fakeram7_64x256.sv",
                  "rtl/models/fakeram7_64x21.sv"]
FLAVOUR = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+(\w+)", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def need(path, what):
    if not path.is_file():
        fail(f"no {what} {path}")
    return path


# CHAIN FILES
def read_chains(path):
    chains = {}
    with open(need(path, "chain file")) as file:
        header = file.readline().split()
        if header != ["chain", "position", "instance"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    for chain, flops in chains.items():
        positions = sorted(position for position, _ in flops)
        if positions != list(range(len(flops))):
            fail(f"{path}: chain {chain} has positions that are not 0 to {len(flops) - 1}")
    return chains


def check_chains(chains, count, path):
    if sorted(chains) != list(range(count)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {count - 1}")


# NETLISTS
# Every scan flop of the netlist must be on a chain of the file and the other
# way round, so that the file belongs to the netlist and no flop is left out.
def copy_netlist(source, target, modules, chains, chain_file):
    text = need(source, "netlist").read_text()
    text, renamed = FLAVOUR.subn(r"\1R\3", text)
    instances = INSTANCE.findall(text)
    defined = set(MODULE.findall(text))
    missing = sorted({master for master, _ in instances} - defined - modules - KEYWORDS)
    if missing:
        fail(f"{source}: no model for {', '.join(missing[:10])}")

    flops = {name.lstrip("\\") for master, name in instances if master.startswith("SDFH")}
    stitched = {name.replace("\\", "") for flops_of_chain in chains.values() for _, name in flops_of_chain}
    for names, where in ((flops - stitched, f"on no chain of {chain_file}"), (stitched - flops, f"not in {source}")):
        if names:
            fail(f"{len(names)} scan flops {where}, such as {sorted(names)[0]}")
    target.write_text(text)
    print(f"scan_shift: {source}, {len(flops)} scan flops, {renamed} cells taken to the RVT models")
    return defined


def prepare(arguments):
    level = arguments.level
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in ("files.f", "chains.txt", "sim.log"):
        (out / old).unlink(missing_ok=True)

    part_chains = read_chains(Path(arguments.part_chains))
    check_chains(part_chains, PART_CHAINS, arguments.part_chains)
    lengths = {}
    for copy in range(PART_COPIES if level == "vlrb_top" else 1):
        for chain, flops in part_chains.items():
            lengths[copy * PART_CHAINS + chain] = len(flops)
    if level == "vlrb_top":
        top_chains = read_chains(Path(arguments.top_chains))
        check_chains(top_chains, TOP_CHAINS, arguments.top_chains)
        for chain, flops in top_chains.items():
            lengths[PART_COPIES * PART_CHAINS + chain] = len(flops)
    if len(lengths) != EXPECTED[level]:
        fail(f"{len(lengths)} chains for {level}, {EXPECTED[level]} expected")

    models = [need(Path(arguments.platform) / "verilog" / "stdcell" / name, "cell model") for name in KIT_MODELS]
    project = [need(Path(name), "model") for name in PROJECT_MODELS]
    known = set()
    for path in models + project:
        known |= set(MODULE.findall(path.read_text(errors="replace")))

    netlists = []
    if level == "vlrb_top":
        defined = copy_netlist(Path(arguments.part_netlist), out / "part_netlist.v", known,
                               part_chains, arguments.part_chains)
        if "vlrb_part" not in defined:
            fail(f"{arguments.part_netlist} defines no vlrb_part")
        known |= defined
        netlists.append(out / "part_netlist.v")
        defined = copy_netlist(Path(arguments.netlist), out / "netlist.v", known, top_chains, arguments.top_chains)
    else:
        defined = copy_netlist(Path(arguments.netlist), out / "netlist.v", known, part_chains, arguments.part_chains)
    if level not in defined:
        fail(f"{arguments.netlist} defines no {level}")
    netlists.append(out / "netlist.v")

    with open(out / "chains.txt", "w") as file:
        for chain in sorted(lengths):
            file.write(f"{chain} {lengths[chain]}\n")
    with open(out / "files.f", "w") as file:
        for path in models:
            file.write(f"-v {path}\n")
        for path in project + netlists + [Path("tests/scan_shift_tb.sv")]:
            file.write(f"{path}\n")
    print(f"scan_shift: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops")


# VERDICT
# A run counts only when the bench checked as many chains as the level has and
# reached its summary, and the exit status agrees with it (zero on a pass only).
def verdict(arguments):
    log = need(Path(arguments.log), "simulation log")
    lines = log.read_text(errors="replace").splitlines()
    name = arguments.level
    for line in lines:
        if re.search(r"\bSCAN ", line):
            print(f"{name}: {line.strip()}")
    status = [int(line.split()[1]) for line in lines if re.fullmatch(r"exit -?\d+", line)]
    if not status:
        fail(f"{name}: the simulation left no exit status in {log}")
    if status[-1] == 124:
        fail(f"{name}: the simulation ran out of time, see {log}")
    checked = [int(line.split()[2]) for line in lines if re.fullmatch(r"SCAN CHECKED \d+ chains", line)]
    if checked != [EXPECTED[name]]:
        for line in lines[-6:-1]:
            if "SCAN " not in line:
                print(f"{name}: {line}")
        fail(f"{name}: {checked[0] if checked else 'no'} chains checked, {EXPECTED[name]} expected,"
             f" exit {status[-1]}, see {log}")
    failed = sorted(int(number) for number in re.findall(r"^SCAN FAIL chain (\d+):", "\n".join(lines), re.MULTILINE))
    summary = [line for line in lines if re.search(r"SCAN (PASS|FAIL \d+ of \d+ chains)$", line)]
    wanted = "SCAN PASS" if not failed else f"SCAN FAIL {len(failed)} of {EXPECTED[name]} chains"
    if (status[-1] == 0) != (not failed) or len(summary) != 1 or not summary[0].endswith(wanted):
        fail(f"{name}: exit {status[-1]} and summary {summary} do not agree with"
             f" {len(failed)} failing chains, see {log}")

    if arguments.expect_failing is not None:
        expected = sorted(arguments.expect_failing)
        if failed != expected:
            fail(f"{name}: chains {failed or 'none'} failed, exactly {expected} expected")
        print(f"{name}: exactly chain{'s' if len(expected) > 1 else ''} {' '.join(map(str, expected))} failed, as expected")
        return
    if failed:
        fail(f"{name}: {len(failed)} of {EXPECTED[name]} chains do not return their stream: {' '.join(map(str, failed))}")
    print(f"{name}: all {EXPECTED[name]} chains return their stream")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare_parser = commands.add_parser("prepare")
prepare_parser.add_argument("--level", choices=sorted(EXPECTED), required=True)
prepare_parser.add_argument("--netlist", required=True)
prepare_parser.add_argument("--part-netlist")
prepare_parser.add_argument("--part-chains", required=True)
prepare_parser.add_argument("--top-chains")
prepare_parser.add_argument("--platform", required=True)
prepare_parser.add_argument("--out", required=True)
verdict_parser = commands.add_parser("verdict")
verdict_parser.add_argument("--level", choices=sorted(EXPECTED), required=True)
verdict_parser.add_argument("--log", required=True)
verdict_parser.add_argument("--expect-failing", type=int, nargs="+")
arguments = parser.parse_args()
if arguments.command == "prepare":
    if arguments.level == "vlrb_top" and not (arguments.part_netlist and arguments.top_chains):
        fail("the top needs --part-netlist and --top-chains")
    prepare(arguments)
else:
    verdict(arguments)
