#!/usr/bin/env python3
"""Writes the stale-slot sequence of the surviving mutant as a bench run (stale_slot) for the side-by-side runs."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases as gc  # noqa: E402
import rre_model as rm  # noqa: E402

NAME = "stale_slot"
ENGINE = 0
BIT = 1 << 10

# Context, end of slot 7, spacing of the first seven intervals, ninth interval, message length, refill length
CONTEXTS = [
    (200, 1410, 200, (1500, 10), 2000, 2048),
    (201, 2045, 250, (2100, 10), 3000, 3000),
    (202, 1024, 128, (1100, 10), 1500, 1500),
    (203, 0xFFF0, 8192, (0xFFFA, 16), 0xFFF8, 0xFFF8),
]


def expect(outcome, wanted, what):
    if outcome != wanted:
        raise ValueError(f"{NAME}: {what} gave {outcome}, not {wanted}")


def fill_pieces(old_end, length, first_starts_at_old_end):
    """Pieces of the refill that start and end at the old end, with and without bit 10."""
    bounds = sorted({0, old_end & ~BIT, old_end, length})
    pieces = [(low, high - low) for low, high in zip(bounds, bounds[1:])]
    if first_starts_at_old_end:
        first = next(piece for piece in pieces if piece[0] == old_end)
    else:
        first = next(piece for piece in pieces if piece[0] + piece[1] == old_end)
    return [first] + [piece for piece in pieces if piece != first]


def build(engines, seed):
    s = gc.Scenario(NAME, engines, seed)
    done = {}
    for context, _, _, _, length, _ in CONTEXTS:
        s.open(ENGINE, context, length)
    s.drain()

    for round_number in range(2):
        for context, old_end, spacing, ninth, length, refill in CONTEXTS:
            key = (ENGINE, context)
            if round_number > 0:
                s.open(ENGINE, context, length, after_completion=done[key])

            # Eight intervals from offset 0, the last ending at old_end, then a ninth above it
            for index in range(7):
                expect(s.fragment(ENGINE, context, spacing * index, 10), "written", f"interval {index} of {key}")
            expect(s.fragment(ENGINE, context, old_end - 10, 10), "written", f"slot 7 of {key}")
            expect(s.fragment(ENGINE, context, ninth[0], ninth[1]), "exception", f"ninth interval of {key}")
            status = s.model.completions[s.last_completion()].status
            wanted = rm.STATUS_PAST_END if ninth[0] + ninth[1] > length else rm.STATUS_TOO_MANY_INTERVALS
            expect(status, wanted, f"exception status of {key}")

            # Reopen at once, then a good message over the old end
            s.open(ENGINE, context, refill, after_completion=s.last_completion())
            pieces = fill_pieces(old_end, refill, round_number == 0)
            gc.send_all(s, gc.new_message(s, key, refill, pieces, good=True))
            completion = s.model.completions[s.last_completion()]
            expect((completion.context, completion.status), (context, rm.STATUS_OK), f"refill of {key}")
            done[key] = s.last_completion()
        s.drain()

    s.check_counters()
    s.check_status()
    return s


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engines", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder of the case files")
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    counts = build(arguments.engines, arguments.seed).write_files(arguments.out)
    print(f"{NAME} e{arguments.engines}: {counts[0]} operations, {counts[1]} host beats, {counts[2]} completions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
