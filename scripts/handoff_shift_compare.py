"""Compare the shift-mode views, read back port by port, with sign-off."""
import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Rows of scripts/handoff_shift_view.tcl: a header line with the level,
# corner, counts and reference pin, then name,direction,setup_ps,hold_ps with
# the port delays counted from the clock edge
def read_view(path):
    with open(path) as handle:
        header = handle.readline().split()
        lines = [line.strip() for line in handle if line.strip()]
    fields = dict(zip(header[4::2], header[5::2]))
    if len(header) < 14 or header[0] != "#" or header[2] not in CORNERS:
        raise Unreadable(f"{path} has no header line")
    ports = {}
    for line in lines:
        name, direction, setup, hold = line.split(",")
        if direction not in ("input", "output"):
            raise Unreadable(f"{path}: {line}")
        ports[name] = (direction, None if setup == "none" else float(setup),
                       None if hold == "none" else float(hold))
    return header[1], header[2], header[3], fields, ports


# The report must be of the layout in ROOT: every input that it lists must
# still have its checksum there.
def check_report(folder, level, root, corner):
    path = os.path.join(folder, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path} cannot be read: {error}")
    inputs = report.get("inputs", {})
    stale = [name for name, digest in inputs.items()
             if not os.path.exists(os.path.join(root, name)) or sha256(os.path.join(root, name)) != digest]
    if not inputs or stale:
        raise Unreadable(f"{path} is not of the layout in {root}: {', '.join(stale) or 'it lists no inputs'}")
    figures = report.get("figures", {})
    keys = [f"setup_slack_shift_{corner}_ns", f"hold_slack_shift_{corner}_ns", f"clock_arrival_clk_shift_{corner}_ns"]
    if any(key not in figures for key in keys):
        raise Unreadable(f"{path} gives no {' or '.join(keys)}")
    return [figures[key] for key in keys[:2]], figures[keys[2]] * 1000.0


