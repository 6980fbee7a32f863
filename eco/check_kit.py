#!/usr/bin/env python3
import argparse
import re
import sys

FACTOR = 1.10
LAYERS = range(1, 8)
TOLERANCE = 1e-5

LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-layer\s+M(\d+)\b")
RULES_TABLE = re.compile(r"^Metal\s+(\d+)\s+(\w+)")


def number(word):
    try:
        return float(word)
    except ValueError:
        return None


class Comparison:
    def __init__(self, name):
        self.name = name
        self.errors = []
        self.scaled = {}

    def error(self, line, text):
        self.errors.append(f"{self.name}:{line}: {text}")

    def expect_same(self, line, kit, new, layer=None):
        if kit != new:
            where = f"M{layer} " if layer else ""
            self.error(line, f"{where}{kit!r} became {new!r}")

    def expect_scaled(self, line, layer, kit, new):
        old, value = number(kit), number(new)
        if old is None or value is None:
            self.error(line, f"cannot read {kit!r} or {new!r}")
            return
        if abs(value - old * FACTOR) > TOLERANCE * max(abs(old * FACTOR), 1e-30):
            self.error(line, f"M{layer} {kit} became {new}, not {FACTOR} times")
            return
        if old != 0:
            self.scaled[layer] = self.scaled.get(layer, 0) + 1

    def report(self, expected_layers):
        missing = [layer for layer in expected_layers if not self.scaled.get(layer)]
        for layer in missing:
            self.errors.append(f"{self.name}: no capacitance of M{layer} raised")
        counts = ", ".join(f"M{layer} {self.scaled[layer]}" for layer in sorted(self.scaled))
        print(f"{self.name}: values raised by {FACTOR}: {counts or 'none'}; {len(self.errors)} errors")
        for error in self.errors[:20]:
            print(f"  {error}")
        return not self.errors


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def compare_line_counts(comparison, kit, new):
    if len(kit) != len(new):
        comparison.error(0, f"{len(kit)} lines in the kit, {len(new)} generated")
        return False
    return True


def check_layer_rc(kit_path, new_path):
    comparison = Comparison("setRC.tcl")
    kit, new = read_lines(kit_path), read_lines(new_path)
    if compare_line_counts(comparison, kit, new):
        for index, (kit_line, new_line) in enumerate(zip(kit, new), 1):
            match = LAYER_RC.match(kit_line)
            if not match or int(match.group(1)) not in LAYERS:
                comparison.expect_same(index, kit_line, new_line)
                continue
            kit_words, new_words = kit_line.split(), new_line.split()
            if len(kit_words) != len(new_words):
                comparison.error(index, f"{kit_line!r} became {new_line!r}")
                continue
            for position, (kit_word, new_word) in enumerate(zip(kit_words, new_words)):
                if position > 0 and kit_words[position - 1] == "-capacitance":
                    comparison.expect_scaled(index, int(match.group(1)), kit_word, new_word)
                else:
                    comparison.expect_same(index, kit_word, new_word)
    return comparison.report(LAYERS)


def check_rules(kit_path, new_path):
    comparison = Comparison("rcx_patterns.rules")
    kit, new = read_lines(kit_path), read_lines(new_path)
    if compare_line_counts(comparison, kit, new):
        layer, scaling = None, False
        for index, (kit_line, new_line) in enumerate(zip(kit, new), 1):
            table = RULES_TABLE.match(kit_line)
            if table:
                layer = int(table.group(1))
                scaling = layer in LAYERS and table.group(2) != "RESOVER"
            kit_words, new_words = kit_line.split(), new_line.split()
            row = len(kit_words) == 4 and all(number(word) is not None for word in kit_words)
            if not (scaling and row) or len(new_words) != 4:
                comparison.expect_same(index, kit_line, new_line, layer)
                continue
            for position, (kit_word, new_word) in enumerate(zip(kit_words, new_words)):
                if position in (1, 2):
                    comparison.expect_scaled(index, layer, kit_word, new_word)
                elif number(kit_word) != number(new_word):
                    comparison.error(index, f"M{layer} column {position + 1}: {kit_word} became {new_word}")
    return comparison.report(LAYERS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_layer_rc")
    parser.add_argument("layer_rc")
    parser.add_argument("kit_rules")
    parser.add_argument("rules")
    arguments = parser.parse_args()
    passed = check_layer_rc(arguments.kit_layer_rc, arguments.layer_rc)
    passed = check_rules(arguments.kit_rules, arguments.rules) and passed
    print("KIT CHECK PASS" if passed else "KIT CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"KIT CHECK FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
