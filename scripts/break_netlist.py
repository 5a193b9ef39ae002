#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="A deliberately broken copy of a netlist, to see a check fail")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--tie", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "VALUE"),
                    help="connect an instance pin to a constant such as 1'b0 or 1'bx")
parser.add_argument("--bypass", action="append", default=[], metavar="GATE",
                    help="clock the loads of a clock gate from the gate's own clock input")
options = parser.parse_args()

text = open(options.netlist).read()


def statement(instance):
    """Start and end of an instance's statement, found by its plain or escaped name."""
    escaped = "\\" + instance + " "
    for name in (escaped, instance):
        match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
        if match:
            return match.start(), text.index(");", match.end()) + 2
    sys.exit("break_netlist: no instance " + instance)


def connection(instance, pin):
    start, end = statement(instance)
    match = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit("break_netlist: %s has no pin %s" % (instance, pin))
    return start + match.start(1), start + match.end(1), match.group(1).strip()


for instance, pin, value in options.tie:
    low, high, net = connection(instance, pin)
    text = text[:low] + value + text[high:]
    print("break_netlist: %s/%s was on %s, now %s" % (instance, pin, net, value))

for gate in options.bypass:
    _, _, clock = connection(gate, "CLK")
    _, _, gated = connection(gate, "GCLK")
    pattern = re.compile(r"\.CLK\(" + re.escape(gated) + r"\s*\)")
    text, count = pattern.subn(".CLK(" + clock + ")", text)
    print("break_netlist: %d clock pins moved from %s to %s" % (count, gated, clock))

open(options.output, "w").write(text)
