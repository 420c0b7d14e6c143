#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

# FAULTS
# Each entry edits one copy of rtl/: file, text, replacement, the instance that alone gets
# the faulty module (None for every instance), and the run that must fail (None where no
# port shows the fault).
FAULTS = {
    "apb_address_bit7_stuck": (
        "apb_regs.sv",
        "      request_addr <= apb_paddr[11:2];",
        "      request_addr <= {apb_paddr[11:8], 1'b0, apb_paddr[6:2]};",
        None, "apb"),
    "lane_tag_loaded_while_idle": (
        "rel_read.sv",
        "      if (stage_valid)\n        lane_tag <= stage_tag;",
        "      lane_tag <= stage_tag;",
        None, "workload"),
    "error_tag_hold_stuck": (
        "apb_regs.sv",
        "      tag_held <= tag_kept | (|beat_error);",
        "      tag_held <= 1'b1;",
        None, "illegal"),
    "distance_bit3_stuck": (
        "fill_arb.sv",
        "    assign distance = fill_tag[port] - head_pointer;",
        "    assign distance = (fill_tag[port] - head_pointer) & 8'hF7;",
        None, "mixed"),
    "rgs_pointer_bit2_inverted": (
        "rgs.sv",
        "      next_entry <= next_entry_d;",
        "      next_entry <= next_entry_d ^ RGS_DEPTH'(4);",
        None, "mixed"),
    "rgs_entry14_takes_port1": (
        "rgs.sv",
        "    assign take_port1 = ~(next_entry[index] & cache_valid[0]);",
        "    assign take_port1 = ~(next_entry[index] & cache_valid[0]) | (index == 14);",
        None, "mixed"),
    "port1_head_kept_in_reset": (
        "fill_arb.sv",
        "        head_held <= 1'b0;",
        "        head_held <= port == 0 ? 1'b0 : head_held;",
        None, "core_reset"),
    "rgs_entry4_valid_kept": (
        "rgs.sv",
        "      if (!rst_n)\n        valid <= 1'b0;",
        "      if (!rst_n && index != 4)\n        valid <= 1'b0;",
        "u_part0", "core_reset"),
    "rgs_pair_moves_pointer_by_one": (
        "rgs.sv",
        "next_entry_d[index] = next_entry[(index + RGS_DEPTH - 2) % RGS_DEPTH];",
        "next_entry_d[index] = next_entry[(index + RGS_DEPTH - 1) % RGS_DEPTH];",
        None, "mixed"),
    "second_entry_always_near": (
        "fill_arb.sv",
        "      second_near <= fill_near;",
        "      second_near <= 1'b1;",
        "u_part2", "conflicts"),
    "link0_no_credit_never_set": (
        "link_rx.sv",
        "      err_no_credit <= in_valid & no_credit;",
        "      err_no_credit <= 1'b0;",
        "u_link0", "illegal"),
    "no_credit_held_in_reset": (
        "link_rx.sv",
        "      err_no_credit <= 1'b0;\n",
        "",
        None, "illegal"),
    "apb_port_gate_without_reset": (
        "vlrb_top.sv",
        "    .arst_n    (presetn),\n    .test_mode (test_mode),\n    .rst_n_out (apb_port_rst_n)",
        "    .arst_n    (1'b1),\n    .test_mode (test_mode),\n    .rst_n_out (apb_port_rst_n)",
        None, "apb_reset"),
    "counter_upper_half_stuck": (
        "apb_regs.sv",
        "        if (low_full[index])\n",
        "        if (1'b0)\n",
        None, "apb"),

    # Not visible at the ports
    "no_credit_follows_input_in_reset": (
        "link_rx.sv",
        "      err_no_credit <= 1'b0;\n",
        "      err_no_credit <= in_valid & no_credit;\n",
        None, None),
    "counter_bit23_stuck_at_0": (
        "apb_regs.sv",
        "          counter[index][31:16] <= counter[index][31:16] + 16'd1;",
        "          counter[index][31:16] <= (counter[index][31:16] + 16'd1) & 16'hFF7F;",
        None, None),
    "sram64x21_reads_during_write": (
        "models/fakeram7_64x21.sv",
        "    if (ce_in & !we_in)",
        "    if (ce_in)",
        None, None),
    "sram64x256_reads_during_write": (
        "models/fakeram7_64x256.sv",
        "    if (ce_in & !we_in)",
        "    if (ce_in)",
        None, None),
    "apb_port_capture_without_reset": (
        "vlrb_reset_sync.sv",
        "      capture <= 1'b0;\n      release_stage <= 1'b0;",
        "      release_stage <= 1'b0;",
        "u_apb_port_reset", None),
    "skid_banks_read_while_idle": (
        "skid_queue.sv",
        "assign bank_ce[bank] = bank_we[bank] | (read_issue & (read_entry[0] == bank[0]));",
        "assign bank_ce[bank] = bank_we[bank] | (read_entry[0] == bank[0]);",
        None, None),
    "port1_head_valid_follows_input_in_reset": (
        "fill_arb.sv",
        "        head_held <= 1'b0;",
        "        head_held <= port == 0 ? 1'b0 : head_held_d;",
        None, None),
    "head_ahead_bit4_stuck": (
        "fill_arb.sv",
        "    assign head_ahead[port] = 8'(head_tag_q - head_pointer) < {3'b000, window};",
        "    assign head_ahead[port] = (8'(head_tag_q - head_pointer) & 8'hEF) < {3'b000, window};",
        None, None),
    "head_gate_without_reset_term": (
        "fill_arb.sv",
        "      .en      (head_load),\n      .rst_n   (rst_n),",
        "      .en      (head_load),\n      .rst_n   (1'b1),",
        None, None),
}


