"""Copy one configuration's rows of a sign-off record into another record."""
import csv
import sys

name, source, target = sys.argv[1:4]
with open(source, newline="") as file:
    new_rows = [row for row in csv.reader(file) if row and row[0] == name]
if not new_rows:
    sys.exit(f"{source} has no rows for {name}")
with open(target, newline="") as file:
    rows = list(csv.reader(file))
header, kept = rows[0], [row for row in rows[1:] if row and row[0] != name]
if header != ["name", "figure", "value"]:
    sys.exit(f"{target}: unexpected header {header}")
with open(target, "w", newline="") as file:
    csv.writer(file, lineterminator="\n").writerows([header] + sorted(kept + new_rows, key=lambda row: row[0]))
print(f"{target}: {len(new_rows)} rows of {name}")
