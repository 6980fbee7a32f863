#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
STAMP_FILE = "flow_stamps.json"
PENDING_FILE = "flow_stamps.pending.json"


def fail(message):
    sys.exit(f"flow_stamps: {message}")


class Stage:
    def __init__(self, name, final, results, steps, headings, logs=()):
        self.name = name
        self.final = final  # written last, so the stage is complete only with it
        self.results = results  # name patterns in the results folder
        self.steps = steps  # flow steps whose PRE_, POST_ or own _TCL hooks belong here
        self.headings = headings
        self.logs = logs


# STAGE TABLE
# Result names as the flow's Makefile writes and cleans them. The finish owns 5_route.*, a copy of the
# fill cell result, and the final report log, which make takes for a target of its own.
# ROUTING LAYERS belongs to the floorplan, which sets the router's layers, and PINS to the placement,
# where the pins are placed.
STAGES = [
    Stage("synthesis", "1_synth.odb", ["1_*", "mem*.json", "clock_period.txt"], ["SYNTH", "SYNTH_CANONICALIZE"],
          ["SOURCES", "LIBRARIES", "SYNTHESIS"]),
    Stage("floorplan", "2_floorplan.odb", ["2_*"], ["FLOORPLAN", "FOOTPRINT", "FASTROUTE", "MACRO_PLACE", "MACRO_PLACEMENT",
                                 "TAPCELL", "PDN"], ["FLOORPLAN", "ROUTING LAYERS"]),
    Stage("placement", "3_place.odb", ["3_*"], ["GLOBAL_PLACE_SKIP_IO", "IO_PLACEMENT", "GLOBAL_PLACE", "RESIZE",
                                 "DETAIL_PLACE", "REPAIR_TIMING_POST_PLACE"], ["PINS", "PLACEMENT"]),
    Stage("clock tree", "4_cts.odb", ["4_*"], ["CTS"], ["CLOCK TREE"]),
    Stage("global route", "5_1_grt.odb", ["5_1_*", "route.guide"], ["GLOBAL_ROUTE"], ["GLOBAL ROUTE"]),
    Stage("detailed route", "5_2_route.odb", ["5_2_*", "maze*.log"], ["DETAIL_ROUTE"], ["DETAILED ROUTE"]),
    Stage("finish", "6_final.odb", ["5_3_*", "5_route.*", "6_*"], ["FILLCELL", "DENSITY_FILL", "FINAL_REPORT"],
          ["FINAL REPORT"], logs=["6_report.log"]),
]

# Directories of the flow itself, whose scripts the hooks may source
FLOW_OWN_DIRS = {"SCRIPTS_DIR", "PLATFORM_DIR", "FLOW_HOME", "UTILS_DIR"}

ASSIGNMENT = re.compile(r"(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(?:=|:=|::=|\?=|\+=)")
SOURCE = re.compile(r"^\s*source\s+(.*?)\s*$")
# A script that a hook runs in an OpenROAD session of its own (the route's extraction)
SESSION = re.compile(r"\bopenroad\s.*?(\S+\.tcl)\b")


def digest(data):
    return hashlib.sha256(data).hexdigest()


def relative(path, project):
    try:
        return str(path.relative_to(project))
    except ValueError:
        return str(path)


# CONFIGURATION SECTIONS
def config_sections(config):
    stage_of_heading = {heading: stage.name for stage in STAGES for heading in stage.headings}
    sections = [["(top)", "synthesis", []]]
    for number, line in enumerate(config.read_text().splitlines(), 1):
        text = line.strip()
        name = text.lstrip("#").strip()
        if text.startswith("#") and re.search("[A-Z]", name) and not re.search("[a-z]", name):
            if name not in stage_of_heading:
                fail(f"{config}:{number}: heading '{name}' is not placed in a stage")
            sections.append([name, stage_of_heading[name], []])
            continue
        sections[-1][2].append(line)
    return sections


def section_variables(sections):
    section_of = {}
    for name, stage, lines in sections:
        for line in lines:
            match = ASSIGNMENT.match(line)
            if match:
                section_of.setdefault(match.group(1), (name, stage))
    return section_of


# Comment and blank lines are left out of a section's digest, so that a note does not rerun the flow.
def section_digest(lines):
    kept = []
    continued = False
    for line in lines:
        if continued or (line.strip() and not line.lstrip().startswith("#")):
            kept.append(line.rstrip())
        continued = line.rstrip().endswith("\\")
    return digest("\n".join(kept).encode())


