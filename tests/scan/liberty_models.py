#!/usr/bin/env python3
"""Write four-state Verilog models of the kit's cells from their Liberty views.

Combinational functions become user-defined primitives with an exact
three-valued table, so an unknown input gives x only where the cell's output
really depends on it. Flops and latches update through nonblocking
assignments, so a register behind a clock gate or a buffered clock never sees
the new value of a register on the same edge. The integrated clock gates are
written by hand because Liberty gives them as a state table only.
"""

import argparse
import itertools
import re
import sys


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!\'*^|&:]+|[(){};,:]')
    for match in token.finditer(text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


def parse(text):
    tokens = list(tokenize(text))
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "}":
            stack.pop()
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == ":":
            value = tokens[i + 2]
            stack[-1].attrs[word] = value.strip('"')
            i += 3
            while i < len(tokens) and tokens[i] == ";":
                i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == "(":
            j = i + 2
            args = []
            while tokens[j] != ")":
                if tokens[j] != ",":
                    args.append(tokens[j].strip('"'))
                j += 1
            if j + 1 < len(tokens) and tokens[j + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i = j + 2
            else:
                i = j + 1
                while i < len(tokens) and tokens[i] == ";":
                    i += 1
            continue
        i += 1
    return root


class Expr:
    """Liberty boolean expression: ! and ' invert, * & and space are and, + | or, ^ xor."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        self.pos = 0
        self.tree = self.parse_or()
        if self.pos != len(self.tokens):
            raise ValueError("cannot parse " + text)

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.pos]
        self.pos += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                node = ("and", node, self.parse_not())
            elif token is not None and (token == "(" or token == "!" or re.match(r"\w", token)):
                node = ("and", node, self.parse_not())
            else:
                return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        token = self.take()
        if token == "(":
            node = self.parse_or()
            self.take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def variables(self, node=None, found=None):
        node = self.tree if node is None else node
        found = [] if found is None else found
        if node[0] == "var":
            if node[1] not in found:
                found.append(node[1])
        elif node[0] != "const":
            for child in node[1:]:
                self.variables(child, found)
        return found

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "var":
            return values[node[1]]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def udp(name, expr):
    inputs = expr.variables()
    lines = ["primitive %s (y, %s);" % (name, ", ".join(inputs)), "  output y;"]
    lines.append("  input %s;" % ", ".join(inputs))
    lines.append("  table")
    for row in itertools.product("01x", repeat=len(inputs)):
        choices = [("0", "1") if v == "x" else (v,) for v in row]
        results = set()
        for values in itertools.product(*choices):
            results.add(expr.evaluate({k: int(v) for k, v in zip(inputs, values)}))
        out = str(results.pop()) if len(results) == 1 else "x"
        lines.append("    %s : %s;" % (" ".join(row), out))
    lines.append("  endtable")
    lines.append("endprimitive")
    return inputs, "\n".join(lines)


def signal(expr_text, name, prims, wires, body):
    """Drive wire `name` with the function `expr_text`, through a primitive unless trivial."""
    expr = Expr(expr_text)
    if expr.tree[0] == "const":
        wires.append(name)
        body.append("  assign %s = 1'b%d;" % (name, expr.tree[1]))
        return
    if expr.tree[0] == "var":
        wires.append(name)
        body.append("  assign %s = %s;" % (name, expr.tree[1]))
        return
    prim = "%s_fn%d" % (prims["cell"], len(prims["list"]))
    inputs, text = udp(prim, expr)
    prims["list"].append(text)
    wires.append(name)
    body.append("  %s u_%s (%s, %s);" % (prim, name, name, ", ".join(inputs)))


CLOCK_GATES = {
    "sg13g2_slgcp_1": """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (CLK === 1'b0)
      enable = GATE | SCE;
    else if (CLK !== 1'b1 && enable !== (GATE | SCE))
      enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule""",
    "sg13g2_lgcp_1": """module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(CLK or GATE)
    if (CLK === 1'b0)
      enable = GATE;
    else if (CLK !== 1'b1 && enable !== GATE)
      enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule""",
}


def pin_event(expr_text):
    """Edge and active test of a single pin, or of its inverse."""
    tree = Expr(expr_text).tree
    if tree[0] == "var":
        return "posedge " + tree[1], "%s === 1'b1" % tree[1], "%s !== 1'b0" % tree[1]
    if tree[0] == "not" and tree[1][0] == "var":
        pin = tree[1][1]
        return "negedge " + pin, "%s === 1'b0" % pin, "%s !== 1'b1" % pin
    raise ValueError("not a single pin: " + expr_text)


def sequential_body(cell, state, prims, wires, body, regs):
    """Flop or latch state through nonblocking updates, unknown where a pin is unknown."""
    var = state.args[0]
    regs.append(var)
    functions = " ".join(p.attrs.get("function", "") for p in cell.find("pin"))
    if len(state.args) > 1 and re.search(r"\b%s\b" % state.args[1], functions):
        wires.append(state.args[1])
        body.append("  assign %s = ~%s;" % (state.args[1], var))
    events = []
    active = []
    unknown = []
    for kind in ("clear", "preset"):
        if kind in state.attrs:
            event, is_active, is_unknown = pin_event(state.attrs[kind])
            events.append(event)
            active.append(is_active)
            unknown.append(is_unknown)
        else:
            active.append("1'b0")
            unknown.append("1'b0")
    both = {"L": "1'b0", "H": "1'b1", "N": var, "T": "~" + var, "X": "1'bx"}
    both_value = both.get(state.attrs.get("clear_preset_var1", "X"), "1'bx")
    if state.kind == "ff":
        signal(state.attrs["next_state"], "next", prims, wires, body)
        clock_event = pin_event(state.attrs["clocked_on"])[0]
        body.append("  always @(%s)" % " or ".join([clock_event] + events))
        new_value = "next"
    else:
        signal(state.attrs["enable"], "enable", prims, wires, body)
        signal(state.attrs["data_in"], "data", prims, wires, body)
        body.append("  always @(enable or data or %s)" % " or ".join(
            e.split()[1] for e in events) if events else "  always @(enable or data)")
        new_value = "enable === 1'b1 ? data : enable === 1'b0 || data === %s ? %s : 1'bx" % (var, var)
    body.append("    if ((%s) && (%s))" % (active[0], active[1]))
    body.append("      %s <= %s;" % (var, both_value))
    body.append("    else if (%s)" % active[0])
    body.append("      %s <= 1'b0;" % var)
    body.append("    else if (%s)" % active[1])
    body.append("      %s <= 1'b1;" % var)
    body.append("    else if ((%s) || (%s))" % (unknown[0], unknown[1]))
    body.append("      %s <= 1'bx;" % var)
    body.append("    else")
    body.append("      %s <= %s;" % (var, new_value))


def cell_model(cell):
    name = cell.args[0]
    if name in CLOCK_GATES:
        return [], CLOCK_GATES[name]
    pins = []
    for pin in cell.find("pin"):
        direction = pin.attrs.get("direction", "input")
        if direction == "internal":
            continue
        for pin_name in pin.args:
            pins.append((pin_name, direction, pin))
    states = [g for g in cell.groups if g.kind in ("ff", "latch")]
    if cell.find("statetable"):
        raise ValueError("%s has a state table and no hand-written model" % name)
    prims = {"cell": name, "list": []}
    wires, body, regs = [], [], []
    for state in states:
        sequential_body(cell, state, prims, wires, body, regs)
    for pin_name, direction, pin in pins:
        function = pin.attrs.get("function")
        if direction == "input" or function is None:
            continue
        three_state = pin.attrs.get("three_state")
        if three_state is None:
            if Expr(function).tree[0] in ("var", "const"):
                expr = Expr(function)
                value = expr.tree[1] if expr.tree[0] == "var" else "1'b%d" % expr.tree[1]
                body.append("  assign %s = %s;" % (pin_name, value))
            else:
                signal(function, pin_name + "_value", prims, wires, body)
                body.append("  assign %s = %s_value;" % (pin_name, pin_name))
        else:
            signal(function, pin_name + "_value", prims, wires, body)
            signal(three_state, pin_name + "_off", prims, wires, body)
            body.append("  assign %s = %s_off === 1'b1 ? 1'bz : %s_off === 1'b0 ? %s_value : 1'bx;"
                        % (pin_name, pin_name, pin_name, pin_name))
    lines = ["module %s (%s);" % (name, ", ".join(p[0] for p in pins))]
    for pin_name, direction, _ in pins:
        lines.append("  %s %s;" % (direction, pin_name))
    for wire in wires:
        lines.append("  wire %s;" % wire)
    for reg in regs:
        lines.append("  reg %s;" % reg)
    lines.extend(body)
    lines.append("endmodule")
    return prims["list"], "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    seen = set()
    chunks = ["`timescale 1ns/1ps", "`celldefine"]
    count = 0
    for path in args.liberty:
        with open(path) as handle:
            root = parse(handle.read())
        for library in root.find("library"):
            for cell in library.find("cell"):
                name = cell.args[0]
                if name in seen or cell.find("bus"):
                    continue
                seen.add(name)
                prims, module = cell_model(cell)
                chunks.extend(prims)
                chunks.append(module)
                count += 1
    chunks.append("`endcelldefine")
    with open(args.output, "w") as handle:
        handle.write("\n\n".join(chunks) + "\n")
    print("%d cell models written to %s" % (count, args.output))


if __name__ == "__main__":
    sys.exit(main())
