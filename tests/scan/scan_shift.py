#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

KIT_LIBS = "platforms/asap7/lib/NLDM"
LIB_FILES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
             "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]
OWN_MODELS = ["tests/fourstate/icm_fourstate_pkg.sv", "tests/fourstate/icg_cell_model.sv", "macros/fakeregfile_64x64.v"]
SNAPSHOTS = 32
EXTRA_CYCLES = 64
RESULT = {}


def stop(level, text):
    verdict = f"scan shift {level}: FAIL {text}"
    if "out" in RESULT:
        os.makedirs(os.path.dirname(RESULT["out"]), exist_ok=True)
        with open(RESULT["out"], "w") as handle:
            handle.write(verdict + "\n")
    sys.exit(verdict)


def run(level, command, log, timeout=1800):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(level, f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        stop(level, f"{command[0]} stopped with status {result.returncode}, see {log}")


def read_chains(level, path):
    if not os.path.exists(path):
        stop(level, f"chain list {path} is missing")
    chains = []
    for number, line in enumerate(open(path), 1):
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) inversions (\d+)\s*", line)
        member = re.fullmatch(r"  (\S+)\s*", line)
        if header:
            index, port_in, port_out, length, inversions = map(int, header.groups())
            chains.append({"index": index, "in": port_in, "out": port_out, "length": length,
                           "inversions": inversions, "flops": []})
        elif member and chains:
            chains[-1]["flops"].append(member.group(1).replace("\\", ""))
        else:
            stop(level, f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not chains:
        stop(level, f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            stop(level, f"chain {chain['index']} lists {len(chain['flops'])} flops under length {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--stage", default="6_dpl", help="database of the level to write the netlist from")
    parser.add_argument("--netlist", help="a netlist to simulate in place of the one written from the database")
    parser.add_argument("--stubs", help="port stubs of hardened blocks for --netlist")
    parser.add_argument("--build", default=None, help="build folder of the database (default build/LEVEL)")
    parser.add_argument("--chains", default=None, help="chain list (default scan_chains.txt in the build folder)")
    parser.add_argument("--work", default=None)
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    level = args.level
    build = args.build or os.path.join("build", level)
    name = os.path.basename(os.path.normpath(build))
    written = os.path.join("build/checks/scan", name)
    work = args.work or written
    os.makedirs(work, exist_ok=True)
    start = time.time()

    # A stale verdict must never outlive a run that stops early.
    out = args.out or os.path.join("build/checks", f"scan_shift_{name}.txt")
    if os.path.exists(out):
        os.remove(out)
    RESULT["out"] = out

    chains = read_chains(level, args.chains or os.path.join(build, "scan_chains.txt"))

    # NETLIST
    stubs = args.stubs or os.path.join(written, "block_stubs.v")
    if args.netlist:
        netlist = args.netlist
        if not os.path.exists(stubs):
            stop(level, f"{stubs} is missing, tests/scan/write_netlist.py writes it with the netlist")
    else:
        database = os.path.join(build, f"{args.stage}.odb")
        if not os.path.exists(database):
            stop(level, f"{database} is missing")
        os.makedirs(written, exist_ok=True)
        netlist = os.path.join(written, f"{args.stage}.v")
        run(level, ["openroad", "-no_init", "-no_splash", "-threads", "1", "-python", "-exit",
                    "tests/scan/write_netlist.py", database, netlist, stubs], os.path.join(work, "netlist.log"))
    if not os.path.exists(netlist):
        stop(level, f"netlist {netlist} is missing")

    text = open(netlist).read()
    declared = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.MULTILINE)
    if declared is None:
        stop(level, f"{netlist} declares no scan_in bus")
    ports = int(declared.group(1)) + 1
    for chain in chains:
        if chain["in"] >= ports or chain["out"] >= ports:
            stop(level, f"chain {chain['index']} names scan port {max(chain['in'], chain['out'])} of {ports}")

    # Every scan flop of the netlist must be on a listed chain.
    placed = set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", text, re.MULTILINE))
    listed = {name for chain in chains for name in chain["flops"]}
    if len(listed) != sum(chain["length"] for chain in chains):
        stop(level, "the chain list names a flop twice")
    if placed != listed:
        stop(level, f"{len(placed - listed)} scan flops of the netlist are on no listed chain, "
                    f"{len(listed - placed)} listed flops are not in the netlist")
    del text

    # CELL MODELS
    # Functions come from the kit's Liberty. The clock gate's statetable is not
    # read there, so its model is the project's own.
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        stop(level, "FLOW_HOME is not set")
    libs = [os.path.join(flow_home, KIT_LIBS, "asap7sc7p5t_" + name.format(vt=vt))
            for vt in ("RVT", "LVT", "SLVT") for name in LIB_FILES]
    missing = [lib for lib in libs if not os.path.exists(lib)]
    if missing:
        stop(level, f"missing Liberty {missing[0]}")
    cells = os.path.join(work, "cells.v")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty -ignore_miss_func {lib}\n")
        handle.write(f"write_verilog -noattr {cells}\n")
    run(level, ["yosys", "-q", "-s", script], os.path.join(work, "cells.log"))

    # PATTERNS
    # Each chain gets its own random stream, so a chain that is wired into
    # another one's tail shows up even when their lengths are equal.
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    streams = {}
    for chain in chains:
        generator = random.Random(1000 + chain["index"])
        streams[chain["index"]] = [generator.randint(0, 1) for _ in range(cycles)]
    with open(os.path.join(work, "patterns.txt"), "w") as handle:
        for t in range(cycles):
            bits = ["0"] * ports
            for chain in chains:
                bits[ports - 1 - chain["in"]] = str(streams[chain["index"]][t])
            handle.write("".join(bits) + "\n")

    # BENCH
    bench = os.path.join(work, "scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write(f"module scan_tb;\n\n  reg clk = 1'b0;\n  reg [{ports - 1}:0] scan_in;\n"
                     f"  wire [{ports - 1}:0] scan_out;\n  reg [{ports - 1}:0] pattern [0:{cycles - 1}];\n"
                     f"  integer result;\n\n")
        handle.write(f"  {level} dut (.clk(clk), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));\n\n")
        handle.write(f"  always #50 clk = ~clk;\n\n  initial begin\n"
                     f"    $readmemb(\"{work}/patterns.txt\", pattern);\n"
                     f"    result = $fopen(\"{work}/shift.txt\", \"w\");\n"
                     f"    for (int t = 0; t < {cycles}; t++) begin\n"
                     f"      scan_in = pattern[t];\n      @(posedge clk);\n      @(negedge clk);\n"
                     f"      $fwrite(result, \"out %0d %b\\n\", t, scan_out);\n"
                     f"      if (t >= {cycles - SNAPSHOTS}) begin\n")
        # The flops are read at the snapshots only, because taps that follow them slow the shift.
        for chain in chains:
            taps = ", ".join(f"dut.\\{name} .QN" for name in reversed(chain["flops"]))
            handle.write(f"        $fwrite(result, \"flops %0d {chain['index']} %b\\n\", t, {{{taps}}});\n")
        handle.write("      end\n    end\n    $fwrite(result, \"end\\n\");\n    $fclose(result);\n    $finish;\n"
                     "  end\n\nendmodule\n")

    # SIMULATION
    image = os.path.join(work, "scan.vvp")
    models = OWN_MODELS + [cells, stubs]
    missing = [name for name in models if not os.path.exists(name)]
    if missing:
        stop(level, f"missing model {missing[0]}")
    prepared = time.time()
    run(level, ["iverilog", "-g2012", "-o", image, "-s", "scan_tb"] + models + [netlist, bench],
        os.path.join(work, "compile.log"))
    compiled = time.time()
    shift_file = os.path.join(work, "shift.txt")
    if os.path.exists(shift_file):
        os.remove(shift_file)
    run(level, ["vvp", "-n", image], os.path.join(work, "run.log"))
    simulated = time.time()

    # CHECK
    # Flop k of a chain (0 next to scan_in) holds after cycle t the bit shifted in
    # at cycle t-k, inverted k+1 times, because every SDFH drives QN only.
    outputs = {}
    flops = {}
    finished = False
    for number, line in enumerate(open(shift_file) if os.path.exists(shift_file) else [], 1):
        words = line.split()
        if words[:1] == ["out"] and len(words) == 3 and len(words[2]) == ports:
            outputs[int(words[1])] = words[2]
        elif words[:1] == ["flops"] and len(words) == 4:
            flops[(int(words[1]), int(words[2]))] = words[3]
        elif words == ["end"]:
            finished = True
        else:
            stop(level, f"{shift_file}:{number}: cannot read '{line.rstrip()[:80]}'")
    if not finished or len(outputs) != cycles:
        stop(level, f"the simulation wrote {len(outputs)} of {cycles} cycles, see {work}/run.log")

    report = []
    failures = 0
    for chain in chains:
        index, length, stream = chain["index"], chain["length"], streams[chain["index"]]
        odd = chain["inversions"] % 2
        if chain["inversions"] != length:
            report.append(f"chain {index}: the list gives {chain['inversions']} inversions for {length} SDFH flops")
            failures += 1
        seen = [outputs[t][ports - 1 - chain["out"]] for t in range(cycles)]
        expected = [str(stream[t - length + 1] ^ odd) for t in range(length - 1, cycles)]
        wrong = [t for t, bit in zip(range(length - 1, cycles), expected) if seen[t] != bit]

        # Delay and polarity that explain scan_out, for the report.
        measured = "none"
        for delay in range(1, cycles - 16):
            for polarity in (0, 1):
                if all(seen[t] == str(stream[t - delay + 1] ^ polarity) for t in range(delay - 1, cycles)):
                    measured = f"{delay} flops, {'inverted' if polarity else 'true'}"
                    break
            if measured != "none":
                break

        misplaced = []
        for t in range(cycles - SNAPSHOTS, cycles):
            values = flops.get((t, index))
            if values is None or len(values) != length:
                stop(level, f"no flop values of chain {index} at cycle {t}")
            for k in range(length):
                if values[length - 1 - k] != str(stream[t - k] ^ ((k + 1) % 2)):
                    misplaced.append(k)
        misplaced = sorted(set(misplaced))

        verdict = "PASS" if not wrong and not misplaced else "FAIL"
        failures += verdict == "FAIL"
        report.append(f"chain {index} scan_in[{chain['in']}] -> scan_out[{chain['out']}] listed {length} flops, "
                      f"scan_out matches {measured}, {len(wrong)} wrong output cycles, "
                      f"{len(misplaced)} flops out of place: {verdict}")
        for k in misplaced[:5]:
            report.append(f"  position {k} {chain['flops'][k]} does not hold its bit")

    elapsed = f"{time.time() - start:.0f} s (compile {compiled - prepared:.0f} s, shift {simulated - compiled:.0f} s)"
    verdict = f"scan shift {level} {os.path.relpath(netlist)}: {'PASS' if failures == 0 else 'FAIL'} " \
              f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, {cycles} cycles, {elapsed}"
    report.append(verdict)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
