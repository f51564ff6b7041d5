#!/usr/bin/env python3
"""The SDC must set no clock-path transition limit, which no own check covers."""

import argparse
import glob
import sys


def fail(message):
    print(f"FAIL clock slew: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="*", help="SDC files (default: constraints/*.sdc)")
    args = parser.parse_args()
    files = args.sdc or sorted(glob.glob("constraints/*.sdc"))
    if not files:
        fail("no SDC file found")

    found = []
    for path in files:
        try:
            with open(path) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            fail(f"cannot read {path}: {error}")

        # Join continued lines and drop comments before matching.
        command = ""
        start = 0
        for number, line in enumerate(lines, 1):
            if not command:
                start = number
            command += line
            if command.endswith("\\"):
                command = command[:-1] + " "
                continue
            text = command.split("#", 1)[0] if command.lstrip().startswith("#") else command
            command = ""
            for part in text.split(";"):
                words = part.split()
                # Tcl accepts any unique prefix of an option.
                if words and words[0] == "set_max_transition" and any(
                        len(word) > 1 and "-clock_path".startswith(word) for word in words[1:]):
                    found.append(f"{path} line {start}")

    if found:
        fail(f"set_max_transition -clock_path in {', '.join(found)}, so a clock-pin slew check is now required")
    print(f"PASS clock slew: no set_max_transition -clock_path in {len(files)} SDC files, "
          "so no clock-pin slew check is needed")


if __name__ == "__main__":
    main()
