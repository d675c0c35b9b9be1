#!/usr/bin/env python3
"""Budget view of the partition for the top's implementation.

usage: budget_view.py VIEW.lib OUT.lib PERIOD_PS UNCERTAINTY_PS [KEEP_REGEX]

Writes a copy of the partition's slow-corner timing view in which every port arc is held to the port budgets of
the specification (Partition budgets: 540 ps outside the partition for the bank request, load and fill ports, 600
ps for the others, from the mean clock arrival of the partition's registers), so that the top's placement, clock
and routing repairs time the top's share of each boundary path against its budget and not against the whole period.
The partition's registers arrive at its clock pin plus its insertion delay I, taken as the mean of the rising
min_clock_tree_path and max_clock_tree_path of pin clk (as scripts/clock_report.tcl takes it). With period T and
setup uncertainty U:

- an input's setup constraint becomes at least T - U - I - B, so that the top's data must reach the pin by the
  registers' mean arrival plus B;
- an output's clock-to-output delay becomes at least I + T - U - B, so that the top keeps at most B from the
  registers' mean arrival, less the capture's setup, to its own registers.

Ports whose name (without its bit index) matches KEEP_REGEX, hold constraints and every other group are copied
unchanged. The view is for implementation only: sign-off, flat
timing and the hand-off views read the partition's own views. Every port with a setup or clock-to-output arc must
be matched, and the script stops on a file it cannot read as expected.
"""
import re
import sys


def fail(message):
    sys.stderr.write("budget_view: %s\n" % message)
    sys.exit(1)


def budget_ps(port):
    return 540.0 if re.match(r"(req|ld|fill)_", port) else 600.0


def raise_values(block, floor):
    """Every number inside values("...") of block raised to floor; returns the new block and the count raised."""
    raised = 0

    def one(match):
        nonlocal raised
        numbers = []
        for text in match.group(1).split(","):
            value = float(text)
            if value < floor:
                value = floor
                raised += 1
            numbers.append("%.5f" % value)
        return 'values("%s")' % ",".join(numbers)

    new, count = re.subn(r'values\s*\(\s*"([^"]*)"\s*\)', one, block)
    if not count:
        fail("no values in a timing group")
    return new, raised


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: budget_view.py VIEW.lib OUT.lib PERIOD_PS UNCERTAINTY_PS [KEEP_REGEX]")
    keep = re.compile(sys.argv[5]) if len(sys.argv) == 6 else None
    source, target = sys.argv[1], sys.argv[2]
    period, uncertainty = float(sys.argv[3]), float(sys.argv[4])
    with open(source) as handle:
        text = handle.read()
    if not re.search(r'time_unit\s*:\s*"1ps"\s*;', text):
        fail("%s: time unit is not 1ps" % source)

    clock = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{', text)
    if not clock:
        fail("%s: no pin clk" % source)
    following = re.compile(r'\n\s*pin\s*\(').search(text, clock.end())
    clock_text = text[clock.end():following.start() if following else len(text)]
    insertion = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = re.search(kind + r'\s*;.*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([0-9.]+)"', clock_text, re.S)
        if not found:
            fail("%s: no rising %s on pin clk" % (source, kind))
        insertion.append(float(found.group(1)))
    mean_insertion = sum(insertion) / 2

    # each pin group, from its header to the next pin's header or the cell's end
    starts = list(re.finditer(r'\n(\s*)pin\s*\(\s*"([^"]+)"\s*\)\s*\{', text))
    if not starts:
        fail("%s: no pins" % source)
    pieces = [text[:starts[0].start()]]
    inputs = outputs = raised_total = 0
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        group = text[match.start():end]
        port = match.group(2)
        base = re.sub(r"\[\d+\]$", "", port)
        if port != "clk" and not (keep and keep.fullmatch(base)):
            budget = budget_ps(base)
            direction = re.search(r"direction\s*:\s*(\w+)\s*;", group)
            if not direction:
                fail("%s: pin %s has no direction" % (source, port))
            timings = list(re.finditer(r"timing\s*\(\s*\)\s*\{", group))
            changed = False
            new_group = group
            # from the last group back, so that earlier offsets stay valid
            for timing in reversed(timings):
                depth, position = 1, timing.end()
                while depth:
                    if position >= len(new_group):
                        fail("%s: unbalanced braces in pin %s" % (source, port))
                    if new_group[position] == "{":
                        depth += 1
                    elif new_group[position] == "}":
                        depth -= 1
                    position += 1
                block = new_group[timing.start():position]
                kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
                if not kind:
                    fail("%s: a timing group of pin %s has no timing_type" % (source, port))
                if kind.group(1) == "setup_rising":
                    floor = period - uncertainty - mean_insertion - budget
                    block, raised = raise_values(block, floor)
                elif kind.group(1) == "rising_edge":
                    floor = mean_insertion + period - uncertainty - budget
                    parts = re.split(r"(\b(?:cell_rise|cell_fall|rise_transition|fall_transition)\s*\()", block)
                    # only the delay tables are raised, not the transitions
                    rebuilt, raised = [parts[0]], 0
                    for part_index in range(1, len(parts), 2):
                        head, body = parts[part_index], parts[part_index + 1]
                        if head.startswith("cell_"):
                            body, count = raise_values(body, floor)
                            raised += count
                        rebuilt.extend([head, body])
                    block = "".join(rebuilt)
                else:
                    continue
                changed = True
                raised_total += raised
                new_group = new_group[:timing.start()] + block + new_group[position:]
            if changed:
                if direction.group(1) == "input":
                    inputs += 1
                else:
                    outputs += 1
            group = new_group
        pieces.append(group)
    if not inputs or not outputs:
        fail("%s: %d inputs and %d outputs held to a budget" % (source, inputs, outputs))
    header = ("/* Generated by scripts/budget_view.py from %s: the partition's port arcs held to its port budgets "
              "(period %.1f ps, setup uncertainty %.1f ps, insertion %.1f ps). For the top's implementation only. */\n"
              % (source.rsplit("/", 1)[-1], period, uncertainty, mean_insertion))
    with open(target, "w") as handle:
        handle.write(header + "".join(pieces))
    print("budget_view: %d input and %d output pins held to their budgets, %d values raised, insertion %.1f ps"
          % (inputs, outputs, raised_total, mean_insertion))


if __name__ == "__main__":
    main()
