import re
import sys

sections = {}
current = None
for line in open(sys.argv[1]):
    match = re.match(r"=== CHECK (\w+)", line)
    if match:
        current = match.group(1)
        sections[current] = []
    elif current:
        sections[current].append(line.rstrip())

failures = []
for name in ("sdc", "constrained", "macros", "supply", "end"):
    if name not in sections:
        failures.append(f"{name}: the check did not run")
for line in sections.get("sdc", []):
    if re.search(r"\[(WARNING|ERROR) STA|^Error|^Warning", line):
        failures.append(f"sdc: {line}")
for line in sections.get("constrained", []):
    if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line):
        failures.append(f"constrained: {line}")
    if re.match(r"\S+\s+.*\(unconstrained\)|^Path Group: unconstrained", line):
        failures.append(f"constrained: {line}")
for line in sections.get("macros", []) + sections.get("supply", []):
    if line.startswith("FAIL") or re.search(r"\[ERROR|\[WARNING (DPL|PSM)", line):
        failures.append(line)

for failure in failures[:40]:
    print(f"CI FAIL {failure}")
if failures:
    print(f"CI FAIL: {len(failures)} findings")
    sys.exit(1)
print("CI PASS: constraints, endpoints, macros and supplies")
