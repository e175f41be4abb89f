#!/usr/bin/env python3
"""Wire resistance and capacitance of the dmc estimates, fitted net by net to an extraction."""

import argparse
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]

# Capacitance scale of the sign-off's extraction corners
CORNER_SCALES = [("slow", 1.12), ("fast", 0.88)]

# Nets shorter than this are mostly pin access, which no per-length value describes.
MIN_LENGTH = 20.0


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = {}
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows[plain(fields[0])] = dict(zip(header, fields))
    return rows


def read_spef(path):
    """Total capacitance (pF, ground and coupling) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    cap_unit = 1.0
    res_unit = 1.0
    pin_caps = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                fields = line.split()
                keyword = fields[0]
                if keyword == "*DESIGN_FLOW":
                    pin_caps = "PIN_CAP NONE" in line
                elif keyword == "*C_UNIT":
                    cap_unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
                elif keyword == "*R_UNIT":
                    res_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*D_NET":
                    net = plain(names.get(fields[1], fields[1]))
                    nets[net] = [float(fields[2]) * cap_unit, 0.0]
                    section = None
                elif keyword == "*RES":
                    section = "res"
                elif keyword in ("*CAP", "*CONN", "*END", "*PORTS"):
                    section = None
                elif section == "map" and len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * res_unit
    # The fit takes the SPEF total as wire capacitance alone. OpenRCX lumps no pin capacitance
    # into it, and a SPEF that says otherwise would need the pins subtracted first.
    if pin_caps is not True:
        sys.exit(f"fit_rc: {path} does not declare PIN_CAP NONE, so its totals may hold pin capacitance")
    return nets


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def nonnegative_fit(samples, targets):
    """Least squares with non-negative coefficients, by dropping the most negative term until none is left."""
    size = len(samples[0])
    gram = [[sum(x[i] * x[j] for x in samples) for j in range(size)] for i in range(size)]
    moment = [sum(x[i] * y for x, y in zip(samples, targets)) for i in range(size)]
    active = [i for i in range(size) if gram[i][i] > 0]
    while active:
        values = solve([[gram[i][j] for j in active] for i in active], [moment[i] for i in active])
        if min(values) >= 0:
            break
        active.pop(values.index(min(values)))
    coefficients = [0.0] * size
    for index, value in zip(active, values if active else []):
        coefficients[index] = value
    return coefficients


def summary(label, samples, targets, coefficients):
    ratios = sorted(sum(c * x for c, x in zip(coefficients, sample)) / target
                    for sample, target in zip(samples, targets) if target > 0)
    quantile = lambda share: ratios[round(share * (len(ratios) - 1))]
    print(f"fit_rc: {label}: {len(ratios)} nets, fitted/extracted p10 {quantile(0.1):.2f} "
          f"median {quantile(0.5):.2f} p90 {quantile(0.9):.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="fit_rc_dump.tcl output of the detail-routed database")
    parser.add_argument("--estimated", required=True, help="fit_rc_dump.tcl output of the global-routed database")
    parser.add_argument("--spef", required=True, help="extraction of the detail-routed database")
    parser.add_argument("--run", required=True, help="run name for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed = read_table(args.routed)
    estimated = read_table(args.estimated)
    extracted = read_spef(args.spef)
    nets = [name for name, row in routed.items()
            if name in extracted and name in estimated
            and sum(float(row["len_" + layer]) for layer in LAYERS) >= MIN_LENGTH]
    if len(nets) < 1000:
        sys.exit(f"fit_rc: only {len(nets)} nets are found in all three inputs")

    # Capacitance by layer
    # The global router puts about 75% more length on Metal2 than the detailed router leaves there
    # (r11), so a fit on routed length over-estimates the global-routing estimate. The capacitance
    # is therefore fitted to the estimate's own length on each layer.
    samples = [[float(estimated[name]["est_" + layer]) for layer in LAYERS] for name in nets]
    caps = [extracted[name][0] * 1e3 for name in nets]
    layer_cap = nonnegative_fit(samples, caps)
    summary("capacitance on estimated length", samples, caps, layer_cap)
    routed_samples = [[float(routed[name]["len_" + layer]) for layer in LAYERS] for name in nets]
    routed_cap = nonnegative_fit(routed_samples, caps)
    summary("capacitance on routed length", routed_samples, caps, routed_cap)

    # Resistance by layer and via
    samples = [[float(routed[name]["len_" + layer]) for layer in LAYERS]
               + [float(routed[name]["via_" + cut]) for cut in CUTS] for name in nets]
    resistances = [extracted[name][1] for name in nets]
    layer_res = nonnegative_fit(samples, resistances)
    summary("resistance on routed length and vias", samples, resistances, layer_res)

    # Placement, one value per net type
    wire = {}
    for kind in ("signal", "clock"):
        chosen = [name for name in nets if routed[name]["type"] == kind]
        samples = [[float(estimated[name]["steiner"])] for name in chosen]
        caps = [extracted[name][0] * 1e3 for name in chosen]
        resistances = [extracted[name][1] for name in chosen]
        wire[kind] = (nonnegative_fit(samples, resistances)[0], nonnegative_fit(samples, caps)[0])
        summary(f"{kind} capacitance on Steiner length", samples, caps, [wire[kind][1]])

    signal = sum(1 for name in nets if routed[name]["type"] == "signal")
    lines = [
        f"# Generated by flow/fit_rc.py from run {args.run} (detail-routed database, its OpenRCX "
        f"extraction and the global route), do not edit",
        f"# {signal} signal and {len(nets) - signal} clock nets of {MIN_LENGTH:.0f} um or longer, "
        "resistance in kohm/um or kohm a cut, capacitance in pF/um",
        "# Capacitance per layer is fitted to the global route's length. On the detailed router's",
        "# length it would read " + ", ".join(f"{layer} {value * 1e-3:.4g}" for layer, value in zip(LAYERS, routed_cap)) + ".",
    ]
    for index, layer in enumerate(LAYERS):
        lines.append(f"set_layer_rc -layer {layer} -resistance {layer_res[index] * 1e-3:.4e} "
                     f"-capacitance {layer_cap[index] * 1e-3:.4e}")
    for index, cut in enumerate(CUTS):
        lines.append(f"set_layer_rc -via {cut} -resistance {layer_res[len(LAYERS) + index] * 1e-3:.4e}")
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind} -resistance {wire[kind][0] * 1e-3:.4e} -capacitance {wire[kind][1] * 1e-3:.4e}")

    # The extraction rules are nominal, and the sign-off times its slow and fast corners with their
    # capacitance scaled, so each corner gets the fit with the same scale.
    for corner, scale in CORNER_SCALES:
        lines.append(f"# {corner} corner, capacitance times {scale}")
        for index, layer in enumerate(LAYERS):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {layer_res[index] * 1e-3:.4e} "
                         f"-capacitance {layer_cap[index] * scale * 1e-3:.4e}")
        for index, cut in enumerate(CUTS):
            lines.append(f"set_layer_rc -corner {corner} -via {cut} "
                         f"-resistance {layer_res[len(LAYERS) + index] * 1e-3:.4e}")
        for kind in ("signal", "clock"):
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {wire[kind][0] * 1e-3:.4e} "
                         f"-capacitance {wire[kind][1] * scale * 1e-3:.4e}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"fit_rc: wrote {args.out} from {len(nets)} nets")


if __name__ == "__main__":
    main()
