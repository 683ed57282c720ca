# Wire RC fitted to the sign-off extraction

import argparse
import collections
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--spef", required=True, help="SPEF of the same layout at the typical corner")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--kit-rc", required=True, help="the kit's own RC settings, kept where the data is thin")
parser.add_argument("--output", required=True)
parser.add_argument("--source", required=True, help="run named in the output's header")
args = parser.parse_args()

# Share of the routed length below which a layer keeps the kit's value
MIN_SHARE = 0.02


def progress(text):
    print(f"fit_rc: {text}", flush=True)


# Read the routing and cut layers in stack order
def read_layers(path):
    layers = []
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and name:
                if words[1] in ("ROUTING", "CUT"):
                    layers.append((name, words[1]))
                name = None
    routing = [layer for layer, kind in layers if kind == "ROUTING"]
    cut_above = {}
    for index, (layer, kind) in enumerate(layers):
        if kind == "ROUTING" and index + 1 < len(layers) and layers[index + 1][1] == "CUT":
            cut_above[layer] = layers[index + 1][0]
    return routing, cut_above


# Sum each net's wire length per layer and its vias per lower layer
def read_def(path):
    nets = {}
    units = 1000.0
    in_nets = False
    lengths = vias = None
    clock = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif not in_nets:
                continue
            elif text.startswith("END NETS"):
                break
            elif text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                lengths = collections.Counter()
                vias = collections.Counter()
                nets[name] = (lengths, vias)
            if in_nets and lengths is not None and "+ USE CLOCK" in text:
                clock.add(name)
            match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", text)
            if not match or lengths is None:
                continue
            layer, rest = match.groups()
            if "RECT" in rest or "VIRTUAL" in rest:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            tail = re.sub(r"\([^)]*\)", " ", rest).replace(";", " ").split()
            tail = [word for word in tail if word not in ("MASK",) and not word.isdigit()]
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                lengths[layer] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units
            if tail:
                vias[layer] += 1
    return nets, clock


# Read each net's total capacitance (farad) and summed resistance (ohm)
def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    scale = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                words = line.split()
                current = names.get(words[1], words[1].replace("\\", ""))
                capacitance[current] = float(words[2]) * scale
                resistance[current] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance[current] += float(words[3])
    if scale is None:
        sys.exit(f"fit_rc: {path} has no C_UNIT line")
    return capacitance, resistance


# Read the kit's settings as a list of (command, key, options)
def read_kit(path):
    settings = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$", line)
            if not match:
                continue
            command, options = match.groups()
            words = options.split()
            if "-layer" in words:
                key = ("layer", words[words.index("-layer") + 1])
            elif "-via" in words:
                key = ("via", words[words.index("-via") + 1])
            else:
                key = ("wire", words[0])
            settings.append((command, key, words))
    if not settings:
        sys.exit(f"fit_rc: {path} holds no RC setting")
    return settings


def option(words, name):
    return float(words[words.index(name) + 1])


progress(f"reading {args.tech_lef}")
routing, cut_above = read_layers(args.tech_lef)
progress(f"reading {args.def_file}")
nets, clock_nets = read_def(args.def_file)
progress(f"reading {args.spef}")
capacitance, resistance = read_spef(args.spef)
kit = read_kit(args.kit_rc)

# Build one row per routed net
used = [layer for layer in routing if any(lengths[layer] > 0 for lengths, _ in nets.values())]
via_layers = [layer for layer in routing if any(vias[layer] > 0 for _, vias in nets.values())]
rows_length = []
rows_via = []
measured_c = []
measured_r = []
missing = 0
for name, (lengths, vias) in nets.items():
    if sum(lengths.values()) <= 0:
        continue
    if name not in capacitance:
        missing += 1
        continue
    rows_length.append([lengths[layer] for layer in used])
    rows_via.append([vias[layer] for layer in via_layers])
    measured_c.append(capacitance[name])
    measured_r.append(resistance[name])
if missing > len(rows_length) // 100:
    sys.exit(f"fit_rc: {missing} routed nets are missing from the SPEF")
