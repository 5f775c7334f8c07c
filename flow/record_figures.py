import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
parser.add_argument("--table", default="runs/signoff.csv")
args = parser.parse_args()

report = json.load(open(args.report))
name = report["name"]
figures = report.get("figures") or {}
if not figures:
    sys.exit(f"record_figures: {args.report} holds no figures")
# the figures that the table already keeps for this name, or every figure of a name that is new
rows = [row for row in csv.reader(open(args.table))]
header, rows = rows[0], rows[1:]
kept = [row[1] for row in rows if row[0] == name]
rows = [row for row in rows if row[0] != name]
for figure in kept or sorted(figures):
    value = figures.get(figure)
    if value is None:
        sys.exit(f"record_figures: the run has no figure {figure}")
    if isinstance(value, (int, float)) and not isinstance(value, bool):
        rows.append([name, figure, f"{value:.6g}"])
rows.sort(key=lambda row: (row[0], row[1]))
with open(args.table, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
print(f"record_figures: {sum(row[0] == name for row in rows)} figures of {name}")
