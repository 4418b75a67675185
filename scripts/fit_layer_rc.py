#!/usr/bin/env python3
"""Fits the routing layers' unit R and C of the estimates to an extracted SPEF."""
import os
import re
import sys

import numpy

FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIA_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
# Layers that carry less than this share of the fitted wire keep their values.
MIN_LAYER_SHARE = 0.01
MIN_NETS = 1000


def fail(message):
    print(f"FIT FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY
def tech_values(tech_setup):
    text = open(tech_setup).read()
    values = {}
    for key in ("tech_tech_lef", "tech_layer_rc", "tech_via_rc"):
        match = re.search(r"^set %s (.*)$" % key, text, re.M)
        if not match:
            fail(f"{tech_setup} sets no {key}")
        values[key] = match.group(1).strip()
    words = values["tech_layer_rc"].replace("{", " ").replace("}", " ").split()
    layer_rc = {words[i]: (float(words[i + 1]), float(words[i + 2])) for i in range(0, len(words), 3)}
    words = values["tech_via_rc"].strip("{}").split()
    via_rc = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    return values["tech_tech_lef"].strip("{}"), layer_rc, via_rc


def lef_vias(lef):
    vias = {}
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and len(words) >= 2 and words[0] == "LAYER":
            vias[name].append(words[1].rstrip(";"))
        elif name and words[:2] == ["END", name]:
            name = None
    return vias


# LAYOUT
def read_def(path, vias):
    """Returns {net: [length by layer, vias by cut layer, nondefault]}, in um."""
    nets = {}
    units = 1000.0
    section = None
    net = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    units = float(words[3])
                elif head == "VIAS":
                    section = "VIAS"
                elif head == "NETS":
                    section = "NETS"
                continue
            if section == "VIAS":
                if head == "END":
                    section = None
                elif head == "-":
                    via_name = words[1]
                    layers = []
                    if "LAYERS" in words:
                        at = words.index("LAYERS")
                        layers = words[at + 1:at + 4]
                    else:
                        layers = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
                    vias[via_name] = list(dict.fromkeys(layers))
                continue
            if head == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if head == "-":
                net = {"length": {}, "vias": {}, "nondefault": False}
                nets[plain(words[1])] = net
                continue
            if net is None:
                continue
            if "NONDEFAULTRULE" in words:
                net["nondefault"] = True
            for marker in ("ROUTED", "NEW", "FIXED", "COVER"):
                if marker in words:
                    at = words.index(marker)
                    add_statement(net, words[at + 1:], vias, units)
                    break
    return nets


def add_statement(net, words, vias, units):
    layer = words[0]
    last = None
    index = 1
    count = len(words)
    while index < count:
        word = words[index]
        if word == "(":
            x = words[index + 1]
            y = words[index + 2]
            close = words.index(")", index)
            if last is None:
                point = (float(x), float(y))
            else:
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                step = abs(point[0] - last[0]) + abs(point[1] - last[1])
                net["length"][layer] = net["length"].get(layer, 0.0) + step / units
            last = point
            index = close + 1
        elif word in ("RECT", "VIRTUAL"):
            close = words.index(")", index)
            index = close + 1
            if word == "VIRTUAL":
                last = None
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER" or word == ";" or word == "+":
            index += 1
        else:
            layers = vias.get(word)
            if layers is None:
                fail(f"the layout uses the via {word}, which neither the LEF nor the DEF defines")
            cuts = [name for name in layers if name.startswith("V")]
            if cuts:
                net["vias"][cuts[0]] = net["vias"].get(cuts[0], 0) + 1
            metals = [name for name in layers if name.startswith("M")]
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            index += 1
            if index < count and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1


# EXTRACTION
def read_spef(path):
    """Returns {net: [total C in fF, summed R in ohm]}."""
    names = {}
    nets = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    net = None
    scales = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_scale = float(words[1]) * scales[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "MAP"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = words[1]
                name = plain(names.get(name, name))
                net = [float(words[2]) * c_scale, 0.0]
                nets[name] = net
                section = None
            elif line.startswith("*RES"):
                section = "RES"
            elif line.startswith("*END"):
                section = None
            elif section == "RES":
                words = line.split()
                if len(words) >= 4:
                    net[1] += float(words[3]) * r_scale
            elif section == "MAP" and line.startswith("*"):
                words = line.split()
                if len(words) >= 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                elif words and not words[0][1:].isdigit():
                    section = None
    return nets


# FIT
def fit(matrix, target, fixed_columns=()):
    """Least squares on the relative error, with no negative unit value."""
    weights = 1.0 / target
    free = [column for column in range(matrix.shape[1]) if column not in fixed_columns]
    while True:
        solution = numpy.zeros(matrix.shape[1])
        values, *_ = numpy.linalg.lstsq(matrix[:, free] * weights[:, None], target * weights, rcond=None)
        solution[free] = values
        negative = [column for column, value in zip(free, values) if value <= 0]
        if not negative:
            return solution
        free = [column for column in free if column not in negative]
        if not free:
            fail("every unit value came out negative")


def within(predicted, target, band=0.10):
    return float(numpy.mean(numpy.abs(predicted / target - 1.0) <= band))


def main():
    build = os.environ.get("BUILD", "build/flow")
    tech_setup = os.environ.get("TECH_SETUP", f"{build}/tech/tech.tcl")
    def_path = os.environ.get("FIT_DEF", f"{build}/final/final.def")
    spef_path = os.environ.get("FIT_SPEF", f"{build}/final/final.slow.spef")
    out_path = os.environ.get("FIT_OUT", "flow/layer_rc.tcl")
    source = os.environ.get("FIT_SOURCE", f"{def_path} and {spef_path}")
    min_length = float(os.environ.get("FIT_MIN_LENGTH", "20"))
    for path in (tech_setup, def_path, spef_path):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    tech_lef, table_layer_rc, table_via_rc = tech_values(tech_setup)
    vias = lef_vias(tech_lef)
    layout = read_def(def_path, vias)
    extracted = read_spef(spef_path)
    print(f"FIT {len(layout)} nets in {def_path}, {len(extracted)} in {spef_path}")
    edit = os.environ.get("FIT_EDIT", "")
    if edit:
        exec(open(edit).read(), {"layout": layout, "extracted": extracted})

    # NETS
    # Wide clock wires have other unit values, so nets under a non-default rule stay out of the fit.
    names = [name for name, net in layout.items()
             if name in extracted and not net["nondefault"] and sum(net["length"].values()) > min_length
             and extracted[name][0] > 0 and extracted[name][1] > 0]
    if len(names) < MIN_NETS:
        fail(f"only {len(names)} nets over {min_length:g} um are in both the layout and the SPEF")
    lengths = numpy.array([[layout[name]["length"].get(layer, 0.0) for layer in FIT_LAYERS] for name in names])
    cuts = numpy.array([[layout[name]["vias"].get(via, 0) for via in VIA_LAYERS] for name in names], dtype=float)
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])
    share = lengths.sum(axis=0) / lengths.sum()
    sparse = [column for column, value in enumerate(share) if value < MIN_LAYER_SHARE]

    # CAPACITANCE
    table_c = numpy.array([table_layer_rc[layer][1] for layer in FIT_LAYERS])
    unit_c = fit(lengths, capacitance, sparse)
    unit_c[sparse] = table_c[sparse]
    if not all(unit_c):
        fail("a layer's capacitance came out at zero")

    # RESISTANCE
    # Via resistance is fitted as well, because the router's stacks of vias
    # carry a good part of a short net's resistance.
    table_r = numpy.array([table_layer_rc[layer][0] for layer in FIT_LAYERS]) * 1e3
    table_via = numpy.array([table_via_rc.get(via, 0.0) for via in VIA_LAYERS]) * 1e3
    unit_r = fit(numpy.hstack([lengths, cuts]), resistance, sparse)
    unit_r[sparse] = table_r[sparse]
    via_r = unit_r[len(FIT_LAYERS):]
    unit_r = unit_r[:len(FIT_LAYERS)]
    if not all(unit_r):
        fail("a layer's resistance came out at zero")
    unused_vias = [column for column in range(len(VIA_LAYERS)) if cuts[:, column].sum() < 1000]
    via_r[unused_vias] = table_via[unused_vias]

    # QUALITY ON THE DRAWN WIRES
    table_share = within(lengths @ table_c, capacitance)
    fit_share = within(lengths @ unit_c, capacitance)
    table_r_share = within(lengths @ table_r + cuts @ table_via, resistance)
    fit_r_share = within(lengths @ unit_r + cuts @ via_r, resistance)
    print(f"FIT {len(names)} nets over {min_length:g} um, C within 10%: table {100 * table_share:.1f}%, "
          f"fit {100 * fit_share:.1f}%; R within 10%: table {100 * table_r_share:.1f}%, fit {100 * fit_r_share:.1f}%")
    print(f"{'layer':6} {'share':>6} {'table C':>8} {'fit C':>8} {'table R':>8} {'fit R':>8}   (fF/um, ohm/um)")
    for column, layer in enumerate(FIT_LAYERS):
        note = "  kept, too little wire" if column in sparse else ""
        print(f"{layer:6} {100 * share[column]:5.1f}% {table_c[column]:8.4f} {unit_c[column]:8.4f} "
              f"{table_r[column]:8.2f} {unit_r[column]:8.2f}{note}")
    for column, via in enumerate(VIA_LAYERS):
        print(f"{via:6} {int(cuts[:, column].sum()):>8} vias {table_via[column]:8.2f} {via_r[column]:8.2f} ohm")

    # TABLE
    layer_rc = dict(table_layer_rc)
    for column, layer in enumerate(FIT_LAYERS):
        layer_rc[layer] = (unit_r[column] / 1e3, unit_c[column])
    via_rc = dict(table_via_rc)
    for column, via in enumerate(VIA_LAYERS):
        via_rc[via] = via_r[column] / 1e3
    with open(out_path, "w") as channel:
        channel.write(f"# Generated by scripts/fit_layer_rc.py from {source}. Do not edit.\n")
        channel.write(f"# {len(names)} nets over {min_length:g} um. Units: kohm/um and fF/um, vias kohm.\n")
        channel.write("set fitted_layer_rc {\n")
        for layer, (r, c) in layer_rc.items():
            channel.write(f"    {layer} {{{r:.5E} {c:.5E}}}\n")
        channel.write("}\n")
        channel.write("set fitted_via_rc {\n")
        for via, r in via_rc.items():
            channel.write(f"    {via} {r:.4E}\n")
        channel.write("}\n")
    print(f"FIT wrote {out_path}")


if __name__ == "__main__":
    main()
