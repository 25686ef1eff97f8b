#!/usr/bin/env python3
"""Copy one RTL module with a single line changed, renamed to <module>_mutant."""

import argparse
import re
from pathlib import Path

# Each mutation changes one line, found by its text. The first three are
# the ones the sign-off's draw leaves standing (pair 2,3 stands for the pair
# of u_lane1 that it picked), the rest are the negative tests.
MUTATIONS = {
    "unkept_score_bit9": (
        "pset_lane_score.sv",
        "pair_score[x*CLUSTERS_KEPT + y] = '1;",
        "pair_score[x*CLUSTERS_KEPT + y] = (x == 2 && y == 3) ? 16'hFDFF : '1;",
    ),
    "seen_low_stuck_1": (
        "pset_cdc_handshake.sv",
        "assign core_request = request_sync && seen_low && !core_down_core_sync && !acknowledge_q && !pending;",
        "assign core_request = request_sync && 1'b1 && !core_down_core_sync && !acknowledge_q && !pending;",
    ),
    "abandoned_stuck_0": (
        "pset_cdc_handshake.sv",
        "assign core_write = held_write && request_sync && !abandoned;",
        "assign core_write = held_write && request_sync && !1'b0;",
    ),
    "unkept_score_bit15": (
        "pset_lane_score.sv",
        "pair_score[x*CLUSTERS_KEPT + y] = '1;",
        "pair_score[x*CLUSTERS_KEPT + y] = (x == 2 && y == 3) ? 16'h7FFF : '1;",
    ),
    "seen_low_stuck_0": (
        "pset_cdc_handshake.sv",
        "assign core_request = request_sync && seen_low && !core_down_core_sync && !acknowledge_q && !pending;",
        "assign core_request = request_sync && 1'b0 && !core_down_core_sync && !acknowledge_q && !pending;",
    ),
    "abandoned_inverted": (
        "pset_cdc_handshake.sv",
        "assign core_write = held_write && request_sync && !abandoned;",
        "assign core_write = held_write && request_sync && abandoned;",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--out", required=True, help="mutated copy")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    args = parser.parse_args()

    file_name, original, mutated = MUTATIONS[args.mutation]
    source = Path(args.rtl) / file_name
    lines = source.read_text().splitlines(keepends=True)

    # The line must be there exactly once, or the RTL has moved on and the
    # mutation no longer matches the sign-off's.
    found = [number for number, line in enumerate(lines) if line.strip() == original]
    if len(found) != 1:
        raise SystemExit(f"{source}: {len(found)} lines match '{original}', expected exactly 1")
    number = found[0]
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    lines[number] = indent + mutated + "\n"

    module = Path(file_name).stem
    header = re.compile(rf"^module {module}\b")
    headers = [index for index, line in enumerate(lines) if header.match(line)]
    if len(headers) != 1:
        raise SystemExit(f"{source}: no single declaration of module {module}")
    lines[headers[0]] = header.sub(f"module {module}_mutant", lines[headers[0]])

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(lines))
    print(f"{source}:{number + 1}: {original}")
    print(f"{out}:{number + 1}: {mutated}")


if __name__ == "__main__":
    main()
