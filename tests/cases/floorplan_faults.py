#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: floorplan_faults.py OUT PART_BUILD TOP_BUILD FLOW")
out, part_build, top_build, flow = (Path(argument) for argument in sys.argv[1:])

GOOD = {
    "part": {"def": part_build / "place.def", "chains": part_build / "scan_chains.tsv",
             "setup": flow / "vlrb_part" / "setup.tcl", "floorplan": flow / "vlrb_part" / "floorplan.tcl"},
    "top": {"def": top_build / "place.def", "chains": top_build / "scan_chains.tsv",
            "setup": flow / "vlrb_top" / "setup.tcl", "floorplan": flow / "vlrb_top" / "floorplan.tcl"},
}
texts = {}


def good(level, kind):
    key = (level, kind)
    if key not in texts:
        texts[key] = GOOD[level][kind].read_text()
    return texts[key]


def replace_once(text, pattern, replacement, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"floorplan_faults: no match for {pattern}")
    return changed


# EDITS
def move_pin(text, name, x=None, y=None, dx=0, dy=0):
    pattern = r"(- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))"

    def moved(match):
        new_x = x if x is not None else int(match.group(2)) + dx
        new_y = y if y is not None else int(match.group(3)) + dy
        return f"{match.group(1)}{new_x} {new_y}{match.group(4)}"

    return replace_once(text, pattern, moved)


