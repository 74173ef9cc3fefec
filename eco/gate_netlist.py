#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_netlist.py
# Netlist and DEF readers for gate-level patch generators
# ----------------------------------------------------------------------------

import pathlib
import re

OUTPUTS = {"Y", "QN", "Q", "L", "H"}


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    cells, nets = {}, {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\").strip()
            pins[pin] = net
            nets.setdefault(net, []).append((name, pin))
        cells[name] = (master, pins)
    return cells, nets


def read_places(path):
    places = {}
    text = pathlib.Path(path).read_text()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def read_layers(path):
    """Routing layers of each net in the DEF's NETS section"""
    text = pathlib.Path(path).read_text()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    layers = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        layers[match.group(1).replace("\\", "")] = set(re.findall(r"\b(M\d)\b", match.group(2)))
    return layers
