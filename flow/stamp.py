#!/usr/bin/env python3
"""Rewrite a stage's input key only when the content of its inputs changes.

Usage: stamp.py KEY [--value TEXT]... FILE...
"""
import hashlib
import pathlib
import sys


def main(argv):
    key_path = pathlib.Path(argv[1])
    digest = hashlib.sha256()
    arguments = iter(argv[2:])
    for argument in arguments:
        if argument == "--value":
            digest.update(b"value\0" + next(arguments).encode() + b"\0")
            continue
        path = pathlib.Path(argument)
        if not path.is_file():
            sys.exit(f"stamp: input {argument} is missing")
        digest.update(b"file\0" + argument.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)

    # Make compares the key's date with the stage's output, so the key is only written when the
    # digest differs, never because an input was merely touched.
    key = digest.hexdigest() + "\n"
    if not key_path.exists() or key_path.read_text() != key:
        key_path.parent.mkdir(parents=True, exist_ok=True)
        key_path.write_text(key)


if __name__ == "__main__":
    main(sys.argv)
