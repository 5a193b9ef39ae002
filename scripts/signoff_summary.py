#!/usr/bin/env python3

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="what the sign-off command printed")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--include", action="append", default=[], metavar="TITLE=PATH",
                    help="a report printed whole after the checks")
parser.add_argument("checks", nargs="+", metavar="KEY=PATH", help="an own check and its files without suffix")
options = parser.parse_args()

# PENDING ROWS
# Rows whose key has no colon are our own checks.
pending = set()
for line in open(options.pending):
    words = line.split()
    if words and not line.startswith("#") and ":" not in words[0]:
        pending.add(words[0])

# SIGN-OFF VERDICT
verdict = "no verdict line"
if os.path.exists(options.log):
    lines = [line.strip() for line in open(options.log) if line.startswith("SIGNOFF ")]
    if lines:
        verdict = lines[-1]
signed = re.match(r"SIGNOFF (PASS|OPEN)\b", verdict) is not None

# OWN CHECKS
# A check passes when its .pass file exists. A failed one is pending when its key, or every key that its
# report's FAULT lines name, stands in the pending list. A failure without FAULT lines is a crash.
rows = []
failed = 0
for entry in options.checks:
    key, path = entry.split("=", 1)
    report = next((path + suffix for suffix in (".rpt", ".log") if os.path.exists(path + suffix)), None)
    text = open(report).read() if report else ""
    faults = re.findall(r"FAULT (.*)", text)
    verdicts = re.findall(r"^[A-Z][A-Z ]* (?:PASS|FAIL)\b.*$", text, re.M)
    lines = [line for line in text.splitlines() if line.strip()]
    if os.path.exists(path + ".pass"):
        targets = [line for line in lines if "target" in line]
        state, note = "pass", (verdicts or targets[:1] or lines or [""])[-1]
    elif key in pending:
        state, note = "pending", faults[0] if faults else "listed in " + options.pending
    elif faults and all(re.match(r"(\w+):", fault) and re.match(r"(\w+):", fault).group(1) in pending for fault in faults):
        state, note = "pending", faults[0]
    else:
        state = "FAIL"
        failures = [line for line in lines if "FAIL" in line]
        note = faults[0] if faults else failures[0] if failures else "no verdict, see " + (report or path)
        failed += 1
    rows.append((key, state, note))

print("dmr_top sign-off summary")
print()
print(f"sign-off    {verdict}")
print(f"            from {options.log}")
print()
for key, state, note in rows:
    print(f"{key:<24} {state:<8} {note[:86]}")
print()
passed = sum(1 for row in rows if row[1] == "pass")
waiting = sum(1 for row in rows if row[1] == "pending")
print(f"own checks  {passed} passed, {waiting} pending, {failed} failed")
for entry in options.include:
    title, path = entry.split("=", 1)
    print()
    print(title)
    if os.path.exists(path):
        for line in open(path):
            print("    " + line.rstrip())
    else:
        print(f"    no report {path}")
if options.include:
    print()
ok = signed and failed == 0
print("RESULT PASS" if ok else "RESULT FAIL: " + ", ".join(
    ([] if signed else ["the sign-off verdict is not PASS or OPEN"]) + ([f"{failed} own checks failed"] if failed else [])))
sys.exit(0 if ok else 1)
