#!/usr/bin/env python3
"""Wire length of each net of an ECO's wire file, by layer, and its vias.

Reads the wire file that flow/eco_route.tcl writes (one decoder operation a line, see
flow/eco_wires.tcl) and prints a table: each net's length on li1 and met1 to met5 in um, its via
count, and the ballast joins. A path runs on its layer until a via takes it to the via's other
layer. Any line that this script does not know stops it.

usage: eco_wire_layers.py WIRES.txt [--dbu 1000]
"""

import argparse
import collections
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
# Technology vias of sky130hd by the layers that they join
VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    raise ValueError(f"via {name} joins no known pair of layers")


def read(path, dbu):
    nets = collections.OrderedDict()
    ballasts = []
    net = None
    layer = None
    last = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            raise ValueError(f"{path}:{number}: empty line")
        op = words[0]
        if op == "ballast" and net is None:
            ballasts.append(words[1:])
        elif op == "net" and net is None:
            net = words[1]
            nets[net] = {"length": collections.Counter(), "vias": 0}
        elif op == "end" and net is not None:
            net = None
        elif net is None:
            raise ValueError(f"{path}:{number}: {op} outside a net")
        elif op == "path":
            layer, last = words[1], None
        elif op in ("junction", "short", "vwire"):
            raise ValueError(f"{path}:{number}: branch operations are not counted here")
        elif op in ("point", "point_ext"):
            x, y = int(words[2]), int(words[3])
            if last is not None:
                nets[net]["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
        elif op in ("via", "tech_via"):
            low, high = via_layers(words[2])
            if layer == low:
                layer = high
            elif layer == high:
                layer = low
            else:
                raise ValueError(f"{path}:{number}: via {words[2]} does not touch {layer}")
            nets[net]["vias"] += 1
        elif op in ("rect", "iterm", "bterm"):
            pass
        else:
            raise ValueError(f"{path}:{number}: unknown operation {op}")
    if net is not None:
        raise ValueError(f"{path}: ends inside net {net}")
    return nets, ballasts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("wires")
    parser.add_argument("--dbu", type=int, default=1000)
    arguments = parser.parse_args()
    try:
        nets, ballasts = read(arguments.wires, arguments.dbu)
    except (OSError, ValueError) as error:
        print(f"eco_wire_layers: {error}", file=sys.stderr)
        return 1
    if not nets:
        print(f"eco_wire_layers: no net in {arguments.wires}", file=sys.stderr)
        return 1
    print(f"Routed wire of the ECO's changed nets, from {arguments.wires}, in um")
    print()
    print(f"{'net':40s} " + " ".join(f"{layer:>8s}" for layer in LAYERS) + f" {'total':>8s} {'vias':>5s}")
    totals = collections.Counter()
    vias = 0
    for name, net in nets.items():
        total = sum(net["length"].values())
        totals.update(net["length"])
        vias += net["vias"]
        print(f"{name:40s} " + " ".join(f"{net['length'][layer]:8.1f}" for layer in LAYERS)
              + f" {total:8.1f} {net['vias']:5d}")
    print(f"{'all ' + str(len(nets)) + ' nets':40s} " + " ".join(f"{totals[layer]:8.1f}" for layer in LAYERS)
          + f" {sum(totals.values()):8.1f} {vias:5d}")
    print()
    print(f"{len(ballasts)} antenna ballast joins (spare cell, pin, tie net left, net joined):")
    for ballast in ballasts:
        print("  " + " ".join(ballast))
    return 0


if __name__ == "__main__":
    sys.exit(main())