def config_values(config, names):
    # The calling make's flags are dropped, because its jobserver and options are not meant for this one.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    printer = "flow-stamps-print: ; $(foreach name,%s,$(info $(name)\t$($(name))))" % " ".join(names)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(config), "--eval", printer,
                             "flow-stamps-print"], capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        fail(f"make cannot read {config}:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    missing = set(names) - set(values)
    if missing:
        fail(f"make printed no value for {', '.join(sorted(missing))}")
    return values


# HOOK SCRIPTS
def hook_stage(name):
    step = re.sub(r"^(PRE|POST)_", "", name[:-len("_TCL")])
    for stage in STAGES:
        if step in stage.steps:
            return stage.name
    fail(f"hook variable {name} is not placed in a stage")


def sourced_scripts(script, values, project):
    found = []
    for number, line in enumerate(script.read_text().splitlines(), 1):
        match = SOURCE.match(line) or SESSION.search(line)
        if not match:
            continue
        argument = match.group(1).strip("\"{}")
        names = re.findall(r"\$::env\((\w+)\)", argument)
        if names and names[0] in FLOW_OWN_DIRS:
            continue
        path = argument
        for name in names:
            if len(values.get(name, [])) != 1:
                fail(f"{script}:{number}: cannot resolve {argument}")
            path = path.replace(f"$::env({name})", values[name][0])
        if "$" in path or "[" in path:
            fail(f"{script}:{number}: cannot resolve {argument}")
        path = Path(path)
        if not path.is_absolute():
            path = script.parent / path
        if not path.is_file():
            fail(f"{script}:{number}: sourced file {path} is missing")
        if project not in path.resolve().parents:
            fail(f"{script}:{number}: sourced file {path} is outside the project")
        found.append(path.resolve())
    return found


# INPUTS BY STAGE
def stage_inputs(project, threads):
    config = project / "flow" / "config.mk"
    flow_make = project / "flow" / "flow.mk"
    for path in (config, flow_make):
        if not path.is_file():
            fail(f"{path} is missing")

    inputs = {stage.name: {} for stage in STAGES}
    files = {stage.name: set() for stage in STAGES}

    sections = config_sections(config)
    for name, stage, lines in sections:
        inputs[stage][f"flow/config.mk {name}"] = section_digest(lines)

    # RTL and constraints
    for pattern in ("rtl/*.sv", "constraints/*.sdc"):
        matches = sorted(project.glob(pattern))
        if not matches:
            fail(f"no {pattern} in {project}")
        files["synthesis"].update(path.resolve() for path in matches)

    # Files that the configuration names, hooks by their flow step and others by their section
    section_of = section_variables(sections)
    values = config_values(config, sorted(section_of))
    for name, (_, stage) in section_of.items():
        words = values[name]
        if name.endswith("_TCL"):
            if len(words) > 1:
                fail(f"hook variable {name} names more than one file")
            stage = hook_stage(name)
        for word in words:
            path = Path(word)
            if not path.is_absolute() or project not in path.resolve().parents:
                continue
            if path.is_dir():
                continue
            if not path.is_file():
                fail(f"{name} in {config} names {word}, which is missing")
            files[stage].add(path.resolve())

    # Scripts that the hooks source, in the stage of the hook
    for stage in STAGES:
        pending = sorted(path for path in files[stage.name] if path.suffix == ".tcl")
        while pending:
            for path in sourced_scripts(pending.pop(), values, project):
                if path not in files[stage.name]:
                    files[stage.name].add(path)
                    pending.append(path)

    for stage, paths in files.items():
        for path in paths:
            inputs[stage][relative(path, project)] = digest(path.read_bytes())

    # The flow's command line carries the cells that no stage may use.
    command = re.search(r"^ORFS = .*?(?<!\\)\n", flow_make.read_text(), re.M | re.S)
    if not command:
        fail(f"no ORFS command in {flow_make}")
    inputs["synthesis"]["flow/flow.mk ORFS command"] = digest(command.group(0).encode())

    for tool, option in (("openroad", "-version"), ("yosys", "-V")):
        executable = os.environ.get(f"{tool.upper()}_EXE") or tool
        try:
            result = subprocess.run([executable, option], capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"cannot run {executable} {option}: {error}")
        version = result.stdout.strip()
        if result.returncode != 0 or not version:
            fail(f"{executable} {option} gave no version")
        inputs["synthesis"][f"{tool} version"] = version

    inputs["detailed route"]["NUM_CORES"] = str(threads)

    return inputs, [config, flow_make] + [path for paths in files.values() for path in paths]


def chain(inputs):
    stamps = {}
    previous = ""
    for stage in STAGES:
        own = dict(inputs[stage.name], **{"previous stage": previous})
        stamp = digest(json.dumps(own, sort_keys=True).encode())
        stamps[stage.name] = {"stamp": stamp, "inputs": own}
        previous = stamp
    return stamps


# RESULTS
def log_dir(results):
    # WORK_HOME/results/PLATFORM/DESIGN/VARIANT has its logs in WORK_HOME/logs/PLATFORM/DESIGN/VARIANT.
    parts = results.resolve().parts
    if len(parts) < 5 or parts[-4] != "results":
        fail(f"{results} is not a results folder of the flow")
    return Path(*parts[:-4], "logs", *parts[-3:])


def stage_results(stage, results):
    found = []
    if results.is_dir():
        names = sorted(os.listdir(results))
        found += [results / name for name in names
                  if any(fnmatch.fnmatch(name, pattern) for pattern in stage.results)]
    logs = log_dir(results)
    found += [logs / name for name in stage.logs if (logs / name).exists()]
    return found


def complete(stage, results):
    return (results / stage.final).exists()


def load(results):
    path = results / STAMP_FILE
    if not path.exists():
        return {}
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def save(results, stored):
    if not results.is_dir():
        return
    path = results / STAMP_FILE
    temporary = path.with_suffix(".tmp")
    temporary.write_text(json.dumps(stored, indent=1, sort_keys=True) + "\n")
    temporary.replace(path)


def rerun_reason(old, new):
    if old is None:
        return "no stamp"
    changed = sorted(label for label in set(old["inputs"]) | set(new["inputs"])
                     if old["inputs"].get(label) != new["inputs"].get(label))
    if not changed:
        return "stamp differs"
    described = []
    for label in changed:
        if label not in old["inputs"]:
            described.append(f"{label} added")
        elif label not in new["inputs"]:
            described.append(f"{label} removed")
        else:
            described.append(f"{label} changed")
    return ", ".join(described)


# COMMANDS
def sync(results, project, threads):
    inputs, input_files = stage_inputs(project, threads)
    current = chain(inputs)
    stored = load(results)
    # A clean build has no results folder yet: it is made here, so that the record after the run finds
    # the inputs that this sync saw.
    results.mkdir(parents=True, exist_ok=True)
    (results / PENDING_FILE).write_text(json.dumps(current, sort_keys=True) + "\n")

    # Every result of a stage gets the same date, one millisecond after the stage before, so that make
    # finds no step of the flow older than the one it reads. The dates also clear every input, in case
    # a checkout left one in the future.
    newest_input = max(path.stat().st_mtime_ns for path in input_files)
    start = max(time.time_ns(), newest_input + 1_000_000)

    kept = []
    for index, stage in enumerate(STAGES):
        found = stage_results(stage, results)
        old = stored.get(stage.name)
        if old is not None and old["stamp"] == current[stage.name]["stamp"] and complete(stage, results):
            moment = start + index * 1_000_000
            for path in found:
                os.utime(path, ns=(moment, moment))
            kept.append(stage.name)
            continue

        reason = "no results" if old is not None and old["stamp"] == current[stage.name]["stamp"] \
            else rerun_reason(old, current[stage.name])
        removed = []
        for later in STAGES[index:]:
            for path in stage_results(later, results):
                path.unlink()
                removed.append(path.name)
            stored.pop(later.name, None)
        save(results, stored)
        if kept:
            print(f"flow stamps: {', '.join(kept)} up to date")
        print(f"flow stamps: {stage.name} runs: {reason}")
        if removed:
            print(f"flow stamps: {len(removed)} results removed: {' '.join(removed)}")
        return

    print("flow stamps: all stages up to date")


# The stamps of a run are those of the inputs when it started, so that a file edited during the run is
# seen as changed by the next one. A stage is recorded only when complete and after its predecessor.
def record(results, project, threads, after_sync):
    inputs, _ = stage_inputs(project, threads)
    current = chain(inputs)
    pending = results / PENDING_FILE
    if after_sync:
        if not pending.exists():
            fail(f"{pending} missing: record --after-sync needs a sync before the run")
        current = json.loads(pending.read_text())
        pending.unlink()
    stored = {}
    for stage in STAGES:
        if not complete(stage, results):
            break
        stored[stage.name] = current[stage.name]
    save(results, stored)
    print(f"flow stamps: recorded {', '.join(stored) or 'no stage'}")


def main():
    parser = argparse.ArgumentParser(description="Content stamps of the flow stages")
    parser.add_argument("command", choices=["sync", "record"])
    parser.add_argument("results", type=Path, help="results folder of the flow variant")
    parser.add_argument("--threads", type=int, required=True, help="NUM_CORES of the flow")
    parser.add_argument("--project", type=Path, default=PROJECT)
    parser.add_argument("--after-sync", action="store_true", help="record the inputs as the last sync saw them")
    arguments = parser.parse_args()

    project = arguments.project.resolve()
    if arguments.command == "sync":
        sync(arguments.results, project, arguments.threads)
    else:
        record(arguments.results, project, arguments.threads, arguments.after_sync)


if __name__ == "__main__":
    main()
