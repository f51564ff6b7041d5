#!/usr/bin/env python3
"""Write mutated copies of rtl/ for the surviving mutants, outside the repository."""
import argparse
import shutil
import sys
from pathlib import Path

# name, file, line, original text, mutated text
MUTANTS = [
    ("hold_full", "chunk_buffer.sv", 62,
     "to_hold[bank] = write_take[bank] && (hold_full[bank] || read_hit[bank]);",
     "to_hold[bank] = write_take[bank] && (((bank == 2) ? !hold_full[bank] : hold_full[bank]) || read_hit[bank]);"),
    ("item_new", "chunk_parser.sv", 736,
     "assign out_push = walk_go & item_new;",
     "assign out_push = walk_go & 1'b1;"),
    ("next_write", "tsn_window.sv", 590,
     "pick_w3[b] <= w2_live && next_write",
     "pick_w3[b] <= w2_live && 1'b1"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, type=Path, help="the unchanged rtl folder")
    parser.add_argument("--out", required=True, type=Path, help="one rtl copy per mutant is written below it")
    args = parser.parse_args()

    repo = args.rtl.resolve().parent
    if args.out.resolve().is_relative_to(repo):
        sys.exit(f"mutate.py: {args.out} lies inside the repository")

    for name, file, line, original, mutated in MUTANTS:
        target = args.out / name
        if target.exists():
            shutil.rmtree(target)
        shutil.copytree(args.rtl, target)
        path = target / file
        lines = path.read_text().split("\n")
        text = lines[line - 1]
        if text.count(original) != 1:
            sys.exit(f"mutate.py: {file}:{line} does not hold '{original}' exactly once")
        lines[line - 1] = text.replace(original, mutated)
        path.write_text("\n".join(lines))
        print(f"{name}: {path}:{line}: {lines[line - 1].strip()}")


if __name__ == "__main__":
    main()
