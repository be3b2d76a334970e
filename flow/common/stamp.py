#!/usr/bin/env python3
"""Run a build step only when the content of its inputs has changed.

usage: stamp.py STAMP [INPUT ...] -- COMMAND

The stamp holds a hash of the inputs' names and contents and of the command.
It is written after the command succeeds, so a failed step runs again.
"""
import hashlib
import os
import subprocess
import sys


def digest(inputs, command):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for name in inputs:
        hasher.update(b"\0" + name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    arguments = sys.argv[1:]
    split = arguments.index("--")
    stamp, inputs = arguments[0], arguments[1:split]
    command = " ".join(arguments[split + 1:])
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")
    key = digest(inputs, command)
    if os.path.isfile(stamp) and open(stamp).read().strip() == key:
        print(f"{stamp}: up to date")
        return
    if os.path.exists(stamp):
        os.remove(stamp)
    status = subprocess.call(command, shell=True)
    if status:
        sys.exit(status)
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")


main()
