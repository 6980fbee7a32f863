#!/usr/bin/env python3
"""Content stamps of one scripted step outside the flow's own stages (the kit-update ECO's steps).

check: exits 0 when the step's stamp matches the content of its inputs now and every output exists;
otherwise it removes the stamp, writes the inputs as it saw them beside it, says why the step runs and
exits 10. Any other exit is an error of the check itself, such as a missing input. record: after a run of the step, fails unless every output exists, and stores what check saw.
An input is a file, read by content (never by date), or a value such as a thread count or a tool's
version. The outputs of an earlier step are inputs of the next, so that a step reruns when what it
reads differs, not only when its own stamp does.
"""
import argparse
import hashlib
import json
import sys
from pathlib import Path


RUNS = 10


def fail(message):
    sys.exit(f"step_stamps: {message}")


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def current(arguments):
    inputs = {}
    for name in arguments.input:
        path = Path(name)
        if not path.is_file():
            fail(f"{arguments.stamp}: input {name} is missing")
        inputs[f"file {name}"] = file_digest(path)
    for value in arguments.value:
        label, separator, text = value.partition("=")
        if not separator or not label:
            fail(f"{arguments.stamp}: value '{value}' is not LABEL=TEXT")
        if not text.strip():
            fail(f"{arguments.stamp}: value {label} is empty")
        inputs[f"value {label}"] = text
    if not inputs:
        fail(f"{arguments.stamp}: a step without inputs cannot be stamped")
    return inputs


def pending_path(stamp):
    return stamp.with_name(stamp.name + ".pending")


def reason(old, new):
    if old is None:
        return "no stamp"
    changed = []
    for label in sorted(set(old) | set(new)):
        if label not in old:
            changed.append(f"{label} added")
        elif label not in new:
            changed.append(f"{label} removed")
        elif old[label] != new[label]:
            changed.append(f"{label} changed")
    return ", ".join(changed) or "stamp differs"


def check(arguments):
    stamp = Path(arguments.stamp)
    now = current(arguments)
    old = None
    if stamp.exists():
        try:
            old = json.loads(stamp.read_text())
        except json.JSONDecodeError as error:
            fail(f"{stamp}: {error}")
    missing = [name for name in arguments.output if not Path(name).exists()]
    if old == now and not missing:
        print(f"step stamps: {arguments.name} up to date")
        return 0
    why = reason(old, now) if old != now else "output missing: " + ", ".join(missing)
    stamp.unlink(missing_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    pending_path(stamp).write_text(json.dumps(now, indent=1, sort_keys=True) + "\n")
    print(f"step stamps: {arguments.name} runs: {why}")
    return RUNS


def record(arguments):
    stamp = Path(arguments.stamp)
    pending = pending_path(stamp)
    if not pending.exists():
        fail(f"{pending} missing: record needs a check before the run")
    missing = [name for name in arguments.output if not Path(name).exists()]
    if missing:
        fail(f"{arguments.name}: output missing after the run: {', '.join(missing)}")
    seen = json.loads(pending.read_text())
    temporary = stamp.with_name(stamp.name + ".tmp")
    temporary.write_text(json.dumps(seen, indent=1, sort_keys=True) + "\n")
    temporary.replace(stamp)
    pending.unlink()
    print(f"step stamps: recorded {arguments.name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["check", "record"])
    parser.add_argument("name", help="the step, for messages")
    parser.add_argument("--stamp", required=True, help="stamp file of the step")
    parser.add_argument("--input", action="append", default=[], help="a file the step reads")
    parser.add_argument("--value", action="append", default=[], help="LABEL=TEXT the step depends on")
    parser.add_argument("--output", action="append", default=[], help="a file the step writes")
    arguments = parser.parse_args()
    if arguments.command == "check":
        return check(arguments)
    if not arguments.output:
        fail(f"{arguments.name}: a step without outputs cannot be recorded")
    return record(arguments)


if __name__ == "__main__":
    sys.exit(main())
