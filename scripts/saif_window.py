#!/usr/bin/env python3

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*\((\S+)((?:\s+\((?:T0|T1|TZ|TX|TB|TC|IG)\s+\d+\))+)\)\s*$")
FIELD = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")
FIELDS = ("T0", "T1", "TZ", "TX", "TB", "TC")


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_$.])", r"\\\1", name)


def scale_ps(timescale):
    match = re.match(r"^(1|10|100)(fs|ps|ns|us)$", timescale)
    if not match:
        raise SaifError(f"unknown time scale {timescale}")
    factor = {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
    return int(match.group(1)) * factor


def read_saif(path, scope):
    duration = None
    timescale = None
    stack = []
    counts = {}
    in_net = False
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            where = f"{path}:{number}"
            match = re.match(r"^\(DURATION\s+(\d+)\)$", text)
            if match:
                duration = int(match.group(1))
                continue
            match = re.match(r"^\(TIMESCALE\s+(\S+)\)$", text)
            if match:
                timescale = match.group(1)
                continue
            if re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DESIGN|DATE|VENDOR|VERSION)\b", text):
                if text.startswith("(SAIFILE"):
                    depth += 1
                continue
            match = re.match(r"^\(INSTANCE\s+(\S+)$", text)
            if match:
                stack.append(unescape(match.group(1)))
                depth += 1
                continue
            if text == "(NET":
                in_net = True
                depth += 1
                continue
            if text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                depth -= 1
                continue
            match = ENTRY.match(line)
            if match and in_net:
                if stack[: len(scope)] != scope:
                    continue
                values = dict.fromkeys(FIELDS, 0)
                for field, value in FIELD.findall(match.group(2)):
                    values[field] = int(value)
                key = ("/".join(stack[len(scope):]), unescape(match.group(1)))
                counts[key] = values
                continue
            raise SaifError(f"{where}: cannot parse '{text[:80]}'")
    if duration is None or timescale is None:
        raise SaifError(f"{path}: no DURATION or TIMESCALE")
    if depth != 0:
        raise SaifError(f"{path}: unbalanced parentheses, the dump was cut short")
    if not counts:
        raise SaifError(f"{path}: nothing under {'/'.join(scope)}")
    return duration, timescale, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("early")
    parser.add_argument("late")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="instance path of the design, / between levels")
    parser.add_argument("--top", default="depth_cal", help="instance name that the output uses for the design")
    parser.add_argument("--pins", help="also write the window's counts of every cell pin to this table")
    args = parser.parse_args()
    scope = args.scope.split("/")

    try:
        early_duration, early_scale, early = read_saif(args.early, scope)
        late_duration, late_scale, late = read_saif(args.late, scope)
    except (OSError, SaifError) as error:
        sys.exit(f"saif_window: {error}")
    if early_scale != late_scale:
        sys.exit(f"saif_window: time scales differ ({early_scale}, {late_scale})")
    try:
        scale_ps(late_scale)
    except SaifError as error:
        sys.exit(f"saif_window: {error}")
    duration = late_duration - early_duration
    if duration <= 0:
        sys.exit("saif_window: the late dump does not end after the early one")
    if early.keys() != late.keys():
        sys.exit(f"saif_window: the dumps hold different signals ({len(early)}, {len(late)})")

    # WINDOW COUNTS
    # Both dumps start at time zero, the early one ending where the window
    # starts, so each count of the window is the late count less the early.
    instances = {}
    for key, values in late.items():
        window = {field: values[field] - early[key][field] for field in FIELDS}
        if min(window.values()) < 0:
            sys.exit(f"saif_window: counts fall between the dumps at {key[0]}/{key[1]}")
        instances.setdefault(key[0], []).append((key[1], window))

    # OUTPUT
    # The STA's SAIF reader takes no divider inside a name, so flat instance
    # names are written as nested scopes, which it joins again. Nets of the
    # design's own scope whose names hold a divider are left out, because
    # the pins of the cells on them carry the same counts.
    tree = {}
    for instance, entries in instances.items():
        node = tree
        for part in instance.split("/") if instance else []:
            node = node.setdefault(part, {})
        node[None] = [(net, window) for net, window in entries if "/" not in net]

    def write_scope(out, name, node, indent):
        out.write(f"{indent}(INSTANCE {escape(name)}\n")
        if node.get(None):
            out.write(f"{indent} (NET\n")
            for net, window in node[None]:
                fields = " ".join(f"({field} {window[field]})" for field in FIELDS)
                out.write(f"{indent}  ({escape(net)} {fields})\n")
            out.write(f"{indent} )\n")
        for child in sorted(key for key in node if key is not None):
            write_scope(out, child, node[child], indent + " ")
        out.write(f"{indent})\n")

    with open(args.output, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {late_scale})\n(DURATION {duration})\n")
        write_scope(out, args.top, tree, " ")
        out.write(")\n")
    # PIN TABLE
    # Cells whose own names hold a divider (clock tree cells named after
    # their nets) cannot be scoped in SAIF, so the STA session takes their
    # pins from this table.
    if args.pins:
        with open(args.pins, "w") as out:
            scale = scale_ps(late_scale)
            out.write(f"duration_ps\t{duration * scale:.0f}\n")
            for instance in sorted(instances):
                if instance:
                    for net, window in instances[instance]:
                        out.write(f"{instance}/{net}\t{window['TC']}\t{window['T1'] * scale:.0f}\n")

    toggles = sum(window["TC"] for entries in instances.values() for _, window in entries)
    print(f"saif_window: {len(late)} signals, window of {duration} x {late_scale}, {toggles} toggles")


if __name__ == "__main__":
    main()
