#!/usr/bin/env python3
"""Write a stamp file holding the hash of some files and values, only when it changes.

Make targets that depend on the stamp are then rebuilt when the content of their
inputs changes, and not when a file is merely touched or copied.
"""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- VALUE ...]")
    stamp = Path(sys.argv[1])
    words = sys.argv[2:]
    files, values = (words[:words.index("--")], words[words.index("--") + 1:]) if "--" in words else (words, [])
    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    for value in values:
        lines.append(f"value  {value}")
    text = "\n".join(lines) + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
