import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
cut = commands.add_parser("cut-clock", help="open the clock input of the partition's first clock gate")
cut.add_argument("netlist")
cut.add_argument("out")
swap = commands.add_parser("wrong-spef", help="give the partition the top's SPEF under its own name")
swap.add_argument("top_parasitics")
swap.add_argument("out")
drop = commands.add_parser("drop-net", help="leave one net out of the partition's SPEF")
drop.add_argument("parasitics")
drop.add_argument("out")
slow = commands.add_parser("slow-clock", help="raise the resistance of the partition's clock input net")
slow.add_argument("parasitics")
slow.add_argument("out")
args = parser.parse_args()
out = Path(args.out)

# CUT CLOCK
if args.command == "cut-clock":
    text = Path(args.netlist).read_text()
    gate = re.search(r"^\s*(ICG\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not gate:
        raise SystemExit(f"{args.netlist} holds no clock gate")
    pins, count = re.subn(r"\.CLK\(\s*[^)]*?\s*\)", ".CLK()", gate.group(3))
    if count != 1:
        raise SystemExit(f"clock gate {gate.group(2)} has {count} CLK connections")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:gate.start(3)] + pins + text[gate.end(3):])
    print(f"cut the clock of {gate.group(1)} {gate.group(2)}")

# WRONG SPEF
if args.command == "wrong-spef":
    out.mkdir(parents=True, exist_ok=True)
    for spef in sorted(Path(args.top_parasitics).glob("*.spef")):
        shutil.copyfile(spef, out / spef.name)
        print(f"{out / spef.name} is the top's {spef.name}")

# DROPPED NET
# The first net with a resistor is left out of every corner's file.
if args.command == "drop-net":
    out.mkdir(parents=True, exist_ok=True)
    for spef in sorted(Path(args.parasitics).glob("*.spef")):
        text = spef.read_text()
        net = re.search(r"^\*D_NET (\S+) .*?^\*END\s*$", text, re.M | re.S)
        if not net or "*RES" not in net.group(0):
            raise SystemExit(f"{spef} has no net to drop")
        (out / spef.name).write_text(text[:net.start()] + text[net.end():])
        print(f"{out / spef.name} lacks net {net.group(1)}")

# SLOW CLOCK
# Every resistor of the partition's clk net, in every corner's file, grows
# 2000 times, which delays all of the partition's clock sinks.
if args.command == "slow-clock":
    out.mkdir(parents=True, exist_ok=True)
    for spef in sorted(Path(args.parasitics).glob("*.spef")):
        text = spef.read_text()
        mapped = re.search(r"^(\*\d+) clk$", text, re.M)
        name = re.escape(mapped.group(1)) if mapped else "clk"
        net = re.search(rf"^\*D_NET {name} .*?^\*END\s*$", text, re.M | re.S)
        if not net or "*RES" not in net.group(0):
            raise SystemExit(f"{spef} has no clk net with resistors")
        head, _, resistors = net.group(0).partition("*RES")
        scaled, count = re.subn(r"^(\d+ \S+ \S+ )(\S+)",
                                lambda line: f"{line.group(1)}{float(line.group(2)) * 2000:g}", resistors, flags=re.M)
        (out / spef.name).write_text(text[:net.start()] + head + "*RES" + scaled + text[net.end():])
        print(f"{out / spef.name}: {count} resistors of clk scaled by 2000")
