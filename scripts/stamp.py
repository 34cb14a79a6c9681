#!/usr/bin/env python3
"""Content hash of a stage's inputs; the stamp file is rewritten only when the hash changes."""

import hashlib
import os
import sys


def add_file(digest, path):
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as data:
        digest.update(data.read())


def main():
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for word in sys.argv[2:]:
        if word.startswith("text:"):
            digest.update(word.encode() + b"\0")
        elif os.path.isdir(word):
            for folder, _, files in sorted(os.walk(word)):
                for name in sorted(files):
                    add_file(digest, os.path.join(folder, name))
        elif os.path.isfile(word):
            add_file(digest, word)
        else:
            sys.exit(f"stamp: no input {word}")
    text = digest.hexdigest() + "\n"
    old = open(stamp).read() if os.path.exists(stamp) else ""
    if text != old:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
