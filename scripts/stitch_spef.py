#!/usr/bin/env python3
# ==================================================================
# stitch_spef.py
# Parasitics of the nets that cross a tile's edge
# ==================================================================
"""Writes one SPEF with a whole RC network for every top net that
reaches a tile pin. The top's SPEF ends such a net at the tile pin and
the tile's SPEF starts it at its port, so a timer that reads both flat
annotates neither part. Coupling capacitance is grounded at its own
node, as the timer does by default."""

import argparse
import re
import sys


class Spef:
    """The header, name map, ports and nets of one SPEF file."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = {}
        self.nets = {}
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(path_check(self.path)) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = {"name": self.name(words[1]), "conn": [], "cap": [], "res": []}
                    self.nets[net["name"]] = net
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key[1:].lower()
                elif key == "*END":
                    net = None
                    section = "body"
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                elif section == "names" and key.startswith("*"):
                    self.names[key] = words[1]
                elif section == "ports":
                    self.ports[words[0]] = words[1]
                elif net is not None and section == "conn" and key in ("*P", "*I"):
                    net["conn"].append((key, self.name(words[1]), words[2], words[3:]))
                elif net is not None and section == "cap" and len(words) == 3:
                    net["cap"].append((self.name(words[1]), float(words[2])))
                elif net is not None and section == "cap" and len(words) == 4:
                    first, second = self.name(words[1]), self.name(words[2])
                    pins = {item[1] for item in net["conn"]}
                    own = first if first.partition(":")[0] == net["name"] or first in pins else second
                    net["cap"].append((own, float(words[3])))
                elif net is not None and section == "res" and len(words) == 4:
                    net["res"].append((self.name(words[1]), self.name(words[2]), float(words[3])))
                elif section in ("conn", "cap", "res", "net"):
                    fail(f"{self.path}:{number}: line not understood: {line.strip()}")

    def name(self, token):
        """A token with its name map index (*12 or *12:3) written out."""
        head, colon, tail = token.partition(":")
        if head in self.names:
            head = self.names[head]
        return head + colon + tail

    def unit(self, key):
        for line in self.header:
            if line.startswith(key):
                return line.split(None, 1)[1]
        fail(f"{self.path}: no {key} line")


def path_check(path):
    try:
        open(path).close()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return path


def fail(message):
    print(f"stitch_spef: FAIL: {message}")
    sys.exit(1)


def internal_index(node, net_name):
    head, colon, tail = node.partition(":")
    if head == net_name and tail.isdigit():
        return int(tail)
    return None


def stitch(top, tile, tile_master):
    """Nets of the top that end at a tile pin, joined with the tile's
    port nets. Every node of a tile's part becomes an internal node of
    the top's net, numbered after the top's own."""
    port_nets = {}
    for net in tile.nets.values():
        for kind, node, _, _ in net["conn"]:
            if kind == "*P":
                port_nets[node] = net
    stitched = []
    for name, net in top.nets.items():
        at_tile = [item for item in net["conn"] if item[0] == "*I" and item[3][-2:] == ["*D", tile_master]]
        if not at_tile:
            continue
        conn = [item for item in net["conn"] if item not in at_tile]
        indices = [internal_index(node, name) for node, _ in net["cap"]]
        next_index = max([index for index in indices if index is not None], default=0) + 1
        rename = {}
        inner_parts = []
        for _, pin_node, _, _ in at_tile:
            instance, _, port = pin_node.partition(":")
            inner = port_nets.get(port)
            if inner is None:
                fail(f"{tile.path}: no net on the port {port} (top net {name})")
            pin_index = next_index
            rename[pin_node] = f"{name}:{pin_index}"
            inner_rename = {port: rename[pin_node]}
            inner_indices = [internal_index(node, inner["name"]) for node, _ in inner["cap"]]
            for node, _ in inner["cap"]:
                index = internal_index(node, inner["name"])
                if index is not None:
                    inner_rename[node] = f"{name}:{pin_index + index}"
            next_index = pin_index + max([index for index in inner_indices if index is not None], default=0) + 1
            for kind, node, direction, rest in inner["conn"]:
                if kind == "*I":
                    flat = f"{instance}/{node}"
                    inner_rename[node] = flat
                    conn.append(("*I", flat, direction, rest))
            inner_parts.append((inner, inner_rename))
        caps = {}
        for node, value in net["cap"]:
            node = rename.get(node, node)
            caps[node] = caps.get(node, 0.0) + value
        res = [(rename.get(first, first), rename.get(second, second), value) for first, second, value in net["res"]]
        for inner, inner_rename in inner_parts:
            for node, value in inner["cap"]:
                if node not in inner_rename:
                    fail(f"{tile.path}: node {node} of {inner['name']} is neither a pin nor an internal node")
                caps[inner_rename[node]] = caps.get(inner_rename[node], 0.0) + value
            for first, second, value in inner["res"]:
                for node in (first, second):
                    if node not in inner_rename:
                        fail(f"{tile.path}: node {node} of {inner['name']} is neither a pin nor an internal node")
                res.append((inner_rename[first], inner_rename[second], value))
        stitched.append({"name": name, "conn": conn, "cap": caps, "res": res})
    return stitched


def write(path, top, nets):
    with open(path, "w") as handle:
        for line in top.header:
            if line.startswith("*PROGRAM"):
                line = '*PROGRAM "scripts/stitch_spef.py"'
            handle.write(line + "\n")
        handle.write("\n")
        for net in nets:
            total = sum(net["cap"].values())
            handle.write(f"*D_NET {net['name']} {total:.6g}\n*CONN\n")
            for kind, node, direction, rest in net["conn"]:
                handle.write(" ".join([kind, node, direction] + list(rest)) + "\n")
            handle.write("*CAP\n")
            for index, (node, value) in enumerate(net["cap"].items(), 1):
                handle.write(f"{index} {node} {value:.6g}\n")
            handle.write("*RES\n")
            for index, (first, second, value) in enumerate(net["res"], 1):
                handle.write(f"{index} {first} {second} {value:.6g}\n")
            handle.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--tile", required=True, help="the tile's SPEF")
    parser.add_argument("--tile-master", default="rbf_tile")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    tile = Spef(arguments.tile)
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
        if top.unit(key) != tile.unit(key):
            fail(f"{key} differs: top {top.unit(key)}, tile {tile.unit(key)}")
    nets = stitch(top, tile, arguments.tile_master)
    if not nets:
        fail(f"{arguments.top}: no net reaches a {arguments.tile_master} pin")
    write(arguments.output, top, nets)
    pins = sum(1 for net in nets for item in net["conn"] if item[0] == "*I")
    print(f"stitch_spef: {len(nets)} nets across the tile edge, {pins} cell pins, written to {arguments.output}")


if __name__ == "__main__":
    main()
