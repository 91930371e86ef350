#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    words = sys.argv[1:]
    if "--" not in words or not words or words[0].startswith("--"):
        sys.exit("usage: stamp.py STAMP [--inputs FILE..] [--outputs FILE..] -- COMMAND..")
    split = words.index("--")
    command = words[split + 1:]
    lists = {"--inputs": [], "--outputs": []}
    current = None
    for word in words[1:split]:
        if word in lists:
            current = lists[word]
        elif current is None:
            sys.exit(f"stamp: unexpected {word}")
        else:
            current.append(word)
    arguments = argparse.Namespace(stamp=words[0], inputs=lists["--inputs"], outputs=lists["--outputs"])

    if not command:
        sys.exit("stamp: no command")

    stamp = Path(arguments.stamp)
    wanted = digest(arguments.inputs, command)
    outputs_there = all(Path(name).exists() for name in arguments.outputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and outputs_there:
        print(f"stamp: {stamp} is up to date")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [name for name in arguments.outputs if not Path(name).exists()]
    if missing:
        print(f"stamp: the command left no {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
