#!/usr/bin/env python3
# Global route overflow check

import argparse
import re
import sys

LINE = re.compile(r"^route overflow: (.+): (\d+) tracks on (\d+) gcell edges$")


def fail(text):
    print(f"check_overflow: FAIL, {text}")
    sys.exit(1)


def route_lines(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = []
    for line in text.splitlines():
        if not line.startswith("route overflow:"):
            continue
        match = LINE.match(line.strip())
        if not match:
            fail(f"{path}: unreadable line '{line.strip()}'")
        found.append((match.group(1), int(match.group(2)), int(match.group(3))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--judge", nargs=2, action="append", required=True, metavar=("LOG", "LABEL"),
                        help="a stage's log and the label of its route before detailed routing")
    args = parser.parse_args()

    failures = []
    for path, label in args.judge:
        routes = route_lines(path)
        if not routes:
            fail(f"{path} holds no route overflow line")

        # List every route of the stage
        for name, tracks, edges in routes:
            print(f"check_overflow: {path}: {name}: {tracks} tracks on {edges} gcell edges")

        # Judge the route that detailed routing takes up
        judged = [route for route in routes if route[0] == label]
        if len(judged) != 1:
            fail(f"{path} holds {len(judged)} lines for '{label}', not one")
        name, tracks, edges = judged[0]
        if tracks or edges:
            failures.append(f"{path}: '{label}' leaves {tracks} tracks of overflow on {edges} gcell edges")

    if failures:
        fail("; ".join(failures))
    print("check_overflow: PASS, " + ", ".join(f"'{label}' leaves no overflow" for _, label in args.judge))


if __name__ == "__main__":
    main()