length = numpy.array(rows_length)
via = numpy.array(rows_via)
measured_c = numpy.array(measured_c)
measured_r = numpy.array(measured_r)
share = length.sum(axis=0) / length.sum()
progress(f"{len(length)} nets, {length.sum():.0f} um of wire on {', '.join(used)}")

# Fit capacitance per micron of each layer, vias and pin shapes included,
# and resistance per micron and per via
fit_c = numpy.linalg.lstsq(length, measured_c, rcond=None)[0]
fit_r = numpy.linalg.lstsq(numpy.hstack([length, via]), measured_r, rcond=None)[0]
layer_r = fit_r[:len(used)]
via_r = fit_r[len(used):]

# Keep the kit's value where a layer carries too little wire to fit
kit_c = {key[1]: option(words, "-capacitance") for _, key, words in kit
         if key[0] == "layer" and "-capacitance" in words}
kit_r = {key[1]: option(words, "-resistance") for _, key, words in kit
         if key[0] == "layer" and "-resistance" in words}
kit_via_r = {key[1]: option(words, "-resistance") for _, key, words in kit if key[0] == "via"}
fitted = {}
for index, layer in enumerate(used):
    if share[index] >= MIN_SHARE and fit_c[index] > 0 and layer_r[index] > 0:
        fitted[layer] = (layer_r[index], fit_c[index])

# Judge the fit on nets over 100 um, against the kit's values
unit_r = 1e3 if max(kit_r.values()) < 1 else 1.0
unit_c = 1e-12 if max(kit_c.values()) < 1e-2 else 1e-15
long_nets = length.sum(axis=1) > 100
kit_predicted = length @ numpy.array([kit_c.get(layer, 0) * unit_c for layer in used])
fit_predicted = length @ fit_c
lines = []
for title, predicted in (("kit", kit_predicted), ("fit", fit_predicted)):
    ratio = predicted[long_nets] / measured_c[long_nets]
    low, middle, high = numpy.percentile(ratio, [5, 50, 95])
    lines.append(f"{title} capacitance on {long_nets.sum()} nets over 100 um, against extraction: "
                 f"5th {low:.2f}, median {middle:.2f}, 95th {high:.2f}")
for line in lines:
    progress(line)

# Write the settings in the kit's units
with open(args.output, "w") as output:
    output.write(f"# Wire RC fitted to the sign-off extraction\n")
    output.write(f"# Generated by flow/fit_rc.py from {args.source}; do not edit.\n")
    for line in lines:
        output.write(f"# {line}\n")
    output.write("\n")
    for command, key, words in kit:
        if key[0] == "layer" and key[1] in fitted:
            r, c = fitted[key[1]]
            index = used.index(key[1])
            output.write(f"set_layer_rc -layer {key[1]} -resistance {r / unit_r:.5E} "
                         f"-capacitance {c / unit_c:.5E}\n")
            progress(f"{key[1]}: {kit_r[key[1]] * unit_r:.3f} ohm/um, {kit_c[key[1]] * unit_c * 1e15:.4f} fF/um "
                     f"-> {r:.3f} ohm/um, {c * 1e15:.4f} fF/um ({share[index]:.1%} of the wire)")
        elif key[0] == "via" and any(cut_above.get(layer) == key[1] for layer in via_layers):
            layer = next(layer for layer in via_layers if cut_above.get(layer) == key[1])
            r = via_r[via_layers.index(layer)]
            output.write(f"set_layer_rc -via {key[1]} -resistance {r / unit_r:.5E}\n")
            progress(f"{key[1]}: {kit_via_r[key[1]] * unit_r:.2f} -> {r:.2f} ohm")
        elif key[0] == "wire":
            total = sum(share[used.index(layer)] for layer in fitted)
            r = sum(fitted[layer][0] * share[used.index(layer)] for layer in fitted) / total
            c = option(words, "-capacitance")
            output.write(f"set_wire_rc {key[1]} -resistance {r / unit_r:.5E} -capacitance {c:.5E}\n")
            progress(f"wire {key[1]}: resistance {option(words, '-resistance') * unit_r:.3f} -> {r:.3f} ohm/um, "
                     f"capacitance kept")
        else:
            output.write(f"{command} {' '.join(words)}\n")
progress(f"wrote {args.output}")