# Sign-off's shift-mode timing of one corner: sta.tsv holds the worst slack
# of every endpoint with its startpoint, and the mean of the early and late
# clock arrival at the reference pin. A port's figure is the slack at the
# output, or the worst slack of the endpoints whose worst path starts at the
# input.
def read_signoff(folder, level, corner, worst):
    run = os.path.join(folder, level, "timing", "shift", corner)
    ends = {"max": {}, "min": {}}
    starts = {"max": {}, "min": {}}
    inputs, outputs = set(), set()
    sinks, reference, period, found = {}, None, None, {}
    path = os.path.join(run, "sta.tsv")
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "slack":
                    side, _, is_port, slack, end, start = fields[1:7]
                    slack = float(slack) * 1000.0
                    if is_port == "1":
                        ends[side][end] = (slack, start)
                    if start not in starts[side] or slack < starts[side][start][0]:
                        starts[side][start] = (slack, end)
                elif kind == "port" and fields[2] == "input":
                    inputs.add(fields[1])
                elif kind == "port" and fields[2] == "output":
                    outputs.add(fields[1])
                elif kind == "reference":
                    reference = fields[2]
                elif kind == "sink":
                    sinks[fields[2]] = float(fields[3]) * 1000.0
                elif kind == "clock" and fields[1] == "clk":
                    period = float(fields[2]) * 1000.0
                elif kind == "worst":
                    found[fields[1]] = float(fields[2])
    except (OSError, ValueError, IndexError) as error:
        raise Unreadable(f"{path} cannot be read: {error}")
    if reference is None or reference not in sinks or period is None:
        raise Unreadable(f"{path} gives no reference pin, its mean clock arrival or the period of clk")
    if any(side not in found or abs(found[side] - figure) > 1e-6 for side, figure in zip(("max", "min"), worst)):
        raise Unreadable(f"{path} gives worst slacks {found}, where its report gives {worst}")

    # Late arrival at the reference pin, from the reported paths that pass it
    # The early one is twice the mean less the late one, which hold.rpt
    # confirms where it shows the pin.
    arrivals = {}
    for name in ("setup.rpt", "hold.rpt"):
        try:
            with open(os.path.join(run, name)) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{os.path.join(run, name)} cannot be read: {error}")
        arrivals[name] = {round(float(time) * 1000.0 % period, 1) for time in
                          re.findall(r"\s(-?\d+\.\d+) \^ " + re.escape(reference) + r" \(", text)}
    if len(arrivals["setup.rpt"]) != 1:
        raise Unreadable(f"{run}/setup.rpt shows {len(arrivals['setup.rpt'])} late arrivals at {reference}, where one was expected")
    late = arrivals["setup.rpt"].pop()
    early = 2.0 * sinks[reference] - late
    for shown in arrivals["hold.rpt"]:
        if abs(shown - early) > 0.15:
            raise Unreadable(f"{run}/hold.rpt shows {reference} at {shown:.1f} ps early, where the mean gives {early:.2f} ps")

    # Each port's worst slack
    figures = {}
    for name in outputs:
        figures[name] = ("output", ends["max"].get(name), ends["min"].get(name))
    for name in inputs:
        if name in starts["max"] or name in starts["min"]:
            figures[name] = ("input", starts["max"].get(name), starts["min"].get(name))
    return reference, late, early, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--share", action="append", required=True, help="LEVEL=FRACTION of the mean clock arrival")
    parser.add_argument("--table")
    parser.add_argument("rows", nargs="+")
    args = parser.parse_args()
    shares = dict((level, float(value)) for level, value in (item.split("=") for item in args.share))

    failures = 0
    lines = [f"{'View':24} {'Arcs':>5} {'Checks':>6} {'Ports':>5} {'Setup gap':>10} {'Hold gap':>10} "
             f"{'Tolerance':>9}  Worst port"]
    for row in args.rows:
        try:
            level, corner, view, fields, ports = read_view(row)
            name = CORNERS[corner]
            if level not in shares:
                raise Unreadable(f"no share of the clock arrival is given for {level}")
            worst, arrival = check_report(args.signoff, level, args.root, name)
            reference, late, early, signed = read_signoff(args.signoff, level, name, worst)
        except (OSError, ValueError, Unreadable) as error:
            print(f"handoff_shift_compare: FAIL: {row}: {error}")
            failures += 1
            continue
        tolerance = round(shares[level] * arrival, 1)
        if fields.get("reference") != reference:
            print(f"handoff_shift_compare: FAIL: {view} was read with the reference pin {fields.get('reference')}, "
                  f"where sign-off at {name} names {reference}")
            failures += 1
            continue
        print(f"handoff_shift_compare: {view}: reference {reference} at {late:.1f} ps late, {early:.2f} ps early; "
              f"tolerance {tolerance:g} ps, {shares[level]:.0%} of the mean clock arrival {arrival:.1f} ps")

        # Count the port delays from the reference pin
        # An input launches from the pin's arrival, late for setup and early
        # for hold, and an output is captured at it.
        own = {}
        for port, (direction, setup, hold) in ports.items():
            if direction == "output":
                own[port] = (direction, None if setup is None else setup + late, None if hold is None else hold - early)
            else:
                own[port] = (direction, None if setup is None else setup - late, None if hold is None else hold + early)

        gaps = {"setup": (0.0, ""), "hold": (0.0, "")}
        misses = 0
        for port in sorted(set(own) | set(signed)):
            for index, check in ((1, "setup"), (2, "hold")):
                mine = own[port][index] if port in own else None
                theirs = signed[port][index] if port in signed else None
                if mine is None and theirs is None:
                    continue
                if mine is None or theirs is None:
                    print(f"handoff_shift_compare: FAIL: {view} {port} {check}: "
                          f"{'the view' if mine is None else 'sign-off'} has no figure")
                    misses += 1
                    continue
                gap = mine - theirs[0]
                if abs(gap) > abs(gaps[check][0]):
                    gaps[check] = (gap, port)
                if abs(gap) > tolerance:
                    print(f"handoff_shift_compare: FAIL: {view} {port} {check} slack {mine:.2f} ps, where sign-off "
                          f"gives {theirs[0]:.2f} ps ({gap:+.2f} ps, tolerance {tolerance:g} ps)")
                    misses += 1
        worst_check = max(gaps, key=lambda check: abs(gaps[check][0]))
        lines.append(f"{view:24} {fields['arcs']:>5} {fields['checks']:>6} {len(own):>5} "
                     f"{gaps['setup'][0]:+10.2f} {gaps['hold'][0]:+10.2f} {tolerance:9g}  "
                     f"{gaps[worst_check][1]} {worst_check}")
        if misses:
            print(f"handoff_shift_compare: FAIL: {view}: {misses} figures differ from sign-off or are missing")
            failures += 1
        else:
            print(f"handoff_shift_compare: pass: {view}: {fields['arcs']} arcs and {fields['checks']} checks read, "
                  f"{len(own)} ports within {tolerance:g} ps of sign-off")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"handoff_shift_compare: FAIL: {failures} of {len(args.rows)} views differ from sign-off or could not be read")
        return 1
    print(f"handoff_shift_compare: pass: {len(args.rows)} views give the sign-off figures of every port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
