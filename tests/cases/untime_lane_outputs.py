#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--constraints", required=True, help="folder of the top's SDC files")
parser.add_argument("--level", required=True, help="level whose func and shift SDC are copied")
parser.add_argument("--lane", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = pathlib.Path(args.constraints)
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# The ports file names the lane buses with one pattern. The copy lists the
# other buses by name, so the chosen bus gets no output delay at all.
ports = (source / "vlrb_top.ports.sdc").read_text()
pattern = re.compile(r"^set lane_outputs \[get_ports \{lane\?_valid lane\?_last lane\?_tag\* lane\?_data\*\}\]$",
                     re.MULTILINE)
if len(pattern.findall(ports)) != 1:
    sys.exit(f"{source / 'vlrb_top.ports.sdc'}: no single line that sets lane_outputs for every bus")
kept = " ".join(f"lane{lane}_valid lane{lane}_last lane{lane}_tag* lane{lane}_data*"
                for lane in range(4) if lane != args.lane)
(out / "vlrb_top.ports.sdc").write_text(pattern.sub(f"set lane_outputs [get_ports {{{kept}}}]", ports))

# Every other file is copied as it is, so that each sources the changed ports file.
for path in source.glob("vlrb_top*.sdc"):
    if path.name != "vlrb_top.ports.sdc":
        (out / path.name).write_text(path.read_text())
for mode in ("func", "shift"):
    if not (out / f"{args.level}.{mode}.sdc").is_file():
        sys.exit(f"{source}: no {args.level}.{mode}.sdc")
print(f"untimed lane {args.lane}: {out}")
