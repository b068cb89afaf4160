#!/usr/bin/env python3
# Bump feed points in the sign-off configuration

import argparse
import pathlib
import sys

BEGIN = "# Bump feed points: written by scripts/power_sources.py from the power grid stage"
END = "# End of the bump feed points"


def splice(config_text, points_text):
    lines = config_text.splitlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        raise ValueError("the configuration needs exactly one pair of feed point markers")
    begin = lines.index(BEGIN)
    end = lines.index(END)
    if end < begin:
        raise ValueError("the feed point markers are out of order")
    body = [line for line in points_text.splitlines() if line and not line.startswith("#")]
    if not any(line.startswith("sources.VDD") for line in body) or \
            not any(line.startswith("sources.VSS") for line in body):
        raise ValueError("the feed points lack VDD or VSS")
    return "\n".join(lines[:begin + 1] + body + lines[end:]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Copy the power grid's bump feed points into a sign-off configuration.")
    parser.add_argument("points", help="feed points written by the power grid stage")
    parser.add_argument("config", help="sign-off configuration with the feed point markers")
    parser.add_argument("--check", action="store_true", help="only report whether the configuration is up to date")
    arguments = parser.parse_args()

    points = pathlib.Path(arguments.points)
    config = pathlib.Path(arguments.config)
    try:
        updated = splice(config.read_text(), points.read_text())
    except (OSError, ValueError) as error:
        print(f"power sources: {error}", file=sys.stderr)
        return 2

    count = updated.count('["')
    if updated == config.read_text():
        print(f"power sources: {config} is up to date ({count} feed points)")
        return 0
    if arguments.check:
        print(f"power sources: {config} differs from {points}", file=sys.stderr)
        return 1
    config.write_text(updated)
    print(f"power sources: wrote {count} feed points to {config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
