#!/usr/bin/env python3
import argparse
import collections
import sys

from liberty import (Expression, LibertyError, drive_value, input_masks, read_cells, split_name,
                     two_level_terms)

# Built from these families alone, so that no replacement has a three-input AND or OR anywhere
HELPER_FAMILIES = {"aoi": "AND2", "oai": "OR2"}
TARGET_FAMILIES = {
    "aoi": ("INV", "NAND2", "NOR2", "AOI21", "AOI22", "AOI211", "AOI221"),
    "oai": ("INV", "NOR2", "NAND2", "OAI21", "OAI22", "OAI211", "OAI221"),
}


def read_library_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            if ":" not in line:
                continue
            name, value = line.split(":", 1)
            if name.strip().endswith("_LIB_FILES"):
                files += value.split()
    if not files:
        sys.exit(f"KIT FAIL: no Liberty files listed in {path}")
    return sorted(set(files))


def output_pin(pins):
    outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
    if len(outputs) != 1 or outputs[0][1] is None:
        return None
    return outputs[0]


def input_pins(pins):
    return sorted(pin for pin, (direction, _) in pins.items() if direction == "input")


def kind_of(family):
    if family.startswith("AOI"):
        return "aoi"
    if family.startswith("OAI"):
        return "oai"
    return None


def ban_reasons(name, pins):
    family, drive, _ = split_name(name) or (name, None, None)
    reasons = []
    if drive == "xp33":
        reasons.append("xp33")
    kind = kind_of(family)
    if kind:
        output = output_pin(pins)
        if output is None:
            raise LibertyError(f"{name}: no single output with a function")
        terms = two_level_terms(output[1], input_pins(pins), kind)
        if terms is None:
            raise LibertyError(f"{name}: {output[1]!r} is not an inverting two-level function")
        if max(len(term) for term in terms) >= 3:
            reasons.append("and3" if kind == "aoi" else "or3")
    return reasons


def truth_table(function, order):
    masks, full = input_masks(order)
    return Expression(function).evaluate(masks, full)


def same_function(pins, other_pins):
    if set(pins) != set(other_pins):
        return False
    order = input_pins(pins)
    for pin, (direction, function) in pins.items():
        other_direction, other_function = other_pins[pin]
        if direction != other_direction or (function is None) != (other_function is None):
            return False
        if function and truth_table(function, order) != truth_table(other_function, order):
            return False
    return True


def larger_drive(name, cells, banned):
    family, drive, vt = split_name(name)
    candidates = []
    for other, other_pins in cells.items():
        parts = split_name(other)
        if not parts or other in banned or parts[0] != family or parts[2] != vt:
            continue
        if drive_value(parts[1]) > drive_value(drive) and same_function(cells[name], other_pins):
            candidates.append((drive_value(parts[1]), other))
    return min(candidates)[1] if candidates else None


def smallest(cells, banned, family, vt, at_least):
    sizes = []
    for name in cells:
        parts = split_name(name)
        if parts and parts[0] == family and parts[2] == vt and name not in banned:
            sizes.append((drive_value(parts[1]), name))
    if not sizes:
        return None
    sizes.sort()
    for value, name in sizes:
        if value >= at_least:
            return name
    return sizes[-1][1]


def targets_by_shape(cells, banned, kind, vt, at_least):
    shapes = {}
    for family in TARGET_FAMILIES[kind]:
        name = smallest(cells, banned, family, vt, at_least)
        if name is None:
            continue
        pin, function = output_pin(cells[name])
        terms = two_level_terms(function, input_pins(cells[name]), kind)
        shape = tuple(sorted((len(term) for term in terms), reverse=True))
        shapes.setdefault(shape, (name, pin, terms))
    return shapes


def decompose(name, cells, banned, kind):
    # Three-literal terms lose two literals to a helper gate, then two-literal terms are folded
    # into one until an allowed cell has that shape. The last gate drives the old output.
    _, drive, vt = split_name(name)
    output, function = output_pin(cells[name])
    terms = two_level_terms(function, input_pins(cells[name]), kind)
    if terms is None or max(len(term) for term in terms) > 3:
        return None
    helper = smallest(cells, banned, HELPER_FAMILIES[kind], vt, 0)
    helper_output, _ = output_pin(cells[helper])
    helper_inputs = input_pins(cells[helper])
    shapes = targets_by_shape(cells, banned, kind, vt, drive_value(drive))
    gates = []

    def merge(signals):
        net = f"n{len(gates)}"
        gates.append((helper, dict(zip(helper_inputs, signals)) | {helper_output: net}))
        return net

    terms = [list(term) for term in terms]
    for term in terms:
        if len(term) == 3:
            term[:2] = [merge(term[:2])]
    terms.sort(key=len, reverse=True)
    while tuple(len(term) for term in terms) not in shapes:
        pairs = [term for term in terms if len(term) == 2]
        if not pairs:
            return None
        pairs[-1][:] = [merge(pairs[-1])]
        terms.sort(key=len, reverse=True)
    target, target_output, target_terms = shapes[tuple(len(term) for term in terms)]
    target_terms = sorted(target_terms, key=len, reverse=True)
    connection = {target_output: output}
    for term, target_term in zip(terms, target_terms):
        connection |= dict(zip(target_term, term))
    gates.append((target, connection))
    return gates


