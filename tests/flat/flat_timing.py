import argparse
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")
KIT_LIBS = {"SS": "SLOW_LIBS", "FF": "FAST_LIBS"}
VIEW_ROLES = {"SS": "slow", "FF": "fast"}

# The kit's clock gates give their falling arc a condition that holds once SE
# or ENA is set by case analysis, and the timer then drops the default arc, so
# no rising edge passes the gate in shift mode. Run-time copies of the
# Liberty files drop that condition.
GATE_CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')

parser = argparse.ArgumentParser()
parser.add_argument("--block-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--block-parasitics", required=True, help="folder with CORNER.spef")
parser.add_argument("--top-parasitics", required=True, help="folder with CORNER.spef")
parser.add_argument("--block-views", required=True, help="Liberty view with ROLE for slow or fast")
parser.add_argument("--sdc", default="constraints/icm_quadrant.sdc")
parser.add_argument("--top", default="icm_quadrant")
parser.add_argument("--block", default="icm_slice")
parser.add_argument("--instances", default="u_slice_ne u_slice_nw u_slice_se u_slice_sw")
parser.add_argument("--sram-cell", default="fakeregfile_64x64")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="SS FF")
parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
parser.add_argument("--dry-run", action="store_true", help="no parasitics; never a pass")
parser.add_argument("--no-views", action="store_true", help="leave out the comparison with the partition's views")
parser.add_argument("--clock-offset", type=float, default=40.0,
                    help="most a partition's mean flop clock arrival may differ from the top's, ps")
parser.add_argument("--paths", type=int, default=10)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--out", default="build/flat")
parser.add_argument("--name", default="flat_timing")
args = parser.parse_args()

if args.jobs * args.threads > 4:
    sys.exit("flat_timing: jobs times threads must stay at 4 or less")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
summary_path = out / f"{args.name}.txt"
details_path = out / f"{args.name}_details.txt"
for stale in (summary_path, details_path):
    stale.unlink(missing_ok=True)
modes = args.modes.split()
corners = args.corners.split()
instances = sorted(args.instances.split())
problems = []
started = time.time()


def number(text):
    return None if text in ("none", "INF", "-INF") else float(text)


def show(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def finish(lines, details, verdict, code):
    summary_path.write_text("\n".join(lines + [verdict]) + "\n")
    details_path.write_text("\n".join(details) + "\n")
    print("\n".join(lines + [verdict]))
    print(f"flat_timing: details in {details_path}")
    sys.exit(code)


# INPUTS
needed = {"block netlist": Path(args.block_netlist), "top netlist": Path(args.top_netlist), "SDC": Path(args.sdc)}
spefs = {}
for corner in corners:
    if corner not in KIT_LIBS:
        sys.exit(f"flat_timing: unknown corner {corner}")
    if not args.dry_run:
        spefs[corner] = (Path(args.block_parasitics) / f"{corner}.spef", Path(args.top_parasitics) / f"{corner}.spef")
        needed[f"block SPEF {corner}"], needed[f"top SPEF {corner}"] = spefs[corner]
    if not args.no_views:
        needed[f"block view {corner}"] = Path(args.block_views.replace("ROLE", VIEW_ROLES[corner]))
    libs = os.environ.get(KIT_LIBS[corner], "").split()
    if not libs:
        problems.append(f"{KIT_LIBS[corner]} is not set")
    for lib in libs:
        needed[f"library {Path(lib).name}"] = Path(lib)
missing = [f"{what} {path}" for what, path in needed.items() if not path.is_file()]
if missing or problems:
    finish([f"# {args.name}: inputs missing"], missing + problems,
           f"FLAT TIMING FAIL: {len(missing) + len(problems)} inputs missing, first {(missing + problems)[0]}", 1)

# A SPEF names its design in its header. One of another level would only show
# later as nets that are not found.
for corner, (block_spef, top_spef) in spefs.items():
    for spef, design in ((block_spef, args.block), (top_spef, args.top)):
        with open(spef, errors="replace") as handle:
            head = handle.read(4000)
        found = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        if not found:
            problems.append(f"{spef} has no *DESIGN line")
        elif found.group(1) != design:
            problems.append(f"{spef} is of design {found.group(1)}, not {design}")

estimated = [str(path.parent) for pair in spefs.values() for path in pair if (path.parent / "estimated.txt").is_file()]
kind = []
if args.dry_run:
    kind.append("DRY-RUN without parasitics")
if estimated:
    kind.append("parasitics estimated from placement")
if args.clocks == "ideal":
    kind.append("ideal clocks")

# LIBERTY COPIES
libraries = {}
for corner in corners:
    mended = []
    for lib in os.environ[KIT_LIBS[corner]].split():
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt", errors="replace") as handle:
            text = handle.read()
        text, count = GATE_CONDITION.subn(r"\1", text)
        if count:
            copy = out / "liberty" / Path(lib).name.removesuffix(".gz")
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text)
            lib = str(copy)
        mended.append(lib)
    libraries[corner] = mended


