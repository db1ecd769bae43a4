#!/usr/bin/env python3
# =====================================================================
# like_map.py   Operator record for the second ECO synthesis
# =====================================================================

"""Usage: like_map.py --record FILE --first FILE --out FILE --report FILE

gatesyn's report_choices writes one line for each operator: its
identity, its form, a kind, and the times, loads and choices that shaped
it (groups between slashes). synthesize -like builds an operator as the
record tells only where the identity is the same. A change of the text
can give an operator that the change does not touch a new identity: in
the step D ECO, the three products of cancellation lane 1 and two of FFT
butterfly 1 were built anew, and the sign-off equivalence could not pair
them with release 1.0's.

--record is release 1.0's record (the frozen sources, no -like).
--first is the record of a first build of the patched copy with it, in
which the operators of that build come first, one line each, in the
order in which synthesis met them; a line whose flag ends in 0 was not
built as the record tells. The two orders are aligned, with the followed
operators as anchors. Inside a stretch between anchors that holds as
many unfollowed operators on each side, the operator at the same place
is taken as the same one when its shape agrees: kind, width of every
group, the repetition counts of the times and the choice codes. Each
such pair adds a line to --out with the new identity and release 1.0's
form, times and choices, so that the second build builds it as release
1.0 did. The record's own lines come first and unchanged.

The record shapes an operator only and cannot change what it computes
(gatesyn's manual, synthesize -like); the sign-off equivalence and RTL
checks prove the netlist that comes of it. Exits 1 on a line that it
cannot read, or on a first build with no operator block.
"""

import argparse
import difflib
import re
import sys

LINE = re.compile(r"^([0-9a-f]+) ([0-9a-f]+) (\d+) (/ .* /)\s*$")
COVER = re.compile(r"^cover [0-9a-f]+ \d+ \d+\s*$")
TOKEN = re.compile(r"^([0-9a-f]+)(\*[0-9a-f]+)?$")


def fail(message):
    print(f"like_map: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    """Operator lines as (identity, form, flag, groups), and cover lines."""
    operators = []
    covers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if COVER.match(text):
                covers.append(text)
                continue
            match = LINE.match(text)
            if not match:
                fail(f"{path}:{number}: unread line: {text[:80]}")
            identity, form, flag, body = match.groups()
            groups = [group.split() for group in body.strip("/ ").split(" / ")]
            for group in groups:
                for token in group:
                    if not TOKEN.match(token):
                        fail(f"{path}:{number}: unread token {token!r}")
            operators.append((identity, form, int(flag), groups, text))
    return operators, covers


def shape(operator):
    """Kind, group widths, repetition of the times, choice codes."""
    _, _, flag, groups, _ = operator
    kind = flag % 100 // 10
    if len(groups) != 4:
        return (kind, len(groups), tuple(tuple(group) for group in groups))
    repeats = []
    for group in groups[1:3]:
        repeats.append(tuple(TOKEN.match(token).group(2) or "*1" for token in group))
    return (kind, tuple(len(group) for group in groups), tuple(repeats), tuple(groups[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--first", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    record, record_covers = read(args.record)
    if not record:
        fail(f"{args.record}: no operator lines")
    first_all, _ = read(args.first)

    # The first build's own block: flags of 200 and more, at the head.
    first = []
    for operator in first_all:
        if operator[2] < 200:
            break
        first.append(operator)
    if not first:
        fail(f"{args.first}: no operator block with flags of 200 and more")

    record_ids = [operator[0] for operator in record]
    first_ids = [operator[0] for operator in first]
    record_set = set(record_ids)
    first_set = set(first_ids)

    followed = sum(1 for operator in first if operator[2] % 10 == 2 and operator[0] in record_set)
    unfollowed_first = [operator for operator in first if operator[2] % 10 == 0]

    pairs = []
    refused = []
    matcher = difflib.SequenceMatcher(None, record_ids, first_ids, autojunk=False)
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        old = [operator for operator in record[i1:i2] if operator[0] not in first_set]
        new = [operator for operator in first[j1:j2]
               if operator[0] not in record_set and operator[2] % 10 == 0]
        if len(old) != len(new):
            refused.extend((None, operator, "no counterpart") for operator in new)
            continue
        for before, after in zip(old, new):
            if shape(before) == shape(after):
                pairs.append((before, after))
            else:
                refused.append((before, after, "shape differs"))

    with open(args.out, "w") as handle:
        for operator in record:
            handle.write(operator[4] + "\n")
        for before, after in pairs:
            handle.write(before[4].replace(before[0], after[0], 1) + "\n")
        for line in record_covers:
            handle.write(line + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"operators in the record            {len(record):6d}\n")
        handle.write(f"operators in the first build       {len(first):6d}\n")
        handle.write(f"  built as the record tells        {followed:6d}\n")
        handle.write(f"  built anew                       {len(unfollowed_first):6d}\n")
        handle.write(f"paired with a record operator      {len(pairs):6d}\n")
        handle.write(f"left to build anew                 {len(unfollowed_first) - len(pairs):6d}\n")
        for before, after in pairs:
            handle.write(f"paired   {after[0]} as {before[0]}  kind {after[2] % 100 // 10}\n")
        for before, after, reason in refused:
            old = before[0] if before else "-"
            handle.write(f"new      {after[0]} (place of {old}): {reason}\n")

    print(f"like_map: {followed} of {len(first)} operators followed the record, "
          f"{len(pairs)} more paired by place and shape")


if __name__ == "__main__":
    main()
