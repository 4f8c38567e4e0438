#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, variables, command):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        if os.path.isdir(path):
            names = sorted(os.path.join(root, name) for root, _, files in os.walk(path) for name in files)
        else:
            names = [path]
        for name in names:
            if not os.path.exists(name):
                sys.exit(f"stage: missing input {name}")
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    for name in variables:
        total.update(f"{name}={os.environ.get(name, '')}\0".encode())
    total.update("\0".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stamps = os.path.join(args.dir, "stamps")
    logs = os.path.join(args.dir, "logs")
    os.makedirs(stamps, exist_ok=True)
    os.makedirs(logs, exist_ok=True)
    stamp = os.path.join(stamps, args.name + ".sha256")
    outputs = [os.path.join(args.dir, name) for name in args.outputs]

    wanted = digest(args.inputs, args.vars, command)
    if os.path.exists(stamp) and all(os.path.exists(name) for name in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: up to date")
                return 0

    # A failed or interrupted run must never look current.
    if os.path.exists(stamp):
        os.remove(stamp)
    for name in outputs:
        if os.path.exists(name):
            os.remove(name)

    log = os.path.join(logs, args.name + ".log")
    print(f"{args.name}: running, log in {log}")
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            handle.flush()
        status = process.wait()
    elapsed = time.monotonic() - start
    with open(os.path.join(logs, args.name + ".seconds"), "w") as handle:
        handle.write(f"{elapsed:.1f}\n")

    missing = [name for name in outputs if not os.path.exists(name)]
    if status != 0 or missing:
        with open(log) as handle:
            tail = handle.readlines()[-25:]
        sys.stdout.write("".join(tail))
        print(f"{args.name}: FAILED (exit {status}{', missing ' + ' '.join(missing) if missing else ''})")
        return 1

    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
