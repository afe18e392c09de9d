import argparse
import os
import sys

# Figures of the SG13G2 Process Specification (Rev. 1.2) as min, target, max. The rules' levels are Metal1 to
# Metal5, TopMetal1 and TopMetal2, and level 0 is the substrate or active area under Metal1.

# section 2.13, snake sheet resistance at minimum width (mOhm/sq)
LINE_RESISTANCE = {
    1: (90, 115, 145),
    2: (70, 88, 110),
    3: (70, 88, 110),
    4: (70, 88, 110),
    5: (70, 88, 110),
    6: (14, 18, 22),
    7: (7.5, 11, 14.5),
}

# section 2.17, area capacitance between two levels (aF/um2)
AREA_CAPACITANCE = [
    ((0, 1), (49, 59, 69)),
    ((0, 1), (31, 37, 43)),
    ((1, 2), (54, 68, 82)),
    ((2, 3), (54, 68, 82)),
    ((3, 4), (54, 68, 82)),
    ((4, 5), (54, 68, 82)),
    ((5, 6), (36, 42.5, 49)),
    ((6, 7), (10, 13, 16)),
]

# section 2.14, resistance per cut (Ohm)
VIA_RESISTANCE = {
    "Via1": (5, 9, 20),
    "Via2": (5, 9, 20),
    "Via3": (5, 9, 20),
    "Via4": (5, 9, 20),
    "TopVia1": (1, 2.2, 4),
    "TopVia2": (0.5, 1.1, 2.2),
}

CORNERS = {"fast": 0, "slow": 2}
KEYWORDS = {"Extraction", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel", "END", "WIDTH", "DIST"}


class RulesError(Exception):
    pass


def ratio(figures, bound):
    return figures[bound] / figures[1]


# The process specification gives no spread for coupling between wires of one level, so every capacitance of a level
# takes the widest area-capacitance spread of the pairs that the level belongs to.
def factors(corner):
    bound = CORNERS[corner]
    pick = min if bound == 0 else max
    resistance = {level: ratio(figures, bound) for level, figures in LINE_RESISTANCE.items()}
    capacitance = {}
    for levels, figures in AREA_CAPACITANCE:
        for level in levels:
            if level:
                capacitance[level] = pick(capacitance.get(level, 1.0), ratio(figures, bound))
    return resistance, capacitance


def scale(rules_path, corner):
    resistance, capacitance = factors(corner)
    level = None
    section = None
    data_lines = 0
    output = []
    with open(rules_path) as rules:
        for number, line in enumerate(rules, 1):
            words = line.split()
            if not words:
                output.append(line)
                continue
            if words[0] == "Metal":
                level = int(words[1])
                section = words[2]
                if level not in resistance or level not in capacitance:
                    raise RulesError(f"{rules_path}:{number}: no figures for level {level}")
                output.append(line)
                continue
            if words[0] == "LayerCount" and int(words[1]) != len(LINE_RESISTANCE):
                raise RulesError(f"{rules_path}:{number}: {words[1]} levels, the figures have {len(LINE_RESISTANCE)}")
            if words[0] in KEYWORDS:
                output.append(line)
                continue
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise RulesError(f"{rules_path}:{number}: unparsed line: {line.strip()}")
            if len(values) != 4 or level is None:
                raise RulesError(f"{rules_path}:{number}: unparsed line: {line.strip()}")

            # a resistance row holds two distances and a resistance, the others a distance, coupling and
            # fringe capacitance and a resistance
            if section == "RESOVER":
                values[3] *= resistance[level]
            else:
                values[1] *= capacitance[level]
                values[2] *= capacitance[level]
                values[3] *= resistance[level]
            output.append(" ".join(f"{value:.6g}" for value in values) + "\n")
            data_lines += 1
    if data_lines == 0:
        raise RulesError(f"{rules_path}: no rows of figures")
    return output, resistance, capacitance


def main():
    parser = argparse.ArgumentParser(description="extraction rules of a corner, scaled from the kit's nominal rules")
    parser.add_argument("--rules", required=True, help="the kit's nominal rules")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--out", required=True, help="scaled rules")
    parser.add_argument("--vias", required=True, help="resistance of each cut layer, for the extraction script")
    arguments = parser.parse_args()

    try:
        output, resistance, capacitance = scale(arguments.rules, arguments.corner)
    except (OSError, RulesError) as error:
        print(f"corner rules: {error}", file=sys.stderr)
        return 1

    for path, lines in ((arguments.out, output),
                        (arguments.vias, [f"{name} {figures[CORNERS[arguments.corner]]:g}\n"
                                          for name, figures in VIA_RESISTANCE.items()])):
        with open(path + ".new", "w") as stream:
            stream.writelines(lines)
        os.replace(path + ".new", path)

    for level in sorted(resistance):
        print(f"corner rules: {arguments.corner} level {level} resistance x{resistance[level]:.3f} "
              f"capacitance x{capacitance[level]:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