def prove(name, cells, gates):
    # Every input row, through the gates' own Liberty functions
    inputs = input_pins(cells[name])
    masks, full = input_masks(inputs)
    output, function = output_pin(cells[name])
    signals = dict(masks)
    for master, connection in gates:
        gate_output, gate_function = output_pin(cells[master])
        gate_masks = {pin: signals[signal] for pin, signal in connection.items() if pin != gate_output}
        if set(gate_masks) != set(input_pins(cells[master])):
            return False
        signals[connection[gate_output]] = Expression(gate_function).evaluate(gate_masks, full)
    return signals.get(output) == Expression(function).evaluate(masks, full)


def replacement(name, cells, banned):
    upsized = larger_drive(name, cells, banned)
    if upsized:
        return ("swap", upsized, None)
    family = split_name(name)[0]
    options = []
    for kind in ("aoi", "oai"):
        gates = decompose(name, cells, banned, kind)
        if gates and prove(name, cells, gates):
            options.append((len(gates), kind != kind_of(family), kind, gates))
        elif gates:
            raise LibertyError(f"{name}: the {kind} decomposition is not equivalent")
    if not options:
        return None
    options.sort(key=lambda option: option[:3])
    return ("decompose", None, options[0][3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libraries", help="make print-*_LIB_FILES output of the flow")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    # CELLS OF EVERY CORNER
    corners = {}
    for path in read_library_list(arguments.libraries):
        for name, pins in read_cells(path).items():
            if split_name(name) is None and not name.startswith(("TAPCELL", "FILLER")):
                raise LibertyError(f"{path}: cell name {name} has no drive and flavour")
            corners.setdefault(name, []).append((path, pins))

    cells = {}
    for name, copies in corners.items():
        first = copies[0][1]
        for path, pins in copies[1:]:
            if pins != first:
                raise LibertyError(f"{name}: pins or functions differ in {path}")
        cells[name] = first

    # BANNED CELLS
    banned = {}
    for name in sorted(cells):
        reasons = ban_reasons(name, cells[name])
        if reasons:
            banned[name] = reasons

    by_family = collections.Counter()
    for name, reasons in banned.items():
        by_family[(split_name(name)[0], "+".join(reasons))] += 1
    print(f"{len(cells)} cells read, {len(banned)} banned")
    print(f"{'family':<12} {'reason':<10} cells")
    for (family, reason), count in sorted(by_family.items()):
        print(f"{family:<12} {reason:<10} {count}")
    reasons_total = collections.Counter("+".join(reasons) for reasons in banned.values())
    print("by reason: " + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons_total.items())))

    # REPLACEMENTS, EACH PROVED BY TRUTH TABLE
    rules = {}
    for name in banned:
        rule = replacement(name, cells, banned)
        if rule is None:
            raise LibertyError(f"{name}: no allowed replacement")
        for master, _ in rule[2] or []:
            if master in banned:
                raise LibertyError(f"{name}: replacement uses banned {master}")
        rules[name] = rule

    with open(f"{arguments.out_dir}/banned_cells.txt", "w") as handle:
        for name, reasons in banned.items():
            handle.write(f"{name} {'+'.join(reasons)}\n")

    with open(f"{arguments.out_dir}/replacements.tcl", "w") as handle:
        for name, (action, upsized, gates) in rules.items():
            if action == "swap":
                handle.write(f"dict set ::kit_swaps {name} {upsized}\n")
            else:
                text = " ".join("{" + master + " {" + " ".join(f"{pin} {signal}" for pin, signal in
                                connection.items()) + "}}" for master, connection in gates)
                handle.write(f"dict set ::kit_decompositions {name} {{{text}}}\n")

    swaps = sum(1 for rule in rules.values() if rule[0] == "swap")
    print(f"replacements: {swaps} larger drives, {len(rules) - swaps} decompositions, "
          f"{len(rules) - swaps} of them equal to their cell over every input row")
    for name, (action, upsized, gates) in sorted(rules.items()):
        if action == "swap":
            print(f"  {name} -> {upsized}")
        else:
            print(f"  {name} -> " + " + ".join(master for master, _ in gates))


if __name__ == "__main__":
    try:
        main()
    except (LibertyError, OSError) as error:
        sys.exit(f"KIT FAIL: {error}")
