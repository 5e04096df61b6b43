#!/usr/bin/env python3
# ============================================================================
# compare_models.py  Flat and model port timing side by side
# ============================================================================

import re
import sys
from pathlib import Path

# The model keeps one table per arc over the load and lumps the driver's
# output net. On the sampled SS outputs of revision A that alone left up to
# 8.4 ps (1.2%) against flat, so 2% passes it with some room. A derate the model
# lacks (5%) or another corner's delays (over 40%) stay well outside. Values
# near zero are judged by the 3 ps floor rather than by percent.
TOLERANCE_FRACTION = 0.02
TOLERANCE_FLOOR = 3.0
MINIMUM_PORTS = 20

NUMBER = r"(-?\d+\.\d+)"
ROW = {
    "output": re.compile(rf"output (\S+) (rise|fall) (\w+) {NUMBER}$"),
    "check": re.compile(rf"(setup|hold) (\S+) (rise|fall) (\w+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$"),
    "none": re.compile(r"none (\S+) (rise|fall)$"),
}
LATENCY = {
    "clock": re.compile(r"Clock (\w+)$"),
    "edge": re.compile(r"(rise|fall) -> (rise|fall)$"),
    "header": re.compile(r"\s*min\s+max$"),
    "total": re.compile(rf"\s*{NUMBER}\s+{NUMBER} latency$"),
    "part": re.compile(rf"\s*{NUMBER}(\s+{NUMBER})?\s+(source latency|internal clock latency|network latency \S+)$"),
    "skew": re.compile(rf"\s*{NUMBER} skew$"),
    "rule": re.compile(r"-+$"),
}

problems = []


def read_rows(path):
    values = {}
    if not path.is_file():
        problems.append(f"{path} missing")
        return values
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := ROW["output"].fullmatch(line):
            port, edge, clock, arrival = match.groups()
            values[("clock-to-output", port, edge)] = (clock, float(arrival))
        elif match := ROW["check"].fullmatch(line):
            check, port, edge, clock = match.groups()[:4]
            arrival, start, latency, margin = map(float, match.groups()[4:])
            # port delays are zero in both views, so the arrival starts at the port
            if abs(start) > 0.0005:
                problems.append(f"{path.name}:{number} input delay {start} on {port}, not zero")
            path_delay = arrival - start
            requirement = (path_delay - latency + margin if check == "setup"
                           else latency + margin - path_delay)
            values[(check, port, edge, clock)] = (clock, requirement)
        elif match := ROW["none"].fullmatch(line):
            problems.append(f"{path.name}:{number} no timed path at {match.group(1)} {match.group(2)}")
        else:
            problems.append(f"{path.name}:{number} unparsed line: {line}")
    if not values:
        problems.append(f"{path} holds no values")
    return values


def read_latency(path):
    values = {}
    if not path.is_file():
        problems.append(f"{path} missing")
        return values
    clock = edge = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := LATENCY["clock"].fullmatch(line):
            clock, edge = match.group(1), None
        elif match := LATENCY["edge"].fullmatch(line):
            edge = match.group(1)
        elif match := LATENCY["total"].fullmatch(line):
            if clock is None or edge is None:
                problems.append(f"{path.name}:{number} latency outside a clock section")
                continue
            values[("insertion min", clock, edge)] = (clock, float(match.group(1)))
            values[("insertion max", clock, edge)] = (clock, float(match.group(2)))
        elif not any(LATENCY[key].fullmatch(line) for key in ("header", "part", "skew", "rule")):
            problems.append(f"{path.name}:{number} unparsed line: {line}")
    if not values:
        problems.append(f"{path} holds no clock latency")
    return values


def main():
    if len(sys.argv) != 5:
        print("FAIL compare: usage: compare_models.py CORNER FLAT_PREFIX MODEL_PREFIX MODEL_LIB")
        sys.exit(2)
    corner, flat_prefix, model_prefix, model_lib = sys.argv[1:]

    flat = read_rows(Path(flat_prefix + ".txt"))
    flat.update(read_latency(Path(flat_prefix + ".latency")))
    model = read_rows(Path(model_prefix + ".txt"))
    model.update(read_latency(Path(model_prefix + ".latency")))

    # Table
    print(f"\nmodel {model_lib} at {corner.upper()}, values in ps")
    print(f"{'quantity':<16} {'port or clock':<18} {'edge':<5} {'clock':<8} "
          f"{'flat':>9} {'model':>9} {'diff':>8} {'limit':>6}")
    misses, worst, outside = [], {}, {}
    for key in sorted(set(flat) | set(model), key=lambda k: (k[0], k[1], k[2], k[3:])):
        quantity, name, edge = key[:3]
        if key not in flat or key not in model:
            side = "model" if key not in model else "flat"
            misses.append(f"FAIL {corner} {quantity} {name} {edge} {' '.join(key[3:])}: no {side} value")
            continue
        flat_clock, flat_value = flat[key]
        model_clock, model_value = model[key]
        difference = model_value - flat_value
        limit = max(TOLERANCE_FLOOR, TOLERANCE_FRACTION * abs(flat_value))
        status = "ok" if abs(difference) <= limit and flat_clock == model_clock else "MISS"
        print(f"{quantity:<16} {name:<18} {edge:<5} {flat_clock:<8} "
              f"{flat_value:9.2f} {model_value:9.2f} {difference:+8.2f} {limit:6.2f}  {status}")
        if status == "MISS":
            outside[quantity] = outside.get(quantity, 0) + 1
        if flat_clock != model_clock:
            misses.append(f"FAIL {corner} {quantity} {name} {edge}: clock {model_clock} in the model, "
                          f"{flat_clock} flat")
        elif status == "MISS":
            misses.append(f"FAIL {corner} {quantity} {name} {edge} {flat_clock}: flat {flat_value:.2f} "
                          f"model {model_value:.2f} diff {difference:+.2f} limit {limit:.2f}")
        if quantity not in worst or abs(difference) > abs(worst[quantity][0]):
            worst[quantity] = (difference, name)

    # Sample size
    compared = set(flat) & set(model)
    for quantity, label in (("clock-to-output", "output"),
                            ("setup" if corner == "ss" else "hold", "input")):
        ports = {key[1] for key in compared if key[0] == quantity}
        if len(ports) < MINIMUM_PORTS:
            problems.append(f"only {len(ports)} {label} ports compared, at least {MINIMUM_PORTS} needed")

    print("\nworst difference per quantity")
    for quantity, (difference, name) in sorted(worst.items()):
        count = sum(1 for key in compared if key[0] == quantity)
        print(f"  {quantity:<16} {difference:+8.2f} ps at {name:<16} "
              f"{outside.get(quantity, 0):3d} of {count:3d} outside")

    for line in misses:
        print(line)
    for line in problems:
        print(f"FAIL {corner} {line}")
    if misses or problems:
        print(f"FAIL models {corner}: {len(misses)} of {len(compared)} values outside, "
              f"{len(problems)} errors")
        sys.exit(2 if problems else 1)
    print(f"PASS models {corner}: {len(compared)} values within tolerance")


if __name__ == "__main__":
    main()
