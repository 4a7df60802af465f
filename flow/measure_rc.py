import re
import sys

import numpy

MIN_NETS = 1000
MIN_LENGTH_SHARE = 0.002
MIN_LAYER_NETS = 50
CLOCK_LAYERS = ("M5", "M6", "M7")
UNIT_SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}


def fail(message):
    sys.exit(f"measure_rc: {message}")


def read_table(path):
    with open(path) as table:
        header = table.readline().split()
        rows = [line.split() for line in table if line.strip()]
    columns = header[2:]
    names = [unescape(row[0]) for row in rows]
    clock = numpy.array([row[1] == "1" for row in rows])
    amounts = numpy.array([[float(value) for value in row[2:]] for row in rows]).reshape(len(rows), len(columns))
    return names, clock, columns, amounts


def read_platform(path):
    layer_rc = {}
    wire_rc = {}
    with open(path) as setrc:
        for line in setrc:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc":
                name = options.get("-layer") or options.get("-via")
                layer_rc[name] = (float(options["-resistance"]), float(options.get("-capacitance", "nan")))
            elif words[0] == "set_wire_rc":
                kind = "clock" if "-clock" in words else "signal"
                options = dict(zip(words[2::2], words[3::2]))
                wire_rc[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layer_rc, wire_rc


def unit_scale(words):
    unit = words[2].upper()
    if unit not in UNIT_SCALE:
        fail(f"unknown SPEF unit {' '.join(words)}")
    return float(words[1]) * UNIT_SCALE[unit]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# total capacitance in fF and summed resistance in kohm per net
def read_spef(path):
    name_map = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if not line.strip() or line.startswith("//"):
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "*C_UNIT":
                cap_scale = unit_scale(words)
            elif keyword == "*R_UNIT":
                res_scale = unit_scale(words)
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                if cap_scale is None or res_scale is None:
                    fail(f"{path} has a net before its *C_UNIT and *R_UNIT")
                net = unescape(name_map.get(words[1], words[1]))
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif keyword == "*RES":
                section = "res"
            elif re.fullmatch(r"\*[A-Z_]+", keyword):
                section = None
            elif keyword == "*END":
                section = None
                net = None
            elif section == "map":
                name_map[keyword] = words[1]
            elif section == "res":
                nets[net][1] += float(words[3]) * res_scale
    if not nets:
        fail(f"{path} has no *D_NET")
    return nets


# Lawson-Hanson active set
def nonnegative_least_squares(matrix, target):
    scale = numpy.linalg.norm(matrix, axis=0)
    scale[scale == 0] = 1.0
    scaled = matrix / scale
    count = scaled.shape[1]
    passive = numpy.zeros(count, dtype=bool)
    solution = numpy.zeros(count)
    gradient = scaled.T @ (target - scaled @ solution)
    tolerance = 1e-10 * numpy.abs(gradient).max()
    for _ in range(10 * count):
        if passive.all() or gradient[~passive].max() <= tolerance:
            break
        candidate = numpy.where(passive, -numpy.inf, gradient).argmax()
        passive[candidate] = True
        while True:
            trial = numpy.zeros(count)
            trial[passive] = numpy.linalg.lstsq(scaled[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-12 * numpy.abs(solution).max(initial=1.0)
        gradient = scaled.T @ (target - scaled @ solution)
    return solution / scale


def quality(predicted, measured):
    residual = measured - predicted
    r_squared = 1.0 - (residual @ residual) / ((measured - measured.mean()) @ (measured - measured.mean()))
    valid = measured > 0
    relative = numpy.abs(residual[valid]) / measured[valid]
    return r_squared, numpy.median(relative), predicted.sum() / measured.sum()


# columns with too little data keep the platform value and come off the target
def fit(matrix, target, columns, platform, index):
    total = matrix.sum(axis=0)
    used = (matrix > 0).sum(axis=0)
    share = total / max(total.sum(), 1e-30)
    fitted = [i for i, name in enumerate(columns) if used[i] >= MIN_LAYER_NETS and (name.startswith("V") or share[i] >= MIN_LENGTH_SHARE)]
    kept = [i for i in range(len(columns)) if i not in fitted]
    values = numpy.array([platform.get(name, (0.0, 0.0))[index] for name in columns])
    values = numpy.nan_to_num(values)
    notes = {}
    for i in kept:
        notes[columns[i]] = f"too little routed data to fit, {int(used[i])} nets"
    if not fitted:
        fail("no layer has enough routed data to fit")
    remainder = target - matrix[:, kept] @ values[kept]
    block = matrix[:, fitted]
    if numpy.linalg.matrix_rank(block) < len(fitted):
        fail("degenerate fit, the layer columns are linearly dependent: " + " ".join(columns[i] for i in fitted))
    solution = nonnegative_least_squares(block, remainder)
    for i, value in zip(fitted, solution):
        if value <= 0:
            notes[columns[i]] = "fit clamped at zero"
        else:
            values[i] = value
    return values, notes


def main():
    if len(sys.argv) != 5:
        fail("usage: measure_rc.py TABLE SPEF PLATFORM_SETRC OUTPUT")
    table_path, spef_path, platform_path, output_path = sys.argv[1:]
    names, clock, columns, amounts = read_table(table_path)
    platform, platform_wire = read_platform(platform_path)
    spef = read_spef(spef_path)

    matched = [i for i, name in enumerate(names) if name in spef]
    print(f"measure_rc: {len(spef)} nets in the SPEF, {len(names)} routed nets, {len(matched)} matched")
    if len(matched) < MIN_NETS:
        fail(f"only {len(matched)} nets match between the database and the SPEF, at least {MIN_NETS} needed")
    amounts = amounts[matched]
    clock = clock[matched]
    measured = numpy.array([spef[names[i]] for i in matched])
    capacitance = measured[:, 0]
    resistance = measured[:, 1]

    layers = [name for name in columns if name.startswith("M") and name in platform]
    layer_columns = [columns.index(name) for name in layers]
    rc_columns = [i for i, name in enumerate(columns) if name in platform]
    lengths = amounts[:, layer_columns]
    rc_names = [columns[i] for i in rc_columns]

    c_values, c_notes = fit(lengths, capacitance, layers, platform, 1)
    r_values, r_notes = fit(amounts[:, rc_columns], resistance, rc_names, platform, 0)
    c_layer = dict(zip(layers, c_values))
    r_layer = dict(zip(rc_names, r_values))
    if c_layer.get("M1", 1.0) <= 0:
        fail("M1 capacitance came out non-positive")

    platform_c = numpy.array([platform[name][1] for name in layers])
    platform_r = numpy.array([platform[name][0] for name in rc_names])
    fits = {
        "capacitance measured": quality(lengths @ c_values, capacitance),
        "capacitance platform": quality(lengths @ platform_c, capacitance),
        "resistance measured": quality(amounts[:, rc_columns] @ r_values, resistance),
        "resistance platform": quality(amounts[:, rc_columns] @ platform_r, resistance),
    }

    signal_length = lengths[~clock].sum(axis=0)
    signal_r = (r_values[: len(layers)] @ signal_length) / signal_length.sum()
    signal_c = (c_values @ signal_length) / signal_length.sum()
    trunk = [layers.index(name) for name in CLOCK_LAYERS if name in layers]
    clock_length = lengths[clock][:, trunk].sum(axis=0)
    print(f"measure_rc: {int(clock.sum())} clock nets, {clock_length.sum():.0f} um of clock wire on {'-'.join(CLOCK_LAYERS)}")
    if clock_length.sum() <= 0:
        fail(f"no clock wire on {', '.join(CLOCK_LAYERS)} to average")
    clock_r = (r_values[trunk] @ clock_length) / clock_length.sum()
    clock_c = (c_values[trunk] @ clock_length) / clock_length.sum()

    print(f"{'layer':<6} {'length um':>11} {'nets':>7} {'R platform':>11} {'R measured':>11} {'C platform':>11} {'C measured':>11}")
    for i, name in enumerate(layers):
        print(f"{name:<6} {lengths[:, i].sum():>11.0f} {int((lengths[:, i] > 0).sum()):>7} {platform[name][0]:>11.4e} {r_layer[name]:>11.4e} {platform[name][1]:>11.4e} {c_layer[name]:>11.4e}")
    for name in rc_names[len(layers):]:
        count = amounts[:, columns.index(name)]
        print(f"{name:<6} {int(count.sum()):>11} {int((count > 0).sum()):>7} {platform[name][0]:>11.4e} {r_layer[name]:>11.4e}")
    print(f"signal {signal_length.sum():>11.0f} {'':>7} {platform_wire['signal'][0]:>11.4e} {signal_r:>11.4e} {platform_wire['signal'][1]:>11.4e} {signal_c:>11.4e}")
    print(f"clock  {clock_length.sum():>11.0f} {'':>7} {platform_wire['clock'][0]:>11.4e} {clock_r:>11.4e} {platform_wire['clock'][1]:>11.4e} {clock_c:>11.4e}")
    print(f"{'fit':<22} {'R^2':>7} {'median error':>13} {'total ratio':>12}")
    for label, (r_squared, median, ratio) in fits.items():
        print(f"{label:<22} {r_squared:>7.4f} {100 * median:>12.1f}% {ratio:>12.3f}")
    for kind, notes in (("capacitance", c_notes), ("resistance", r_notes)):
        for name, why in notes.items():
            print(f"measure_rc: {name} {kind} keeps the platform value, {why}")

    lines = [
        "# per-layer values fitted to OpenRCX extraction of a routed pass, written by flow/measure_rc.tcl",
        "# regenerate with RC_DB, RC_SPEF and RC_OUT set: openroad -threads 2 -exit flow/measure_rc.tcl",
    ]
    for name in layers:
        lines.append(f"set_layer_rc -layer {name} -resistance {r_layer[name]:.5e} -capacitance {c_layer[name]:.5e}")
    lines.append(f"set_wire_rc -signal -resistance {signal_r:.5e} -capacitance {signal_c:.5e}")
    lines.append(f"set_wire_rc -clock -resistance {clock_r:.5e} -capacitance {clock_c:.5e}")
    lines.append("")
    for name in rc_names[len(layers):]:
        lines.append(f"set_layer_rc -via {name} -resistance {r_layer[name]:.5e}")
    lines.append("")
    for kind, notes in (("capacitance", c_notes), ("resistance", r_notes)):
        for name, why in notes.items():
            lines.append(f"# {name} {kind} keeps the platform value, {why}")
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"measure_rc: wrote {output_path}")


main()
