#!/usr/bin/env python3
"""Copy one configuration's rows of a sign-off figures file (runs/signoff.csv: name,figure,value) into another.

    merge_figures.py SOURCE TARGET NAME

The rows of TARGET named NAME are replaced by those of SOURCE named NAME; every other row of TARGET stays as
it is, so that two sign-off runs that record at the same time keep each other's figures. Fails if SOURCE has
no row for NAME or either file lacks the header.
"""
import csv
import sys

HEADER = ["name", "figure", "value"]


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        sys.exit(f"merge_figures: {path} does not start with the header {','.join(HEADER)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3:
            sys.exit(f"merge_figures: {path} line {number} has {len(row)} fields, not 3")
    return rows[1:]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, name = sys.argv[1:]
    new_rows = [row for row in read(source) if row[0] == name]
    if not new_rows:
        sys.exit(f"merge_figures: {source} has no figure for {name}")
    kept = [row for row in read(target) if row[0] != name]
    rows = sorted(kept + new_rows, key=lambda row: (row[0], row[1]))
    with open(target, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(HEADER)
        writer.writerows(rows)
    print(f"merge_figures: {len(new_rows)} figures of {name} from {source} into {target}")


if __name__ == "__main__":
    main()
