#!/usr/bin/env python3
"""Find asynchronous resets that scan_en reaches in both polarities.

A reset net whose logic takes scan_en through an inverting and a
non-inverting path (a multiplexer built from gates, say) can pulse when
scan_en changes, and such a pulse clears the captured state at the end of a
capture cycle. A zero-delay simulation shows the pulse only when its events
happen to fall in the wrong order, so the netlist is checked by structure.
"""

import argparse
import itertools
import re
import sys

from liberty_models import Expr, parse


def unateness(cells, liberty_paths):
    """Per cell: output pin -> {input pin: +1, -1 or 0 for binate}."""
    for path in liberty_paths:
        with open(path) as handle:
            root = parse(handle.read())
        for library in root.find("library"):
            for cell in library.find("cell"):
                name = cell.args[0]
                if name in cells:
                    continue
                sequential = bool([g for g in cell.groups if g.kind in ("ff", "latch", "statetable")])
                outputs = {}
                for pin in cell.find("pin"):
                    function = pin.attrs.get("function")
                    if pin.attrs.get("direction") != "output" or function is None or sequential:
                        continue
                    expr = Expr(function)
                    inputs = expr.variables()
                    senses = {}
                    for target in inputs:
                        rising = falling = False
                        others = [i for i in inputs if i != target]
                        for values in itertools.product((0, 1), repeat=len(others)):
                            setting = dict(zip(others, values))
                            low = expr.evaluate(dict(setting, **{target: 0}))
                            high = expr.evaluate(dict(setting, **{target: 1}))
                            rising |= high > low
                            falling |= high < low
                        senses[target] = 0 if rising and falling else (-1 if falling else 1)
                    outputs[pin.args[0]] = senses
                cells[name] = {"sequential": sequential, "outputs": outputs}
    return cells


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((cell, name, pins))
    assigns = dict((left.strip(), right.strip())
                   for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", text, re.M))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--scan-enable-pad", default="u_pad_scan_en")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    cells = unateness({}, args.liberty)
    instances, assigns = read_netlist(args.netlist)

    drivers = {}
    scan_enable = None
    for cell, name, pins in instances:
        info = cells.get(cell)
        if info is None:
            continue
        for pin, net in pins.items():
            if pin in info["outputs"] or (info["sequential"] and pin.startswith("Q")):
                drivers[net] = (cell, name, pin, pins)
        if name.strip().lstrip("\\") == args.scan_enable_pad:
            scan_enable = pins.get("p2c")
    if scan_enable is None:
        sys.exit("no scan enable pad %s in %s" % (args.scan_enable_pad, args.netlist))

    memo = {}

    def polarity(net):
        """Set of polarities (+1, -1) in which scan_en reaches `net`."""
        if net == scan_enable:
            return {1}
        if net in memo:
            return memo[net]
        memo[net] = set()
        result = set()
        if net in assigns:
            result = polarity(assigns[net])
        elif net in drivers:
            cell, _, pin, pins = drivers[net]
            info = cells[cell]
            if not info["sequential"] and pin in info["outputs"]:
                for source, sense in info["outputs"][pin].items():
                    reached = polarity(pins.get(source, ""))
                    if sense == 0 and reached:
                        result |= {1, -1}
                    else:
                        result |= {sense * p for p in reached}
        memo[net] = result
        return result

    reset_nets = {}
    for cell, name, pins in instances:
        info = cells.get(cell)
        if info is None or not info["sequential"]:
            continue
        for pin in ("RESET_B", "SET_B"):
            if pin in pins:
                reset_nets.setdefault(pins[pin], []).append(name.strip())

    def is_buffer(net):
        if net not in drivers:
            return False
        cell, _, pin, _ = drivers[net]
        senses = cells[cell]["outputs"].get(pin, {})
        return not cells[cell]["sequential"] and list(senses.values()) == [1]

    # a buffer tree repeats its root's fault, so faults are named by root
    passed = failed = 0
    roots = {}
    for net, loads in sorted(reset_nets.items()):
        if len(polarity(net)) == 2:
            failed += 1
            root = net
            while is_buffer(root):
                _, _, pin, pins = drivers[root]
                root = pins[list(cells[drivers[root][0]]["outputs"][pin])[0]]
            roots[root] = roots.get(root, 0) + len(loads)
        else:
            passed += 1
    for root, count in sorted(roots.items()):
        cell, name = drivers[root][:2] if root in drivers else ("?", "?")
        print("FAIL reset %s from %s %s (%d flops) follows scan_en in both polarities"
              % (root, cell, name.strip(), count))
    print("%d reset nets checked, %d can pulse when scan_en changes" % (passed + failed, failed))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
