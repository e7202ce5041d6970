"""Compare the timing of the released views with the sign-off figures.

Each row file holds one line, level,mode,corner,setup_ps,hold_ps,period_ps,
written by scripts/handoff_timing.tcl. The sign-off run of each level keeps
report.json in SIGNOFF/LEVEL/, whose figures give the worst setup and hold
slack of every mode and corner. The report must be of the layout that stands
in the build: every input that it lists must still have the checksum that it
gives. A row passes when both of its figures lie within the tolerance of the
sign-off figures. A missing or unreadable row, report or figure fails.
"""
import argparse
import hashlib
import json
import os
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"handoff_compare: FAIL: {message}")
    return 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(folder, level, reports):
    if level in reports:
        return reports[level]
    path = os.path.join(folder, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        reports[level] = None
        print(f"handoff_compare: FAIL: {path} cannot be read: {error}")
        return None
    stale = [name for name, digest in report.get("inputs", {}).items()
             if not os.path.exists(name) or sha256(name) != digest]
    if not report.get("inputs") or stale:
        reports[level] = None
        print(f"handoff_compare: FAIL: {path} is not of this build: {', '.join(stale) or 'it lists no inputs'}")
        return None
    reports[level] = report
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--table")
    parser.add_argument("rows", nargs="+")
    args = parser.parse_args()

    reports = {}
    failures = 0
    lines = [f"{'Level':10} {'Mode':6} {'Corner':6} {'Setup':>9} {'sign-off':>9} {'Hold':>9} {'sign-off':>9}"]
    for row in args.rows:
        try:
            with open(row) as handle:
                fields = handle.read().strip().split(",")
            level, mode, corner = fields[:3]
            setup, hold = float(fields[3]), float(fields[4])
            if len(fields) != 6 or corner not in CORNERS:
                raise ValueError("expected level,mode,corner,setup_ps,hold_ps,period_ps")
        except (OSError, ValueError, IndexError) as error:
            failures += fail(f"{row} cannot be read: {error}")
            continue
        report = load_report(args.signoff, level, reports)
        if report is None:
            failures += 1
            continue
        name = CORNERS[corner]
        measured = {"setup": setup, "hold": hold}
        signed = {}
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{name}_ns"
            if key not in report.get("figures", {}):
                failures += fail(f"the sign-off report of {level} gives no {key}")
                continue
            signed[check] = report["figures"][key] * 1000.0
            gap = measured[check] - signed[check]
            if abs(gap) > args.tolerance:
                failures += fail(f"{level} {mode} {name} {check} slack {measured[check]:.2f} ps, "
                                 f"where sign-off gives {signed[check]:.2f} ps ({gap:+.2f} ps, "
                                 f"tolerance {args.tolerance} ps)")
            else:
                print(f"handoff_compare: pass: {level} {mode} {name} {check} slack {measured[check]:.2f} ps, "
                      f"sign-off {signed[check]:.2f} ps ({gap:+.2f} ps)")
        lines.append(f"{level:10} {mode:6} {name:6} {setup:9.2f} {signed.get('setup', float('nan')):9.2f} "
                     f"{hold:9.2f} {signed.get('hold', float('nan')):9.2f}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"handoff_compare: FAIL: {failures} figures differ from sign-off or could not be read")
        return 1
    print(f"handoff_compare: pass: {len(args.rows)} sessions give the sign-off figures within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
