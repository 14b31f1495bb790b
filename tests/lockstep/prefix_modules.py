#!/usr/bin/env python3
"""Copy a set of RTL files with every module that they define renamed by a prefix."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    texts = {}
    for path in args.files:
        try:
            texts[path] = path.read_text()
        except OSError as error:
            sys.exit(f"FAIL cannot read {path}: {error.strerror}")

    names = sorted({name for text in texts.values() for name in MODULE.findall(text)}, key=len, reverse=True)
    if not names:
        sys.exit("FAIL no module is defined in " + " ".join(str(path) for path in args.files))
    clashes = [name for name in names if name.startswith(args.prefix)]
    if clashes:
        sys.exit(f"FAIL modules already start with {args.prefix}: {' '.join(clashes)}")
    if len({path.name for path in texts}) != len(texts):
        sys.exit("FAIL two files of the same name would land on one copy")

    # whole words only, so instance and signal names that contain a module name stay as they are
    word = re.compile(r"(?<![A-Za-z0-9_$])(" + "|".join(re.escape(name) for name in names) + r")(?![A-Za-z0-9_$])")
    args.out.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        (args.out / path.name).write_text(word.sub(lambda match: args.prefix + match.group(1), text))
    print(f"{len(texts)} files, {len(names)} modules renamed with {args.prefix} into {args.out}")


if __name__ == "__main__":
    main()
