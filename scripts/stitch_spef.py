#!/usr/bin/env python3
"""Stitch the top's SPEF and its partitions' SPEFs into one SPEF of the flat design.

Usage: stitch_spef.py OUT TOP_SPEF INSTANCE=PARTITION_SPEF [INSTANCE=PARTITION_SPEF ...]

Read separately (read_spef -path), a net that crosses a partition's edge keeps only one of its two parasitic
networks: the timer takes the top-level net's, so the wire inside the partition from its pin to the first cell
is lost. r18's bank clock pin showed it: the top's driver saw 3.1 fF in flat timing against the 26.6 fF that the
bank's own extraction gives the pin. Here each partition net that reaches a partition port is joined to the top
net at that port's pin node, and every other partition net is renamed under its instance. Coupling capacitors
become grounded capacitors at their own node, as the timer treats them by default.

The script fails on a partition port whose net it can't join, on a net with two ports, and on a line that it
does not understand.
"""

import sys
from collections import OrderedDict


def fail(message):
    sys.exit(f"stitch_spef: {message}")


class Spef:
    """One SPEF file: header lines, name map, ports and nets with their connections, caps and resistors."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = OrderedDict()  # name -> dict(conn=[...], caps=[(node, value)], res=[(a, b, value)])
        self.divider = "/"
        self.delimiter = ":"
        self.read()

    def name(self, token):
        """A name-map index (*123) or a plain name, in full."""
        if token.startswith("*") and token[1:].isdigit():
            return self.names[token]
        return token

    def node(self, token):
        """A node token (*12:A, *12:34, name:34 or a port name) with its name-map parts resolved."""
        if self.delimiter in token:
            head, tail = token.rsplit(self.delimiter, 1)
            return self.name(head) + self.delimiter + tail
        return self.name(token)

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key == "*D_NET":
                    section = "net"
                    net_name = self.name(words[1])
                    net = {"conn": [], "caps": [], "res": [], "total": float(words[2]), "nodes": set()}
                    self.nets[net_name] = net
                    continue
                if section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key == "*DIVIDER":
                        self.divider = words[1]
                    elif key == "*DELIMITER":
                        self.delimiter = words[1]
                    continue
                if section == "names":
                    if len(words) != 2 or not key.startswith("*"):
                        fail(f"{self.path}:{number}: name map line not understood: {line.strip()}")
                    self.names[key] = words[1]
                    continue
                if section == "ports":
                    self.ports.append(line.rstrip("\n"))
                    continue
                # Inside a net.
                if key in ("*CONN", "*CAP", "*RES"):
                    net["part"] = key
                    continue
                if key == "*END":
                    net = None
                    section = "between"
                    continue
                if net is None:
                    fail(f"{self.path}:{number}: line outside a net: {line.strip()}")
                part = net.get("part")
                if part == "*CONN":
                    if key not in ("*P", "*I"):
                        fail(f"{self.path}:{number}: connection not understood: {line.strip()}")
                    net["conn"].append([key, self.node(words[1])] + words[2:])
                    net["nodes"].add(self.node(words[1]))
                elif part == "*CAP":
                    if len(words) == 3:
                        net["caps"].append((self.node(words[1]), float(words[2])))
                    elif len(words) == 4:
                        # A coupling capacitor may name the other net's node first.
                        own = [node for node in (self.node(words[1]), self.node(words[2]))
                               if node in net["nodes"] or node.rsplit(self.delimiter, 1)[0] == net_name]
                        if not own:
                            fail(f"{self.path}:{number}: coupling capacitor with no node of {net_name}: {line.strip()}")
                        net["caps"].append((own[0], float(words[3])))
                    else:
                        fail(f"{self.path}:{number}: capacitor not understood: {line.strip()}")
                elif part == "*RES":
                    if len(words) != 4:
                        fail(f"{self.path}:{number}: resistor not understood: {line.strip()}")
                    net["res"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
                else:
                    fail(f"{self.path}:{number}: line not understood: {line.strip()}")


def main():
    if len(sys.argv) < 4:
        fail("usage: stitch_spef.py OUT TOP_SPEF INSTANCE=PARTITION_SPEF ...")
    out_path, top_path = sys.argv[1], sys.argv[2]
    top = Spef(top_path)
    if top.divider != "/" or top.delimiter != ":":
        fail(f"{top_path}: divider {top.divider} and delimiter {top.delimiter}, expected / and :")

    # The top net that holds each partition pin.
    pin_nets = {}
    for net_name, net in top.nets.items():
        for conn in net["conn"]:
            if conn[0] == "*I":
                pin_nets[conn[1]] = net_name

    partition_cache = {}
    joined = 0
    renamed = 0
    ordinal = 0
    extra_nets = OrderedDict()
    for argument in sys.argv[3:]:
        instance, _, path = argument.partition("=")
        if not instance or not path:
            fail(f"argument not understood: {argument}")
        if path not in partition_cache:
            partition_cache[path] = Spef(path)
        part = partition_cache[path]
        if part.divider != "/" or part.delimiter != ":":
            fail(f"{path}: divider {part.divider} and delimiter {part.delimiter}, expected / and :")
        ordinal += 1
        offset = ordinal * 1000000
        port_names = {line.split()[0] for line in part.ports}

        for net_name, net in part.nets.items():
            ports = [conn[1] for conn in net["conn"] if conn[0] == "*P"]
            if len(ports) > 1:
                fail(f"{path}: net {net_name} reaches {len(ports)} ports ({', '.join(ports)})")
            if ports:
                pin = f"{instance}:{ports[0]}"
                if pin not in pin_nets:
                    fail(f"{path}: port {ports[0]} of {instance} is on no net of {top_path}")
                target_name = pin_nets[pin]
                target = top.nets[target_name]
                joined += 1
            else:
                target_name = f"{instance}/{net_name}"
                target = {"conn": [], "caps": [], "res": [], "total": 0.0}
                extra_nets[target_name] = target
                renamed += 1

            def node(token):
                if token in port_names:
                    return f"{instance}:{token}"
                head, sep, tail = token.rpartition(":")
                if not sep:
                    fail(f"{path}: node {token} of net {net_name} is neither a port nor a pin")
                if head == net_name and tail.isdigit():
                    return f"{target_name}:{offset + int(tail)}"
                return f"{instance}/{head}:{tail}"

            for conn in net["conn"]:
                if conn[0] == "*I":
                    target["conn"].append(["*I", node(conn[1])] + conn[2:])
            for name, value in net["caps"]:
                target["caps"].append((node(name), value))
            for a, b, value in net["res"]:
                target["res"].append((node(a), node(b), value))
            target["total"] += net["total"]

        # A pin that the top connects and whose port has no net inside (a port left unread) is only counted.
        inside = {conn[1] for net in part.nets.values() for conn in net["conn"] if conn[0] == "*P"}
        open_pins = [pin for pin in pin_nets if pin.startswith(f"{instance}:")
                     and pin.split(":", 1)[1] not in inside]
        if open_pins:
            print(f"stitch_spef: {instance}: {len(open_pins)} connected pins with no net inside, "
                  f"such as {open_pins[0]}")

    with open(out_path, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")
        out.write("\n")
        for nets in (top.nets, extra_nets):
            for net_name, net in nets.items():
                out.write(f"*D_NET {net_name} {net['total']:.6g}\n*CONN\n")
                for conn in net["conn"]:
                    out.write(" ".join(conn) + "\n")
                # The net's own nodes of the same name add up.
                caps = OrderedDict()
                for name, value in net["caps"]:
                    caps[name] = caps.get(name, 0.0) + value
                out.write("*CAP\n")
                for index, (name, value) in enumerate(caps.items(), 1):
                    out.write(f"{index} {name} {value:.6g}\n")
                out.write("*RES\n")
                for index, (a, b, value) in enumerate(net["res"], 1):
                    out.write(f"{index} {a} {b} {value:.6g}\n")
                out.write("*END\n\n")
    print(f"stitch_spef: {len(top.nets)} top nets, {joined} partition nets joined at their ports, "
          f"{renamed} renamed under their instances, written to {out_path}")


if __name__ == "__main__":
    main()
