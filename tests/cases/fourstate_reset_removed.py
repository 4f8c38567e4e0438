#!/usr/bin/env python3
import os
import shutil
import sys

# Bad inputs for the four-state benches: run-time copies of the RTL, each with
# one reset removed. The copies live under build/ only.
CASES = {
    # The intake's accept register keeps its power-up X.
    "intake": ("icm_intake.sv", "      accept_valid   <= 1'b0;\n", ""),
    # The return queue's clock gate no longer opens in reset, so its pointers never see it.
    "gate": ("icm_return_queue.sv", "    .enable    (enqueue | dequeue | ~rst_n),\n", "    .enable    (enqueue | dequeue),\n"),
}

case, target = sys.argv[1:3]
victim, removed, replacement = CASES[case]

if os.path.exists(target):
    shutil.rmtree(target)
shutil.copytree("rtl", target)
path = os.path.join(target, victim)
lines = open(path).readlines()
if lines.count(removed) != 1:
    sys.exit(f"bad case: expected one line '{removed.strip()}' in {victim}, found {lines.count(removed)}")
lines[lines.index(removed)] = replacement
open(path, "w").writelines(lines)
print(f"bad case {case}: {path} without the reset in '{removed.strip()}'")
