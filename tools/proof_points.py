#!/usr/bin/env python3
import json
import sys

# compare points that an eqcheck report of a failed proof names as different, one a line; a report
# of any other outcome (proved, undecided, a crash) gives none and fails, so a loop on it stops
report_path, points_path = sys.argv[1:3]
with open(report_path) as handle:
    report = json.load(handle)
differences = report.get('comparison', {}).get('differences', [])
if report.get('verdict') != 'NOT-EQUIVALENT' or not differences:
    sys.exit('proof_points: %s gives verdict %s and %d differences' %
             (report_path, report.get('verdict'), len(differences)))
known = set()
try:
    with open(points_path) as handle:
        known = set(line.strip() for line in handle if line.strip())
except FileNotFoundError:
    pass
points = sorted(set(entry['golden'] for entry in differences) - known)
if not points:
    sys.exit('proof_points: every point that the proof names was already forced')
with open(points_path, 'a') as handle:
    for point in points:
        handle.write(point + '\n')
print('proof_points: %d new points, %d in all' % (len(points), len(points) + len(known)))
