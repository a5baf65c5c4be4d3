#!/usr/bin/env python3
"""The RTL files that a top module needs: rtl_files.py TOP FILE .."""
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package)\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", re.M)
IMPORT = re.compile(r"\b(\w+)::")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main(argv):
    top, paths = argv[1], argv[2:]
    defined, uses, packages = {}, {}, set()
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        for kind, name in DECLARATION.findall(text):
            defined[name] = path
            if kind == "package":
                packages.add(path)
        uses[path] = set(INSTANCE.findall(text)) | set(IMPORT.findall(text))
    if top not in defined:
        sys.exit(f"rtl_files.py: no module {top}")
    needed, queue = set(), [defined[top]]
    while queue:
        path = queue.pop()
        if path in needed:
            continue
        needed.add(path)
        queue.extend(defined[name] for name in uses[path] if name in defined)
    # packages first, then the rest in the order given
    first = [path for path in paths if path in needed and path in packages]
    print(" ".join(first + [path for path in paths if path in needed and path not in packages]))


if __name__ == "__main__":
    main(sys.argv)
