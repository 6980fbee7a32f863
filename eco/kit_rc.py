#!/usr/bin/env python3
import argparse
import re
import sys

LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+M(\d+)\b.*-capacitance\s+)(\S+)(.*)$")
RULES_TABLE = re.compile(r"^Metal\s+(\d+)\s+(\w+)")


def layer_range(text):
    low, _, high = text.partition("-")
    return set(range(int(low), int(high or low) + 1))


def scale_layer_rc(lines, layers, factor):
    out = []
    for line in lines:
        match = LAYER_RC.match(line)
        if match and int(match.group(2)) in layers:
            value = float(match.group(3)) * factor
            line = f"{match.group(1)}{value:.6E}{match.group(4)}\n"
        out.append(line)
    return out


# A DIST row is: spacing, coupling, fringe, resistance. RESOVER tables hold resistance only.
def scale_rules(lines, layers, factor):
    out = []
    scaling = False
    for line in lines:
        words = line.split()
        table = RULES_TABLE.match(line)
        if table:
            scaling = int(table.group(1)) in layers and table.group(2) != "RESOVER"
        elif scaling and len(words) == 4 and not words[0].isalpha():
            values = [float(word) for word in words]
            words[1] = f"{values[1] * factor:.9g}"
            words[2] = f"{values[2] * factor:.9g}"
            line = " ".join(words) + "\n"
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_layer_rc")
    parser.add_argument("kit_rules")
    parser.add_argument("out_dir")
    parser.add_argument("--layers", default="1-7", help="metal levels, e.g. 1-7")
    parser.add_argument("--factor", type=float, default=1.10)
    arguments = parser.parse_args()
    layers = layer_range(arguments.layers)

    with open(arguments.kit_layer_rc) as handle:
        layer_rc = scale_layer_rc(handle.readlines(), layers, arguments.factor)
    with open(f"{arguments.out_dir}/setRC.tcl", "w") as handle:
        handle.writelines(layer_rc)

    with open(arguments.kit_rules) as handle:
        rules = scale_rules(handle.readlines(), layers, arguments.factor)
    with open(f"{arguments.out_dir}/rcx_patterns.rules", "w") as handle:
        handle.writelines(rules)
    print(f"capacitance of M{min(layers)} to M{max(layers)} times {arguments.factor} in "
          f"{arguments.out_dir}/setRC.tcl and {arguments.out_dir}/rcx_patterns.rules")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"KIT FAIL: {error}")
