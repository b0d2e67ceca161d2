#!/usr/bin/env python3
"""Writes the cases of the background runs: offsets swinging between +15 and -15 from frame to frame."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

import gen_cases as gc  # noqa: E402

pm = gc.pm

# Frame 2 has the offset (+15, +15) and frame 3 (-15, -15), so the last bank-1
# write of frame 2 (reference column 111, column 126) and the one-pixel word at
# (0, 0) of frame 3 (reference column 15) are two beats apart.
SHIFTS = [(0, 0), (15, 15), (-15, -15), (15, 15), (-15, -15), (0, 15), (0, -15), (15, 15), (15, 15), (-15, -15)]


def case_swing(num_slots, gaps=False, abort=False):
    settings = gc.jitter_settings(learn_frames=2, limit=15, row_lo=8, row_hi=60)
    noise = random.Random(909)
    particles = [gc.Particle(gc.SQUARE3, 60, 40, 0, 2, first=2), gc.Particle(gc.PLUS, 90, 70, -2, 0, first=2)]
    beats = []
    for frame, shift in enumerate(SHIFTS):
        stop = pm.PIXELS - 1 if abort and frame == 7 else None
        idle = gc.random_gaps(frame, 0.05, 3) if gaps else None
        beats += gc.beats_of(gc.render(frame, shift, particles, noise), stop=stop, idle=idle)
    return settings, beats


def main():
    out = sys.argv[1]
    gc.BUILDERS["swing"] = lambda slots: case_swing(slots)
    gc.BUILDERS["swing_gaps"] = lambda slots: case_swing(slots, gaps=True)
    gc.BUILDERS["swing_abort"] = lambda slots: case_swing(slots, abort=True)
    for name in ("swing", "swing_gaps", "swing_abort"):
        gc.generate(name, 24, out, None)


if __name__ == "__main__":
    main()
