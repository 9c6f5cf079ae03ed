#!/usr/bin/env python3
# Scan chain tracer

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def net_name(text):
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+rampion_ctx\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit("chains: no module rampion_ctx in " + path)
    body = module.group(1)

    drivers = {}
    cells = {}
    inputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.split()[0] == "input":
            inputs.update(port_bits(statement))
            continue
        if statement.split()[0] in ("output", "wire", "inout", "reg"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            drivers.setdefault(net_name(left), []).append(("assign", None, net_name(right)))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, instance, ports = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(ports.strip())}
        cells[instance] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append(("cell", instance, pin))
    return drivers, cells, inputs


def port_bits(statement):
    match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
    names = [name.strip() for name in match.group(3).split(",")]
    if match.group(1) is None:
        return set(names)
    low, high = sorted((int(match.group(1)), int(match.group(2))))
    return {f"{name}[{bit}]" for name in names for bit in range(low, high + 1)}


def describe(driver):
    kind, instance, pin = driver
    return f"assign from {pin}" if kind == "assign" else f"{instance} pin {pin}"


# Check the scan ports for shorts
# A net written under the name of a port bit joins that port in Verilog, so an input port ends up driven by a cell,
# or an output port by two drivers, although the database keeps the nets apart.
def check_ports(drivers, inputs):
    errors = []
    for chain in range(16):
        port = f"scan_in[{chain}]"
        if port in inputs and port in drivers:
            errors.append(f"input port {port} is driven inside the netlist by "
                          + ", ".join(describe(driver) for driver in drivers[port]))
        port = f"scan_out[{chain}]"
        if len(drivers.get(port, [])) > 1:
            errors.append(f"output port {port} has {len(drivers[port])} drivers: "
                          + ", ".join(describe(driver) for driver in drivers[port]))
    return errors


# Check that every scan enable comes from scan_en
# Each mode holds scan_en at one value, and the constraints and the shift simulation assume that every SE pin of a
# flop or clock gate follows it through buffers alone.
def check_scan_enable(drivers, cells):
    errors = []
    checked = 0
    for instance, (master, pins) in cells.items():
        if not re.match(r"(SDF[HL]|ICG)", master):
            continue
        checked += 1
        net = pins.get("SE")
        seen = set()
        while net is not None and net != "scan_en":
            if net in seen or net not in drivers or len(drivers[net]) != 1:
                net = None
                break
            seen.add(net)
            kind, driver, pin = drivers[net][0]
            if kind == "assign":
                net = pin
            elif re.match(r"(BUF|HB)", cells[driver][0]):
                net = cells[driver][1]["A"]
            else:
                net = None
        if net is None:
            errors.append(f"{instance} ({master}) pin SE is not driven from scan_en through buffers")
    return checked, errors


def trace(chain, drivers, cells):
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            break
        if net.startswith("scan_in["):
            raise ValueError(f"chain {chain} starts at {net}")
        if net in seen:
            raise ValueError(f"chain {chain} loops at {net}")
        seen.add(net)
        if net not in drivers:
            raise ValueError(f"chain {chain} has an undriven net {net}")
        if len(drivers[net]) > 1:
            raise ValueError(f"chain {chain} reaches net {net} with {len(drivers[net])} drivers")
        kind, instance, pin = drivers[net][0]
        if kind == "assign":
            net = pin
            continue
        master, pins = cells[instance]
        if re.match(r"SDF[HL]", master):
            flops.append(instance)
            inversions += 1
            net = pins["SI"]
        elif re.match(r"(BUF|HB)", master):
            net = pins["A"]
        elif re.match(r"INV", master):
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain} passes through {master} {instance} pin {pin}")
    return flops, inversions % 2


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: chains.py NETLIST")
    drivers, cells, inputs = read_netlist(sys.argv[1])
    failed = False
    for error in check_ports(drivers, inputs):
        print(f"chains: error: {error}")
        failed = True
    checked, errors = check_scan_enable(drivers, cells)
    for error in errors[:20]:
        print(f"chains: error: {error}")
    if errors:
        print(f"chains: error: {len(errors)} of {checked} scan enables not driven from scan_en")
        failed = True
    elif checked == 0:
        print("chains: error: no scan flop or clock gate found")
        failed = True
    else:
        print(f"SCAN_ENABLE {checked}")
    for chain in range(16):
        try:
            flops, invert = trace(chain, drivers, cells)
        except ValueError as error:
            print(f"chains: error: {error}")
            failed = True
            continue
        if not flops:
            print(f"chains: error: chain {chain} holds no scan flop")
            failed = True
            continue
        print(f"CHAIN {chain} {len(flops)} {invert}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