# SESSIONS
def session(view, mode, corner):
    folder = out / "sessions" / f"{view}_{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    block_spef, top_spef = spefs.get(corner, ("", ""))
    environment = dict(os.environ, FLAT_DIR=str(folder), FLAT_VIEW=view, FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_CLOCKS=args.clocks, FLAT_LIBS=" ".join(libraries[corner]), FLAT_PATHS=str(args.paths),
                       FLAT_BLOCK_NETLIST=args.block_netlist, FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_BLOCK_SPEF=str(block_spef), FLAT_TOP_SPEF=str(top_spef), FLAT_SDC=args.sdc,
                       FLAT_TOP=args.top, FLAT_BLOCK=args.block, FLAT_SRAM_CELL=args.sram_cell,
                       FLAT_BLOCK_LIB=args.block_views.replace("ROLE", VIEW_ROLES[corner]))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    begun = time.time()
    with open(folder / "sta.log", "w") as log:
        try:
            code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return folder, code, time.time() - begun


# The flat sessions take longest, so they start first.
runs = [(view, mode, corner) for view in (["flat"] if args.no_views else ["flat", "views"])
        for mode in modes for corner in corners]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = dict(zip(runs, pool.map(lambda key: session(*key), runs)))


# REPORTS
def parse(view, mode, corner):
    folder, code, seconds = results[(view, mode, corner)]
    label = f"{view} {mode} {corner}"
    found = {"seconds": seconds, "folder": folder, "boundary": {}, "crossing": {"max": [], "min": []},
             "clock": {}, "clock_missing": {}, "unloaded": set(), "instances": []}
    if code != 0:
        problems.append(f"{label}: sta ended with {code}, see {folder / 'sta.log'}")
        return None
    try:
        slack = (folder / "slack.rpt").read_text()
        for side, key in (("max", "setup"), ("min", "hold")):
            found[f"{key}_wns"] = number(re.search(rf"^worst slack {side} (\S+)$", slack, re.M).group(1))
            found[f"{key}_tns"] = number(re.search(rf"^tns {side} (\S+)$", slack, re.M).group(1))
        if found["setup_wns"] is None or found["hold_wns"] is None:
            problems.append(f"{label}: no timed path")
        annotation = (folder / "annotation.rpt").read_text()
        found["unannotated"] = int(re.search(r"^Found (\d+) unannotated drivers\.$", annotation, re.M).group(1))
        found["partial"] = int(re.search(r"^Found (\d+) partially unannotated drivers\.$", annotation, re.M).group(1))
        check = (folder / "check_setup.rpt").read_text()
        counts = {}
        for what in ("unclocked register/latch pin", "unconstrained endpoint"):
            hit = re.search(rf"^Warning: There (?:is|are) (\d+) {re.escape(what)}s?\.$", check, re.M)
            counts[what] = int(hit.group(1)) if hit else 0
        leftover = [line for line in check.splitlines()
                    if line.startswith("Warning:") and not re.search("unclocked register|unconstrained endpoint", line)]
        found["unclocked"] = counts["unclocked register/latch pin"]
        found["unconstrained"] = counts["unconstrained endpoint"]
        found["check_other"] = leftover
        facts = (folder / "facts.txt").read_text().splitlines()
        if not facts or facts[-1] != "DONE":
            raise ValueError("facts.txt did not end")
        for line in facts:
            word, _, rest = line.partition(" ")
            fields = rest.split()
            if word == "INSTANCE":
                found["instances"].append(fields[0])
            elif word == "UNLOADED":
                found["unloaded"].add(fields[0])
            elif word == "FAILING":
                found[f"failing_{fields[0]}"] = int(fields[1])
            elif word == "BOUNDARY":
                found["boundary"][fields[0]] = (fields[1], number(fields[2]), number(fields[3]))
            elif word == "BOUNDARY_PINS":
                found["boundary_pins"] = int(fields[0])
            elif word == "CROSSING":
                found["crossing"][fields[0]].append((float(fields[1]), fields[2], fields[3],
                                                     fields[4] if len(fields) > 4 else ""))
            elif word == "CLOCK":
                found["clock"][(fields[0], fields[1])] = (int(fields[2]), *map(float, fields[3:7]))
            elif word == "CLOCK_MISSING":
                found["clock_missing"][(fields[0], fields[1])] = int(fields[2])
            elif word not in ("SESSION", "CROSSING_COUNT", "DONE"):
                raise ValueError(f"unknown line {line}")
        for key in ("failing_max", "failing_min", "boundary_pins"):
            if key not in found:
                raise ValueError(f"facts.txt has no {key}")
    except (OSError, AttributeError, ValueError, IndexError) as error:
        problems.append(f"{label}: report not parsed ({error}), see {folder}")
        return None
    return found


