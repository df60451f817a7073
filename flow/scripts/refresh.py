#!/usr/bin/env python3
"""Remove each saved stage of a level whose inputs changed in content since it was built."""
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

import yaml

STEPS = [
    ("1_synth", "synth"),
    ("2_1_floorplan", "floorplan"),
    ("2_2_floorplan_macro", "floorplan"),
    ("2_3_floorplan_tapcell", "floorplan"),
    ("2_4_floorplan_pdn", "floorplan"),
    ("3_1_place_gp_skip_io", "place"),
    ("3_2_place_iop", "place"),
    ("3_3_place_gp", "place"),
    ("3_4_place_resized", "place"),
    ("3_5_place_dp", "place"),
    ("4_1_cts", "cts"),
    ("5_1_grt", "grt"),
    ("5_2_route", "route"),
    ("5_3_fillcell", "route"),
    ("6_1_fill", "final"),
]

# variables read by one step only; the synthesis step also loads the LEFs into its database
STEP_VARIABLES = {
    "ADDITIONAL_LEFS": "1_synth",
    "MACRO_LEFS": "1_synth",
    "MACRO_PLACEMENT_TCL": "2_2_floorplan_macro",
    "TAPCELL_TCL": "2_3_floorplan_tapcell",
    "PDN_TCL": "2_4_floorplan_pdn",
    "IO_CONSTRAINTS": "2_1_floorplan",
    "PRE_GLOBAL_PLACE_SKIP_IO_TCL": "3_1_place_gp_skip_io",
    "POST_GLOBAL_PLACE_SKIP_IO_TCL": "3_1_place_gp_skip_io",
    "PRE_IO_PLACEMENT_TCL": "3_2_place_iop",
    "POST_IO_PLACEMENT_TCL": "3_2_place_iop",
    "PRE_GLOBAL_PLACE_TCL": "3_3_place_gp",
    "POST_GLOBAL_PLACE_TCL": "3_3_place_gp",
    "PRE_RESIZE_TCL": "3_4_place_resized",
    "POST_RESIZE_TCL": "3_4_place_resized",
    "PRE_DETAIL_PLACE_TCL": "3_5_place_dp",
    "POST_DETAIL_PLACE_TCL": "3_5_place_dp",
    "SCAN_CHAINS": "3_3_place_gp",
    "SCAN_SYNC_FIRST_STAGES": "3_3_place_gp",
    "SCAN_CHAIN_BY_GATE": "3_3_place_gp",
    "ECO_ROOM_CELLS": "3_5_place_dp",
    "CROSSTALK_REPAIR": "5_1_grt",
    "PNR_SETTINGS_TCL": "5_1_grt",
    "ADDITIONAL_GDS": "6_1_fill",
    "ADDITIONAL_GDSOAS": "6_1_fill",
    "GDSOAS_FILES": "6_1_fill",
}

# variables that name no input of a step
IGNORED_PREFIXES = ("RESULTS_",)
IGNORED = {"NUM_CORES", "FLOW_VARIABLES", "RESULTS_ODB", "MAKECMDGOALS", "COMMAND_LINE_ARGS", "SUB_MAKE",
           "UNSET_AND_MAKE", "UNSET_VARIABLES_NAMES", "ISSUE_VARIABLES_NAMES", "UNSET_VARS", "get_variables", "WORK_HOME", "LOG_DIR", "OBJECTS_DIR", "REPORTS_DIR", "RESULTS_DIR",
           "GDS_FINAL_FILE", "GDS_MERGED_FILE"}


def read_vars(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(\w+)=(.*)$", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    return values


def file_digest(path, seen):
    """Content of a file and of the project's scripts that it sources."""
    path = Path(path).resolve()
    if path in seen or not path.is_file():
        return b""
    seen.add(path)
    data = path.read_bytes()
    parts = [str(path).encode(), hashlib.sha256(data).digest()]
    if path.suffix in (".tcl", ".py"):
        for name in re.findall(rb"(?:FLOW_DIR\)|FLOW_DIR)/([\w/]+\.(?:tcl|py))", data):
            parts.append(file_digest(Path(FLOW_DIR) / name.decode(), seen))
    return b"".join(parts)


def value_digest(value):
    """A setting and the content of the project's files that it names; the kit's are fixed."""
    parts = [value.encode()]
    for word in value.split():
        kit_view = word.endswith((".lib", ".lef", ".gz", ".gds")) and not word.startswith(FLOW_BUILD)
        if word.startswith("/") and Path(word).is_file() and not kit_view:
            parts.append(file_digest(word, set()))
    return hashlib.sha256(b"\0".join(parts)).hexdigest()


def copy_if_changed(source, target):
    if not Path(source).is_file():
        sys.exit(f"refresh: {source} is missing")
    if Path(target).is_file() and Path(target).read_bytes() == Path(source).read_bytes():
        return False
    shutil.copyfile(source, target)
    return True


def main():
    global FLOW_DIR, FLOW_BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--vars", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    values = read_vars(args.vars)
    FLOW_DIR = values["FLOW_DIR"]
    FLOW_BUILD = str(Path(args.results).absolute().parents[4])
    stages = yaml.safe_load(Path(values["SCRIPTS_DIR"], "variables.yaml").read_text())
    results = Path(args.results)
    results.mkdir(parents=True, exist_ok=True)

    # the netlist and its constraints, copied only when their content changes
    copy_if_changed(values["SYNTH_NETLIST_FILES"], results / "1_2_yosys.v")
    copy_if_changed(values["SDC_FILE"], results / "1_2_yosys.sdc")

    first_step = {}
    for step, stage in STEPS:
        first_step.setdefault(stage, step)
    inputs = {step: [] for step, _ in STEPS}
    inputs["1_synth"].append("netlist=" + hashlib.sha256((results / "1_2_yosys.v").read_bytes()).hexdigest())
    inputs["1_synth"].append("sdc=" + hashlib.sha256((results / "1_2_yosys.sdc").read_bytes()).hexdigest())
    for name, value in sorted(values.items()):
        if name in IGNORED or name.startswith(IGNORED_PREFIXES):
            continue
        if name in STEP_VARIABLES:
            steps = [STEP_VARIABLES[name]]
        else:
            entry = stages.get(name) or {}
            steps = [first_step[stage] for stage in entry.get("stages", []) if stage in first_step]
            if stage_free(entry, name):
                steps = [first_step["floorplan"]]
        for step in steps:
            inputs[step].append(f"{name}={value_digest(value)}")

    stale = False
    for step, _ in STEPS:
        listing = "\n".join(inputs[step]) + "\n"
        stamp = results / f".{step}.inputs"
        odb = results / f"{step}.odb"
        before = stamp.read_text() if stamp.is_file() else ""
        if stale or before != listing:
            if odb.exists() and not stale:
                changed = sorted(set(listing.splitlines()) ^ set(before.splitlines()))
                names = sorted({line.split("=")[0] for line in changed})
                print(f"refresh: {step} again, for {' '.join(names)}")
            stale = stale or odb.exists()
            odb.unlink(missing_ok=True)
            stamp.write_text(listing)
    return 0


def stage_free(entry, name):
    """Variables of the project's own scripts, which ORFS does not list."""
    return not entry and not name.startswith(("_", "MAKE", "FLOW_HOME", "PYTHON"))


if __name__ == "__main__":
    sys.exit(main())