RUNS = [plusarg.split("=")[1] for plusarg in json.load(open("design.json"))["bench"]["plusargs"]]


# A faulty copy of the module for the named instance alone. A partition's submodule is
# reached through a copy of vlrb_part that only that partition instance uses.
def confine(folder, module, faulty, instance):
    faulty = faulty.replace(f"module {module} ", f"module {module}_fault ")
    top_file = folder / "rtl/vlrb_top.sv"
    top = top_file.read_text()
    if top.count(f"{module} {instance} (") == 1:
        top_file.write_text(top.replace(f"{module} {instance} (", f"{module}_fault {instance} (") + "\n" + faulty)
        return

    part_file = folder / "rtl/vlrb_part.sv"
    part = part_file.read_text()
    part_copy = part.replace("module vlrb_part ", "module vlrb_part_fault ")
    part_copy = part_copy.replace(f"  {module} ", f"  {module}_fault ")
    if part_copy.count("_fault ") != 2:
        sys.exit(f"{module} is not instantiated once in vlrb_part")
    part_file.write_text(part + "\n" + part_copy + "\n" + faulty)
    if top.count(f"vlrb_part {instance} (") != 1:
        sys.exit(f"no partition instance {instance} in vlrb_top")
    top_file.write_text(top.replace(f"vlrb_part {instance} (", f"vlrb_part_fault {instance} ("))


def make_copy(name, out):
    path, text, replacement, instance, _ = FAULTS[name]
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", folder / "rtl")
    target = folder / "rtl" / path
    source = target.read_text()
    if source.count(text) != 1:
        sys.exit(f"{name}: the text to change is found {source.count(text)} times in rtl/{path}")
    faulty = source.replace(text, replacement)
    if instance:
        confine(folder, target.stem, faulty, instance)
    else:
        target.write_text(faulty)
    return folder


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/faults")
parser.add_argument("names", nargs="*")
arguments = parser.parse_args()
out = pathlib.Path(arguments.out)
names = arguments.names or list(FAULTS)
unknown = [name for name in names if name not in FAULTS]
if unknown:
    sys.exit(f"unknown fault {' '.join(unknown)}")

missed = []
for name in names:
    expected = FAULTS[name][4]
    folder = make_copy(name, out)
    result = subprocess.run(["make", "-s", "sim-all", f"SIM_RTL_DIR={folder}/rtl", f"SIM_DIR={folder}"],
                            capture_output=True, text=True)
    (folder / "sim-all.log").write_text(result.stdout + result.stderr)
    failed = re.findall(r"^(\w+): failed", result.stdout, re.MULTILINE)
    ran = all((folder / f"{run}.log").exists() for run in RUNS)
    if not ran:
        verdict = "MISSED, the runs did not all start"
        missed.append(name)
    elif expected is None:
        verdict = "not judged"
    elif expected in failed:
        verdict = "caught"
    else:
        verdict = "MISSED"
        missed.append(name)
    print(f"{name}: runs failed: {' '.join(failed) or 'none'}; {verdict}")

if missed:
    print(f"FAULTS MISSED: {' '.join(missed)}")
    sys.exit(1)
print("FAULTS CAUGHT")
