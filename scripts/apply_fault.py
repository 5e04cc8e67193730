#!/usr/bin/env python3
"""Puts one fault into a copy of a source file: replaces the one place where BEFORE stands with AFTER.

Fails when BEFORE stands nowhere or more than once, so that a fault list that no longer
matches the sources can't pass as a fault that the bench caught.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file", help="source file, changed in place")
    parser.add_argument("before", help="text that stands exactly once in the file")
    parser.add_argument("after", help="text that takes its place")
    args = parser.parse_args()
    with open(args.file) as handle:
        text = handle.read()
    count = text.count(args.before)
    if count != 1:
        print(f"error: {args.file}: '{args.before}' stands {count} times, expected once", file=sys.stderr)
        return 1
    with open(args.file, "w") as handle:
        handle.write(text.replace(args.before, args.after))
    return 0


if __name__ == "__main__":
    sys.exit(main())