summary = [f"# Flat timing of {args.top} with {args.block} at {' '.join(instances)}, times in ps",
           f"# block {args.block_netlist}, top {args.top_netlist}",
           f"# parasitics {'none' if args.dry_run else args.block_parasitics + ', ' + args.top_parasitics}",
           f"# clocks {args.clocks}"]
if kind:
    summary.append(f"# NOT A SIGN-OFF RUN: {', '.join(kind)}")
summary.append("# mode corner setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold views_setup views_hold "
               "clock_min clock_max skew unannotated unclocked unconstrained verdict")
details = []
for mode in modes:
    for corner in corners:
        flat = parse("flat", mode, corner)
        views = None if args.no_views else parse("views", mode, corner)
        label = f"{mode} {corner}"
        if flat is None or (views is None and not args.no_views):
            summary.append(f"{mode} {corner} report missing FAIL")
            continue
        misses = []

        # Slack
        if flat["setup_wns"] is not None and flat["setup_wns"] < 0:
            misses.append(f"setup {flat['setup_wns']:.1f}")
        if flat["hold_wns"] is not None and flat["hold_wns"] < 0:
            misses.append(f"hold {flat['hold_wns']:.1f}")

        # Links and parasitics
        if sorted(flat["instances"]) != instances:
            misses.append(f"instances {' '.join(sorted(flat['instances']))}")
        unannotated = flat["unannotated"] - len(flat["unloaded"])
        if not args.dry_run and (unannotated or flat["partial"]):
            misses.append(f"{unannotated} unannotated and {flat['partial']} partly annotated drivers")
        if flat["unclocked"] or flat["unconstrained"]:
            misses.append(f"{flat['unclocked']} unclocked registers, {flat['unconstrained']} unconstrained endpoints")
        misses.extend(f"check_setup: {line}" for line in flat["check_other"])
        if not flat.get("boundary_pins"):
            misses.append("no boundary pin found")
        if not flat["crossing"]["max"] or not flat["crossing"]["min"]:
            misses.append("no timed path crosses the boundary")

        # Clock arrival
        clock_low = clock_high = None
        if args.clocks == "propagated":
            for instance in instances:
                for sink in ("flop", "sram"):
                    if (instance, sink) not in flat["clock"]:
                        misses.append(f"no clock at the {sink}s of {instance}")
            if ("top", "flop") not in flat["clock"]:
                misses.append("no clock at the top's flops")
            for key, count in flat["clock_missing"].items():
                misses.append(f"{count} {key[1]} clock pins of {key[0]} without arrival")
            if flat["clock"]:
                clock_low = min(value[2] for value in flat["clock"].values())
                clock_high = max(value[3] for value in flat["clock"].values())

            # The top's tree is built to keep each partition's mean flop arrival near its own.
            if ("top", "flop") in flat["clock"]:
                top_mean = flat["clock"][("top", "flop")][4]
                for instance in instances:
                    if (instance, "flop") in flat["clock"]:
                        offset = flat["clock"][(instance, "flop")][4] - top_mean
                        if abs(offset) > args.clock_offset:
                            misses.append(f"clock offset of {instance} {offset:+.1f} ps, limit {args.clock_offset:.0f}")

        cross = {side: min((path[0] for path in flat["crossing"][side]), default=None) for side in ("max", "min")}
        view_cross = {side: None if views is None else min((path[0] for path in views["crossing"][side]), default=None)
                      for side in ("max", "min")}
        verdict = "FAIL" if misses else ("NOT-SIGNOFF" if kind else "PASS")
        problems.extend(f"{label}: {miss}" for miss in misses)
        summary.append(" ".join([
            mode, corner, show(flat["setup_wns"]), show(flat["setup_tns"]), show(flat["hold_wns"]),
            show(flat["hold_tns"]), show(cross["max"]), show(cross["min"]), show(view_cross["max"]),
            show(view_cross["min"]), show(clock_low), show(clock_high),
            show(None if clock_low is None else clock_high - clock_low),
            "n/a" if args.dry_run else str(unannotated + flat["partial"]), str(flat["unclocked"]),
            str(flat["unconstrained"]), verdict]))

        # Details
        details.append(f"== {mode} {corner} ({flat['seconds']:.0f} s flat"
                       + ("" if views is None else f", {views['seconds']:.0f} s views") + ")")
        details.append(f"failing endpoints: setup {flat['failing_max']}, hold {flat['failing_min']}")
        if flat["unloaded"]:
            unloaded = sorted(flat["unloaded"])
            details.append(f"{len(unloaded)} drivers without a load, not annotated: {' '.join(unloaded[:8])}"
                           + (" ..." if len(unloaded) > 8 else ""))
        if flat["clock"]:
            details.append("clock arrival (rise): level, sinks, count, earliest, latest min, latest max, spread, "
                           "latest mean")
            for (level, sink), (count, early, low, high, mean) in sorted(flat["clock"].items()):
                details.append(f"  {level:<11} {sink:<5} {count:6d} {early:8.1f} {low:8.1f} {high:8.1f} "
                               f"{high - low:7.1f} {mean:8.1f}")
            if ("top", "flop") in flat["clock"]:
                top_mean = flat["clock"][("top", "flop")][4]
                offsets = [f"{instance} {flat['clock'][(instance, 'flop')][4] - top_mean:+.1f}" for instance in instances
                           if (instance, "flop") in flat["clock"]]
                details.append(f"mean flop arrival less the top's: {', '.join(offsets)}")
        if views is not None:
            details.append(f"top alone through the {args.block} views: setup {show(views['setup_wns'])} "
                           f"(TNS {show(views['setup_tns'])}), hold {show(views['hold_wns'])} "
                           f"(TNS {show(views['hold_tns'])})")
        for side, check in (("max", "setup"), ("min", "hold")):
            details.append(f"worst {check} paths across the boundary: flat slack, views slack at the pin, pin, start, end")
            for slack, start, end, through in flat["crossing"][side]:
                pins = through.split(",") if through else []
                at_pin = [views["boundary"][pin][1 if side == "max" else 2] for pin in pins
                          if views is not None and pin in views["boundary"]]
                view_slack = min((value for value in at_pin if value is not None), default=None)
                details.append(f"  {slack:8.1f} {show(view_slack):>8} {through or '-'} {start} -> {end}")
        if views is not None:
            details.append("boundary pins, views slack less flat slack (positive: the views read better than flat)")
            for index, check in ((1, "setup"), (2, "hold")):
                pairs = []
                for pin, (direction, *slacks) in flat["boundary"].items():
                    other = views["boundary"].get(pin)
                    if other and slacks[index - 1] is not None and other[index] is not None:
                        pairs.append((other[index] - slacks[index - 1], pin, direction, slacks[index - 1], other[index]))
                if not pairs:
                    details.append(f"  {check}: no pin timed in both views")
                    problems.append(f"{label}: no boundary pin timed in both views for {check}")
                    continue
                hidden = [pair for pair in pairs if pair[3] < 0 <= pair[4]]
                for direction in ("input", "output"):
                    chosen = [pair[0] for pair in pairs if pair[2] == direction]
                    if chosen:
                        details.append(f"  {check} {direction}s: {len(chosen)} pins, difference min {min(chosen):.1f}, "
                                       f"mean {sum(chosen) / len(chosen):.1f}, max {max(chosen):.1f}")
                details.append(f"  {check}: {len(hidden)} pins fail flat and pass in the views")
                for difference, pin, direction, flat_slack, view_slack in sorted(pairs, key=lambda pair: pair[3])[:5]:
                    details.append(f"    {pin} {direction}: flat {flat_slack:.1f}, views {view_slack:.1f}, "
                                   f"difference {difference:.1f}")

elapsed = time.time() - started
details.append(f"run time {elapsed:.0f} s with {args.jobs} sessions of {args.threads} threads")
details.extend(f"MISS {problem}" for problem in problems)
if problems:
    finish(summary, details, f"FLAT TIMING FAIL: {problems[0]}" + (f" (and {len(problems) - 1} more)"
                                                                     if len(problems) > 1 else ""), 1)
if kind:
    finish(summary, details, f"FLAT TIMING NOT A SIGN-OFF RUN: {', '.join(kind)}", 2)
finish(summary, details, "FLAT TIMING PASS", 0)
