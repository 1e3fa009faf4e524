"""Summary of flow/signoff.sh: the signoff command's verdicts and the project's own checks.

A failed own check is open when signoff/pending or tb/pending has a row 'NAME reason' (a key
without a colon, which the signoff command leaves to the project);
any other failure fails the summary.
"""
import json
import sys
from pathlib import Path


def pending_rows(paths):
    rows = {}
    for path in paths:
        p = Path(path)
        if not p.exists():
            continue
        for line in p.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def main(results, tile_report, top_report, *pending_files):
    rows = pending_rows(pending_files)
    status = "PASS"
    print("signoff command")
    for name, path in (("rxeq_tile", tile_report), ("rxeq_top", top_report)):
        p = Path(path)
        verdict = json.loads(p.read_text()).get("verdict", "none") if p.exists() else "no report"
        print(f"  {name:10s} {verdict}")
        if verdict == "OPEN" and status == "PASS":
            status = "OPEN"
        elif verdict != "PASS" and verdict != "OPEN":
            status = "FAIL"
    print("own checks")
    lines = Path(results).read_text().splitlines()
    if not lines:
        print("  no check ran")
        status = "FAIL"
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("PASS", "FAIL"):
            print(f"  unreadable result line: {line}")
            status = "FAIL"
            continue
        name, result, seconds, log = fields
        if name.startswith("signoff_"):
            continue
        note = ""
        if result == "FAIL":
            if name in rows:
                note = f"open: {rows[name]}"
                status = "FAIL" if status == "FAIL" else "OPEN"
            else:
                note = "not listed as pending"
                status = "FAIL"
        print(f"  {name:16s} {result}  {seconds:>5s} s  {log}  {note}")
    print(f"SIGNOFF SUMMARY {status}")
    return 0 if status in ("PASS", "OPEN") else 1


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: signoff_summary.py RESULTS TILE_REPORT TOP_REPORT [PENDING...]")
    sys.exit(main(*sys.argv[1:]))