def pin_position(text, name):
    match = re.search(r"- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit(f"floorplan_faults: no pin {name}")
    return int(match.group(1)), int(match.group(2))


def component_position(text, name):
    match = re.search(r"- " + re.escape(name) + r" \S+ [^;]*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)
    if not match:
        sys.exit(f"floorplan_faults: no component {name}")
    return int(match.group(1)), int(match.group(2))


def die_of(text):
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    return tuple(int(value) for value in match.groups())


def long_chain(text, length):
    lines = text.splitlines()
    chains = {}
    for line in lines[1:]:
        chain, _, name = line.split("\t")
        chains.setdefault(chain, []).append(name)
    longest, donor = sorted(chains, key=lambda chain: len(chains[chain]), reverse=True)[:2]
    moved = length - len(chains[longest])
    if moved <= 0 or moved >= len(chains[donor]):
        sys.exit("floorplan_faults: the two longest chains cannot make the long chain")
    chains[longest] += chains[donor][:moved]
    chains[donor] = chains[donor][moved:]
    result = [lines[0]]
    for chain in sorted(chains, key=int):
        result += [f"{chain}\t{position}\t{name}" for position, name in enumerate(chains[chain])]
    return "\n".join(result) + "\n"


def drop_last_chain(text):
    lines = text.splitlines()
    last = max(int(line.split("\t")[0]) for line in lines[1:])
    return "\n".join(line for line in lines if not line.startswith(f"{last}\t")) + "\n"


def add_special_wire(text, net, wire):
    start = text.index("\nSPECIALNETS")
    return text[:start] + replace_once(text[start:], r"(\n    - " + net + r" [^;]*?)( ;)",
                                       lambda match: match.group(1) + wire + match.group(2))


# CASES
cases = {}


def case(name, level, status, expected, **files):
    cases[name] = (level, status, expected, files)


part_def = good("part", "def")
part_die = die_of(part_def)
part_chains = good("part", "chains")
part_setup = good("part", "setup")
lane_x, lane_y = pin_position(part_def, "lane_data[0]")
clock_x, clock_y = pin_position(part_def, "clk")
band_y = part_die[3] - 5000

case("part_lane_pin_south", "part", 1, "FAIL pin_sides", def_text=move_pin(part_def, "lane_data[0]", y=250))
case("part_clk_off_middle", "part", 1, "FAIL pin_sides", def_text=move_pin(part_def, "clk", dx=5040))
case("part_chain_401", "part", 1, "FAIL chains", chains_text=long_chain(part_chains, 401))
case("part_chain_missing", "part", 1, "FAIL chains", chains_text=drop_last_chain(part_chains))
case("part_west_sram_unmirrored", "part", 1, "FAIL macro_orientation",
     def_text=replace_once(part_def, r"(u_lo\.u_macro fakeram7_64x256 \+ FIXED \( \d+ \d+ \) )FN", r"\1N"))
case("part_east_sram_mirrored", "part", 1, "FAIL macro_orientation",
     def_text=replace_once(part_def, r"(u_hi\.u_macro fakeram7_64x256 \+ FIXED \( \d+ \d+ \) )N ", r"\1FN "))
case("part_utilization", "part", 1, "FAIL utilization",
     setup_text=replace_once(part_setup, r"set utilization 0\.\d+", "set utilization 0.66"))
case("part_band_blockage", "part", 1, "FAIL keep_out",
     def_text=replace_once(part_def, r"BLOCKAGES 1 ;\n    - LAYER M6 RECT [^;]*;\n", "BLOCKAGES 0 ;\n"))
case("part_band_wiring", "part", 1, "FAIL keep_out",
     def_text=add_special_wire(part_def, "VDD", f"\n      NEW M6 288 + SHAPE STRIPE ( 0 {band_y} ) ( {part_die[2]} {band_y} )"))
case("part_top_layer", "part", 1, "FAIL routing_layers",
     setup_text=replace_once(part_setup, r"set top_layer M6", "set top_layer M7"))
case("part_wire_above", "part", 1, "FAIL routing_layers",
     def_text=add_special_wire(part_def, "VSS", "\n      NEW M7 544 + SHAPE STRIPE ( 0 20000 ) ( 20000 20000 )"))
case("part_def_unparsed", "part", 2, "ERROR",
     def_text=replace_once(part_def, r"(COMPONENTS \d+ ;\n)", r"\1    - stray_cell INVx1_ASAP7_75t_R + FLOATING ( 0 0 ) N ;\n"))
case("part_chains_unparsed", "part", 2, "ERROR", chains_text=part_chains.replace("\n0\t1\t", "\n0\tone\t", 1))
case("part_chains_file_missing", "part", 2, "ERROR", chains_text=None)
case("part_setting_missing", "part", 2, "ERROR",
     setup_text=replace_once(part_setup, r"\nset utilization [^\n]*", ""))

top_def = good("top", "def")
top_die = die_of(top_def)
top_chains = good("top", "chains")
top_setup = good("top", "setup")
part0_x, part_south = component_position(top_def, "u_part0")
part1_x, _ = component_position(top_def, "u_part1")
step = part1_x - part0_x

case("top_lane_pin_over_neighbour", "top", 1, "FAIL pin_sides", def_text=move_pin(top_def, "lane0_data[0]", dx=step))
case("top_rsp_under_part0", "top", 1, "FAIL pin_sides", def_text=move_pin(top_def, "rsp0_data[0]", dx=-step))
case("top_clk_middle", "top", 1, "FAIL pin_sides", def_text=move_pin(top_def, "clk", x=top_die[2] // 2))
case("top_pclk_south", "top", 1, "FAIL pin_sides", def_text=move_pin(top_def, "pclk", x=top_die[2] // 2, y=250))
case("top_cell_in_keep_out", "top", 1, "FAIL keep_out",
     def_text=replace_once(top_def, r"(\n    - [^\s]+ [A-Z]\w+_ASAP7_75t_\w+ \+ PLACED \( )\d+ \d+",
                           lambda match: f"{match.group(1)}{top_die[2] - 3000} {part_south + 50000}"))
case("top_pin_in_keep_out", "top", 1, "FAIL keep_out",
     def_text=move_pin(top_def, "lane_ready", x=top_die[2] - 250, y=part_south + 50000))
case("top_skid_not_facing", "top", 1, "FAIL macro_orientation",
     def_text=replace_once(top_def, r"(u_data_lo\.u_macro fakeram7_64x256 \+ FIXED \( \d+ \d+ \) )FN", r"\1N"))
case("top_wide_channel", "top", 1, "FAIL channels",
     def_text=replace_once(top_def, r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                           lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 10000} {match.group(2)} )"))
case("top_chain_401", "top", 1, "FAIL chains", chains_text=long_chain(top_chains, 401))
case("top_layer_m8", "top", 1, "FAIL routing_layers",
     setup_text=replace_once(top_setup, r"set top_layer M7", "set top_layer M8"))

# WRITE
if out.exists():
    shutil.rmtree(out)
for name, (level, status, expected, files) in cases.items():
    folder = out / name
    folder.mkdir(parents=True)
    (folder / "place.def").write_text(files.get("def_text", good(level, "def")))
    chains = files.get("chains_text", good(level, "chains"))
    if chains is not None:
        (folder / "scan_chains.tsv").write_text(chains)
    (folder / "setup.tcl").write_text(files.get("setup_text", good(level, "setup")))
    (folder / "floorplan.tcl").write_text(good(level, "floorplan"))
    (folder / "expect").write_text(f"{level} {status} {expected}\n")
print(f"floorplan_faults: {len(cases)} cases in {out}")
