#!/usr/bin/env python3
"""Stamp of a flow stage's inputs, rewritten only when their content changes."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", default="", help="settings that the stage depends on")
    arguments = parser.parse_args()

    digest = hashlib.sha256(arguments.text.encode())
    for path in arguments.inputs:
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest.update(str(path).encode())
        with path.open("rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
    line = digest.hexdigest() + "\n"

    # make compares dates, and a fresh checkout dates every source anew while build/ keeps the databases, so the
    # stamp keeps its date while the hash holds.

    if arguments.stamp.is_file() and arguments.stamp.read_text() == line:
        return
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(line)
    print(f"stamp: {arguments.stamp} changed")


if __name__ == "__main__":
    main()
