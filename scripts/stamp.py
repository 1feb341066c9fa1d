#!/usr/bin/env python3
"""Input stamp for a flow stage."""

import hashlib
import os
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    # Name each input relative to the checkout, so that another checkout of the same content matches
    for name in sorted(set(os.path.relpath(name) for name in sys.argv[2:])):
        path = pathlib.Path(name)
        digest.update(name.encode())
        digest.update(path.read_bytes() if path.is_file() else b"<missing>")
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only on a change, so that make sees content, not dates
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
