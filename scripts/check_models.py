#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_models.py : timing models against the flat routed design
# ---------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
import tomllib

MODE = "func"
OPTIMISM_PS = 0.05


# ---- readers --------------------------------------------------------------

def read_slacks(path):
    if not os.path.exists(path):
        raise SystemExit(f"check_models: {path} is missing")
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            slacks[row["port"]] = {side: None if row[f"{side}_ps"] == "none" else float(row[f"{side}_ps"])
                                   for side in ("setup", "hold")}
    if not slacks:
        raise SystemExit(f"check_models: {path} has no port")
    return slacks


def glob_pattern(pattern):
    """A port pattern of the SDC or the limits file; brackets stay literal."""
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def read_port_delays(path, ports):
    """{port: {(direction, side): (delay_ps, reference_ps)}} from a hand-off SDC."""
    references = {}
    delays = {}
    for line in open(path):
        match = re.match(r"# reference register of (\S+): \S+, clock arrival early (\S+), late (\S+)", line)
        if match:
            references[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"set_(input|output)_delay -clock (\S+) -(max|min) (\S+) \[get_ports \{(.*)\}\]\s*$", line)
        if not match:
            if re.match(r"\s*set_(input|output)_delay\b", line):
                raise SystemExit(f"check_models: {path} has a port delay that is not read: {line.strip()}")
            continue
        direction, clock, side, value, names = match.groups()
        if clock not in references:
            raise SystemExit(f"check_models: {path} gives no reference arrival for {clock}")
        early, late = references[clock]
        if direction == "input":
            reference = late if side == "max" else early
        else:
            reference = -early if side == "max" else -late
        words = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", names)]
        patterns = [glob_pattern(word) for word in words]
        matched = [port for port in ports if any(pattern.match(port) for pattern in patterns)]
        if not matched:
            raise SystemExit(f"check_models: {line.strip()} names no port")
        for port in matched:
            delays.setdefault(port, {})[(direction, side)] = (float(value), reference)
    return delays


def limits_budget(limits, port, key):
    """The first [[timing.port]] entry of the mode that names the port and the key."""
    for entry in limits.get("timing", {}).get("port", []):
        if MODE not in entry.get("modes", [MODE]) or key not in entry:
            continue
        if any(glob_pattern(name).match(port) for name in entry["name"]):
            return [1000 * value for value in entry[key]]
    return None


# ---- checks ---------------------------------------------------------------

def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slacks", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as file:
        limits = tomllib.load(file)

    lines = []
    failed = 0
    passed = 0

    def say(line=""):
        print(line)
        lines.append(line)

    def verdict(corner, name, failures, figure):
        nonlocal failed, passed
        say(f"{'PASS' if not failures else 'FAIL'} {corner} {name:<9} {figure}")
        for failure in failures[:12]:
            say(f"     {failure}")
        if len(failures) > 12:
            say(f"     and {len(failures) - 12} more")
        if failures:
            failed += 1
        else:
            passed += 1

    for corner in arguments.corners:
        signoff = read_slacks(os.path.join(arguments.slacks, f"flat_signoff_{corner}.tsv"))
        flat = read_slacks(os.path.join(arguments.slacks, f"flat_handoff_{corner}.tsv"))
        model = read_slacks(os.path.join(arguments.slacks, f"model_{corner}.tsv"))
        ports = sorted(port for port in flat if port not in ("VDD", "VSS"))
        delays = read_port_delays(os.path.join(arguments.sdc, f"func_{corner}.sdc"), ports)

        # Budgets: each delay of the hand-off SDC, less the reference arrival,
        # is the budget of the limits file.
        failures = []
        for port in sorted(delays):
            for (direction, side), (value, reference) in sorted(delays[port].items()):
                budget = limits_budget(limits, port, f"{direction}_ns")
                if budget is None:
                    failures.append(f"{port}: no {direction} budget in the limits file")
                    continue
                expected = budget[1] if side == "max" else budget[0]
                if abs(value - reference - expected) > 0.001:
                    failures.append(f"{port}: {direction} -{side} {value - reference:.3f} ps against {expected:.3f}")
        verdict(corner, "budgets", failures, f"{len(delays)} ports against the limits file")

        # The hand-off SDC is never more optimistic than the sign-off
        # constraints, from which it differs by reconvergence credit alone.
        failures = []
        credit = {"setup": 0.0, "hold": 0.0}
        for port in sorted(delays):
            for side in ("setup", "hold"):
                before, after = signoff.get(port, {}).get(side), flat[port][side]
                if (before is None) != (after is None):
                    failures.append(f"{port} {side}: {before} with the sign-off constraints, {after} with the hand-off SDC")
                elif before is not None:
                    if after > before + OPTIMISM_PS:
                        failures.append(f"{port} {side}: {after:.2f} ps with the hand-off SDC, {before:.2f} with sign-off's")
                    credit[side] = max(credit[side], before - after)
        verdict(corner, "sdc", failures,
                f"hand-off SDC at most {credit['setup']:.1f} ps (setup) and {credit['hold']:.1f} ps (hold) below sign-off")

        # Model against the flat design, both with the hand-off SDC
        failures = []
        worst = {}
        compared = 0
        for port in sorted(delays):
            for side in ("setup", "hold"):
                flat_slack, model_slack = flat[port][side], model.get(port, {}).get(side)
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    failures.append(f"{port} {side}: flat {flat_slack}, model {model_slack}")
                    continue
                compared += 1
                difference = model_slack - flat_slack
                key = (group_of(port), side)
                if key not in worst or abs(difference) > abs(worst[key][0]):
                    worst[key] = (difference, port, flat_slack, model_slack)
                if abs(difference) > arguments.tolerance:
                    failures.append(f"{port} {side}: model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                                    f"{difference:+.2f}")
        largest = max((abs(item[0]) for item in worst.values()), default=0.0)
        verdict(corner, "models", failures,
                f"{compared} port slacks, {len(failures)} beyond {arguments.tolerance:g} ps of the flat design "
                f"(largest difference {largest:.1f} ps)")

        say(f"     {'group':<16} {'side':<6} {'flat ps':>9} {'model ps':>9} {'diff ps':>8}")
        for (group, side), (difference, port, flat_slack, model_slack) in sorted(worst.items()):
            say(f"     {group:<16} {side:<6} {flat_slack:>9.2f} {model_slack:>9.2f} {difference:>+8.2f}")

        # Ports without a budget are bounded by exceptions, which a model
        # cannot carry, and are listed without a verdict.
        for port in ports:
            if port in delays:
                continue
            figures = ", ".join(f"{side} flat {flat[port][side]} model {model.get(port, {}).get(side)}"
                                for side in ("setup", "hold"))
            say(f"     not compared: {port} ({figures})")
        say()

    say(f"model check: {passed} passed, {failed} failed")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
