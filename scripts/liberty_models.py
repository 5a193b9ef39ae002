#!/usr/bin/env python3
import argparse
import re
import sys


# LIBERTY READER
def spans(text, kind):
    """Yields (argument, start, body start, end) of every group of the given kind, outermost first."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip(), match.start(), match.end(), index
        position = index


def groups(text, kind):
    """Yields (argument, body) of every group of the given kind."""
    for argument, _, body, end in spans(text, kind):
        yield argument, text[body:end - 1]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def own_level(body):
    """The body with every nested group cut out."""
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def read_cells(path, wanted):
    text = open(path).read()
    cells = {}
    for name, body in groups(text, "cell"):
        if name not in wanted:
            continue
        # The scan flops repeat their pins in a test_cell group.
        for _, start, _, end in reversed(list(spans(body, "test_cell"))):
            body = body[:start] + body[end:]
        cell = {"pins": [], "ff": [], "latch": None, "gating": attribute(own_level(body), "clock_gating_integrated_cell")}
        for pin, pin_body in groups(body, "pin"):
            flat = own_level(pin_body)
            cell["pins"].append({
                "name": pin,
                "direction": attribute(flat, "direction"),
                "function": attribute(flat, "function") or attribute(flat, "state_function"),
                "clock": attribute(flat, "clock_gate_clock_pin") == "true",
            })
        for state, ff_body in groups(body, "ff"):
            cell["ff"].append({
                "state": [part.strip() for part in state.split(",")],
                "clocked_on": attribute(ff_body, "clocked_on"),
                "next_state": attribute(ff_body, "next_state"),
                "clear": attribute(ff_body, "clear"),
                "preset": attribute(ff_body, "preset"),
            })
        for state, latch_body in groups(body, "latch"):
            cell["latch"] = {
                "state": [part.strip() for part in state.split(",")],
                "enable": attribute(latch_body, "enable"),
                "data_in": attribute(latch_body, "data_in"),
                "clear": attribute(latch_body, "clear"),
                "preset": attribute(latch_body, "preset"),
            }
        cells[name] = cell
    return cells


# BOOLEAN FUNCTIONS
# Liberty writes NOT as a leading ! or a trailing ', XOR as ^, AND as *, & or a space, and OR as + or |,
# binding in that order.
def to_verilog(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def join(terms, operator):
        return terms[0] if len(terms) == 1 else "(" + (" %s " % operator).join(terms) + ")"

    def primary():
        token = take()
        if token == "!":
            return "~" + primary()
        if token == "(":
            result = disjunction()
            take()
        elif token in ("0", "1"):
            result = "1'b" + token
        else:
            result = token
        while peek() == "'":
            take()
            result = "~" + result
        return result

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return join(terms, "^")

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return join(terms, "&")

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return join(terms, "|")

    return disjunction()


def edge_of(expression):
    """posedge/negedge and signal of a single-pin clock or asynchronous control."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*('?)\s*", expression)
    if not match:
        raise ValueError("unsupported control expression " + expression)
    inverted = bool(match.group(1)) != bool(match.group(3))
    return ("negedge" if inverted else "posedge"), match.group(2), ("!" if inverted else "") + match.group(2)


# MODELS
def model(name, cell, delay):
    pins = cell["pins"]
    ports = [pin for pin in pins if pin["direction"] in ("input", "output")]
    lines = ["module %s (%s);" % (name, ", ".join(pin["name"] for pin in ports))]
    for pin in ports:
        lines.append("  %s %s;" % (pin["direction"], pin["name"]))
    after = "#%s " % delay if delay else ""
    for ff in cell["ff"]:
        state, complement = ff["state"]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (complement, state))
        clock_edge, clock, _ = edge_of(ff["clocked_on"])
        sensitivity = ["%s %s" % (clock_edge, clock)]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if ff[kind]:
                edge, signal, active = edge_of(ff[kind])
                sensitivity.append("%s %s" % (edge, signal))
                branches.append((active, value))
        lines.append("  always @(%s)" % " or ".join(sensitivity))
        keyword = "if"
        for active, value in branches:
            lines.append("    %s (%s) %s <= %s%s;" % (keyword, active, state, after, value))
            keyword = "else if"
        prefix = "    else " if branches else "    "
        lines.append("%s%s <= %s%s;" % (prefix, state, after, to_verilog(ff["next_state"])))
    if cell["latch"]:
        latch = cell["latch"]
        state, complement = latch["state"]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (complement, state))
        lines.append("  always @*")
        keyword = "if"
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if latch[kind]:
                lines.append("    %s (%s) %s = %s;" % (keyword, to_verilog(latch[kind]), state, value))
                keyword = "else if"
        lines.append("    %s (%s) %s = %s;" % (keyword, to_verilog(latch["enable"]), state, to_verilog(latch["data_in"])))
    if cell["gating"]:
        # A precontrol gate latches the OR of its enables while the clock is low (the statetable's rows).
        if cell["gating"] != "latch_posedge_precontrol":
            raise ValueError("%s: unsupported gating cell %s" % (name, cell["gating"]))
        clock = [pin["name"] for pin in ports if pin["clock"]][0]
        enables = [pin["name"] for pin in ports if pin["direction"] == "input" and pin["name"] != clock]
        internal = [pin["name"] for pin in pins if pin["direction"] == "internal"][0]
        lines.append("  reg %s;" % internal)
        lines.append("  always @(%s or %s)" % (clock, " or ".join(enables)))
        lines.append("    if (!%s) %s = %s;" % (clock, internal, " | ".join(enables)))
    for pin in ports:
        if pin["direction"] == "output":
            if not pin["function"]:
                raise ValueError("%s: output %s has no function" % (name, pin["name"]))
            lines.append("  assign %s = %s;" % (pin["name"], to_verilog(pin["function"])))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Verilog models of the Liberty cells that netlists use")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--delay", default="", help="delay of every register update, in the bench's time unit")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    used = set()
    for netlist in options.netlists:
        used.update(re.findall(r"^\s*(sg13g2_[A-Za-z0-9_]+)\s", open(netlist).read(), re.M))
    cells = read_cells(options.liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        sys.exit("liberty_models: not in the library: " + " ".join(missing))

    with open(options.output, "w") as stream:
        for name in sorted(cells):
            stream.write(model(name, cells[name], options.delay))
    print("liberty_models: %d cells written to %s" % (len(cells), options.output))


if __name__ == "__main__":
    main()
