#!/usr/bin/env python3
"""Writes the testbench's case folders under tests/cases from the reference model."""

import argparse
import os
import random
import sys
from dataclasses import dataclass

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.environ.get("PTK_MODEL_DIR", os.path.join(HERE, "..", "model")))

import ptk_model as pm  # noqa: E402

MENISCUS = 30
LEFT_WALL = 20
RIGHT_WALL = 108
IDLE_AFTER = 2000
CASES = ("workload", "registration", "labels", "crossing", "malformed", "overflow", "stall", "short", "history",
         "wall_margin")

# the workload's files are the reference trace's input and stay as they are
NO_STATUS = ("workload",)


def vial_level(y, x):
    if x < LEFT_WALL or x >= RIGHT_WALL:
        return 30
    if x < LEFT_WALL + 2 or x >= RIGHT_WALL - 2:
        return 200
    if y < MENISCUS:
        return 150
    return 96 + y // 16 + abs(x - 64) // 16


def shape(text):
    pixels = []
    for row, line in enumerate(text.strip("\n").splitlines()):
        for column, char in enumerate(line):
            if char == "X":
                pixels.append((row, column))
    return pixels


def block(height, width):
    return [(row, column) for row in range(height) for column in range(width)]


SPECK = block(1, 1)
SQUARE2 = block(2, 2)
SQUARE3 = block(3, 3)
BAR = block(2, 3)
PLUS = shape("""
.X.
XXX
.X.
""")
DIAMOND = shape("""
..X..
.XXX.
XXXXX
.XXX.
..X..
""")
BLOB_27 = shape("""
..X.....X...
..X..X..X...
..X.XXXXXX..
.XXXX...X.X.
....XXXXXXX.
..XX........
""")
THREE_BARS = shape("""
X...X...X
X...X...X
XXXXXXXXX
X...X...X
X...X...X
""")
U_SHAPE = shape("""
X.....X
X.....X
X.....X
X.....X
XXXXXXX
""")
COMB = shape("""
X.X.X.X.X.X.X.X
X.X.X.X.X.X.X.X
XXXXXXXXXXXXXXX
""")
INVERTED_COMB = shape("""
XXXXXXXXXXXXXXX
X.X.X.X.X.X.X.X
X.X.X.X.X.X.X.X
""")
DIAGONAL = shape("""
.......X
......X.
.....X..
....X...
...X....
..X.....
.X......
X.......
""")
V_SHAPE = shape("""
X.......X
.X.....X.
..X...X..
...X.X...
....X....
""")
CROSS = shape("""
X.....X
.X...X.
..X.X..
...X...
..X.X..
.X...X.
X.....X
""")
W_SHAPE = shape("""
X...X...X
.X.X.X.X.
..X...X..
""")
RING = shape("""
XXXXXX
X....X
X....X
X....X
XXXXXX
""")
SPIRAL = shape("""
XXXXXXX
X.....X
X.XXX.X
X.X.X.X
X.X...X
X.XXXXX
""")
STAIRS = shape("""
XX......
.XX.....
..XX....
...XX...
....XX..
.....XX.
""")


@dataclass
class Particle:
    pixels: list
    y: float
    x: float
    vy: float = 0.0
    vx: float = 0.0
    first: int = 0
    last: int = 1 << 20
    missing: tuple = ()
    contrast: int = 70

    def present(self, frame):
        return self.first <= frame <= self.last and frame not in self.missing

    def where(self, frame):
        steps = frame - self.first
        return int(round(self.y + self.vy * steps)), int(round(self.x + self.vx * steps))


def render(frame, shift, particles, noise, stamps=(), stamp_contrast=70):
    sy, sx = shift
    image = []
    for row in range(pm.ROWS):
        for column in range(pm.COLS):
            image.append(vial_level(row - sy, column - sx) + noise.randint(-2, 2))

    def brighten(row, column, contrast):
        if 0 <= row < pm.ROWS and 0 <= column < pm.COLS:
            index = row * pm.COLS + column
            image[index] = min(255, image[index] + contrast)

    for particle in particles:
        if not particle.present(frame):
            continue
        top, left = particle.where(frame)
        for dy, dx in particle.pixels:
            brighten(top + dy + sy, left + dx + sx, particle.contrast)
    for row, column in stamps:
        brighten(row, column, stamp_contrast)
    return image


def beats_of(image, stop=None, idle=None, last_override=None):
    beats = []
    count = pm.PIXELS if stop is None else stop
    for index in range(count):
        column = index % pm.COLS
        last = int(column == pm.COLS - 1)
        if last_override and index in last_override:
            last = last_override[index]
        gap = idle(index) if idle else 0
        beats.append(pm.Beat(image[index], int(index == 0), last, gap))
    return beats


def stray_beats(count, noise):
    return [pm.Beat(noise.randint(0, 255), 0, int(noise.random() < 0.3), noise.randint(0, 3))
            for _ in range(count)]


def random_gaps(seed, chance, longest):
    generator = random.Random(seed)

    def gap(index):
        return generator.randint(1, longest) if generator.random() < chance else 0
    return gap


def jitter_settings(**fields):
    values = dict(learn_frames=3, max_misses=2, threshold=24, min_area=3, gate=32,
                  row_lo=16, row_hi=48, ref_row=MENISCUS, ref_col=(LEFT_WALL + RIGHT_WALL) // 2, limit=4)
    values.update(fields)
    return pm.Settings(**values)


def still_settings(**fields):
    return jitter_settings(**{"limit": 0, "learn_frames": 2, **fields})


def case_workload(num_slots):
    settings = jitter_settings(learn_frames=3)
    noise = random.Random(101)
    shifts = [(0, 0), (0, 1), (0, 1), (0, 1), (0, 1), (1, 1), (1, 1), (1, 1),
              (1, 1), (2, -1), (2, -1), (2, -1), (0, -2), (0, -2), (0, -2), (-1, 0)]
    particles = [
        Particle(SQUARE3, 50, -3, 0, 4, first=3),
        Particle(PLUS, 70, 60, 2, 1, first=3),
        Particle(BAR, 100, 120, -1, -3, first=4),
        Particle(SQUARE3, 40, 50, 3, 0, first=3, last=10),
        Particle(SQUARE2, 118, 80, 2, 0, first=5),
        Particle(DIAMOND, 90, 30, -2, 2, first=6),
        Particle(SQUARE3, 60, 96, 0, 0, first=3, contrast=80),
        Particle(SQUARE2, 22, 40, 1, 2, first=7),
        Particle(SQUARE3, 130, 70, -3, 0, first=8),
        Particle(BAR, 32, 75, 2, -2, first=10),
        Particle(SPECK, 80, 45, 0, 1, first=4),
        Particle(PLUS, 10, 100, 3, -1, first=5, last=12),
    ]
    beats = []
    for frame, shift in enumerate(shifts):
        beats += beats_of(render(frame, shift, particles, noise))
    return settings, beats


def case_registration(num_slots):
    # the search reaches the last row, so a stale row result at a start of frame would count
    settings = jitter_settings(learn_frames=3, row_hi=127)
    noise = random.Random(202)
    shifts = [(3, 0), (3, 0), (3, 0), (0, 0), (0, 0), (1, 2), (-1, 1), (-1, 1)]
    particles = [
        Particle(SQUARE3, 60, 40, 0, 2, first=3),
        Particle(PLUS, 90, 70, -2, 0, first=3),
        Particle(BAR, 110, 90, -1, -1, first=4),
    ]
    beats = []
    for frame, shift in enumerate(shifts):
        beats += beats_of(render(frame, shift, particles, noise))

    # liquid fills the view and every row is alike, so each row step is zero
    # and the meniscus search must fall back to its first row
    filled = [vial_level(40, column) for row in range(pm.ROWS) for column in range(pm.COLS)]
    beats += beats_of(filled)
    return settings, beats


def case_labels(num_slots):
    settings = still_settings(min_area=3, gate=24)
    noise = random.Random(303)
    first_set = [
        (BLOB_27, 60, 30), (THREE_BARS, 40, 60), (U_SHAPE, 80, 60), (COMB, 100, 30),
        (DIAGONAL, 36, 90), (SQUARE3, 0, 50), (BAR, 62, 0), (SQUARE3, 70, 125), (BAR, 126, 70),
    ]
    second_set = [
        (CROSS, 45, 35), (V_SHAPE, 45, 60), (RING, 45, 85), (SPIRAL, 70, 35), (INVERTED_COMB, 72, 60),
        (W_SHAPE, 90, 85), (STAIRS, 100, 40), (BLOB_27, 110, 100), (DIAMOND, 0, 0), (SQUARE2, 126, 126),
        (THREE_BARS, 0, 119),
    ]
    particles = [Particle(pixels, y, x, first=2, last=3, contrast=80) for pixels, y, x in first_set]
    particles += [Particle(pixels, y, x, first=4, last=5, contrast=80) for pixels, y, x in second_set]
    beats = []
    for frame in range(6):
        beats += beats_of(render(frame, (0, 0), particles, noise))
    return settings, beats


def case_crossing(num_slots):
    settings = still_settings(min_area=3, gate=32, max_misses=2)
    noise = random.Random(404)
    particles = [
        Particle(SQUARE3, 25, 59, 8, 0, first=2),
        Particle(SQUARE3, 61, 66, 0, 0, first=2, contrast=80),
        Particle(SQUARE3, 90, 30, 0, 4, first=2, missing=(5,)),
        Particle(BAR, 110, 100, -2, -3, first=2, missing=(5, 6)),
        Particle(SQUARE2, 15, 100, 1, 0, first=2, last=4),
        Particle(SQUARE3, 100, 118, 0, 4, first=2, last=4),
    ]
    beats = []
    for frame in range(10):
        beats += beats_of(render(frame, (0, 0), particles, noise))
    return settings, beats


def case_malformed(num_slots):
    settings = jitter_settings(learn_frames=2, min_area=3)
    noise = random.Random(505)
    shift = (2, -1)
    particles = [
        Particle(SQUARE3, 60, 40, 1, 2, first=2),
        Particle(PLUS, 90, 80, -1, -1, first=2),
        Particle(BAR, 45, 70, 2, 0, first=3),
    ]
    beats = stray_beats(3, noise)
    beats += beats_of(render(0, shift, particles, noise))
    beats += beats_of(render(1, shift, particles, noise))
    beats += stray_beats(5, noise)
    beats += beats_of(render(2, shift, particles, noise))

    wrong_column = {10 * pm.COLS + 60: 1, 10 * pm.COLS + 127: 0}
    beats += beats_of(render(3, shift, particles, noise), idle=random_gaps(5, 0.05, 3),
                      last_override=wrong_column)

    missing_last = {70 * pm.COLS + 127: 0}
    gaps = random_gaps(6, 0.02, 4)

    def long_gap(index):
        return 200 if index == 64 * pm.COLS + 5 else gaps(index)
    beats += beats_of(render(4, shift, particles, noise), idle=long_gap, last_override=missing_last)

    # start of frame at (20, 57), above the meniscus
    beats += beats_of(render(5, shift, particles, noise), stop=20 * pm.COLS + 57)
    beats += beats_of(render(6, shift, particles, noise))
    beats += beats_of(render(7, shift, particles, noise))
    return settings, beats


def case_overflow(num_slots):
    settings = still_settings(min_area=2, gate=20, max_misses=2)
    noise = random.Random(606)
    early = [Particle(SQUARE3, 20, 40, first=2, last=7), Particle(SQUARE3, 20, 80, first=2, last=7)]
    late = Particle(SQUARE3, 121, 60, first=2, last=2)
    grid = []
    for row in range(5):
        for column in range(8):
            grid.append(Particle(SQUARE3, 36 + 12 * row, 26 + 12 * column, first=3, last=4))
    if num_slots + 4 > len(grid):
        raise SystemExit(f"overflow case holds at most {len(grid) - 4} slots")
    grid = grid[:num_slots + 4]
    dots = [(row, column) for row in range(40, 119, 3) for column in range(26, 101, 3)]
    particles = early + [late] + grid
    beats = []
    for frame in range(8):
        stamps = dots if frame == 2 else ()
        beats += beats_of(render(frame, (0, 0), particles, noise, stamps))
    return settings, beats


def checker_bands(rows):
    stamps = []
    for row in rows:
        stamps += [(row, column) for column in range(0, pm.COLS, 2)]
        stamps += [(row + 1, column) for column in range(1, pm.COLS, 2)]
    return stamps


def pair_bands(rows):
    stamps = []
    for row in rows:
        for column in range(0, pm.COLS, 4):
            stamps += [(row, column), (row, column + 2), (row + 1, column + 1)]
    return stamps


def hook_bands(rows, spacings, count):
    # a new label issued on one pixel and absorbed on the next, by a label from the row above
    stamps = []
    for row, spacing in zip(rows, spacings):
        for index in range(count):
            column = 1 + spacing * index
            stamps += [(row, column + 2), (row + 1, column), (row + 1, column + 1), (row + 2, column)]
    return stamps


def case_stall(num_slots):
    settings = still_settings(min_area=4, gate=32)
    noise = random.Random(707)
    particles = [
        Particle(SQUARE3, 20, 30, 0, 3, first=2),
        Particle(DIAMOND, 110, 70, -1, 2, first=2),
        Particle(SQUARE2, 38, 90, 1, -2, first=3),
    ]
    beats = []
    for frame in range(8):
        stamps = ()
        if frame == 3:
            stamps = checker_bands((50, 70, 90))
        elif frame == 5:
            stamps = pair_bands((50, 70, 90))
        elif frame == 7:
            # list entries of frame 5 are still on this frame's list, since frame 6 has three labels
            stamps = hook_bands((60, 75, 100), (5, 6, 7), 7)
        beats += beats_of(render(frame, (0, 0), particles, noise, stamps))
    return settings, beats


def case_short(num_slots):
    settings = still_settings(min_area=3, gate=32)
    noise = random.Random(808)
    particles = [
        Particle(SQUARE3, 60, 40, 0, 3, first=2),
        Particle(PLUS, 80, 70, -2, 1, first=2),
        Particle(SQUARE2, 45, 90, 2, -2, first=2),
        Particle(BAR, 100, -2, 0, 4, first=3),
        Particle(SPECK, 30, 60, 0, 0, first=2),
    ]
    beats = []
    for frame in range(6):
        beats += beats_of(render(frame, (0, 0), particles, noise))
    return settings, beats


def case_history(num_slots):
    # every slot taken in eight frames, so each of their sweeps writes NUM_SLOTS + 1 records
    settings = still_settings(learn_frames=1, min_area=3, gate=20)
    noise = random.Random(909)
    columns = 6
    if num_slots > 6 * columns:
        raise SystemExit(f"history case holds at most {6 * columns} slots")
    particles = [Particle(SQUARE3, 40 + 14 * (index // columns), 28 + 12 * (index % columns), 0, 1, first=1)
                 for index in range(num_slots)]
    beats = []
    for frame in range(9):
        beats += beats_of(render(frame, (0, 0), particles, noise))
    return settings, beats

def wall_margin_scene():
    """Particles of the wall-margin case, in vial coordinates, and the margin of each frame."""
    margins = [0, 0, 3, 8, 8, 8, 0, 0]
    still = dict(first=1, contrast=80)
    particles = [
        # reflections on both walls and a particle in the middle, opened at margin 0
        Particle(SQUARE3, 35, 24, **still),
        Particle(SQUARE3, 35, 100, **still),
        Particle(SQUARE3, 60, 62, **still),

        # tracks that run into the wall bands while the margin is 8
        Particle(SQUARE3, 110, 50, 0, -6, first=1),
        Particle(SQUARE3, 110, 74, 0, 6, first=1),

        # frame 2, margin 3: each band edge from inside and outside, on the edge and one column off;
        # the blobs one column off open tracks and stay, the one beside the right wall's edge
        # would join it in frame 3
        Particle(SQUARE3, 1, 23, first=2, last=2),
        Particle(SQUARE3, 18, 24, first=2),
        Particle(SQUARE3, 9, 15, first=2, last=2),
        Particle(SQUARE3, 26, 14, first=2),
        Particle(SQUARE3, 1, 103, first=2, last=2),
        Particle(SQUARE3, 18, 102, first=2, missing=(3,)),
        Particle(SQUARE3, 9, 111, first=2, last=2),
        Particle(SQUARE3, 26, 112, first=2),

        # from frame 3, margin 8: the same edges, kept until the margin returns to 0
        Particle(SQUARE3, 76, 28, first=3),
        Particle(SQUARE3, 96, 29, first=3),
        Particle(SQUARE3, 64, 10, first=3),
        Particle(SQUARE3, 84, 9, first=3),
        Particle(SQUARE3, 70, 98, first=3),
        Particle(SQUARE3, 90, 97, first=3),
        Particle(SQUARE3, 64, 116, first=3),
        Particle(SQUARE3, 84, 117, first=3),
    ]
    # the vial moves one column in frame 3, which is mapped with the old offset
    shifts = [(0, 0)] * 3 + [(0, 1)] * 5
    return margins, shifts, particles


WALL_GRID = [(row, column) for row in (2, 9, 16, 38, 45) for column in range(42, 79, 6)]


def case_wall_margin(num_slots):
    settings = jitter_settings(learn_frames=1, max_misses=1, min_area=3, gate=32)
    margins, shifts, particles = wall_margin_scene()

    def play(extra):
        noise = random.Random(909)
        beats = []
        for frame, shift in enumerate(shifts):
            beats += beats_of(render(frame, shift, particles + extra, noise))
        return beats

    # frame 4 fills every free slot with particles in the middle, which then coast once and close
    before = pm.run_model(settings, num_slots, play([])[:4 * pm.PIXELS], margins[:4])
    free = num_slots - before.tracker.valid_count()
    if not 1 <= free <= len(WALL_GRID):
        raise SystemExit(f"wall_margin case: {free} free slots at frame 4, the grid holds 1 to {len(WALL_GRID)}")
    grid = [Particle(SQUARE3, row, column, first=4, last=4) for row, column in WALL_GRID[:free]]
    return settings, play(grid), margins


def check_wall_margin(model, num_slots):
    """The outcomes that the wall-margin case is built to show, so that a changed scene cannot lose them."""
    frames = model.frames

    def outcomes(number):
        found = {}
        for label, outcome, _ in frames[number].decisions:
            entry = frames[number].entries[label]
            found[(entry.rmin, entry.cmin)] = outcome
        return found

    expected = {
        2: {(1, 23): "near_wall", (18, 24): "opened", (9, 15): "near_wall", (26, 14): "opened",
            (1, 103): "near_wall", (18, 102): "opened", (9, 111): "near_wall", (26, 112): "opened"},
        3: {(76, 29): "near_wall", (96, 30): "opened", (64, 11): "near_wall", (84, 10): "opened",
            (70, 99): "near_wall", (90, 98): "opened", (64, 117): "near_wall", (84, 118): "opened"},
        4: {(76, 28): "near_wall", (64, 10): "near_wall", (70, 98): "near_wall", (64, 116): "near_wall",
            (35, 24): "matched", (35, 100): "matched"},
        5: {(110, 26): "matched", (110, 98): "matched", (76, 28): "near_wall"},
        6: {(76, 28): "slots_full", (64, 116): "slots_full"},
        7: {(76, 28): "opened", (64, 10): "opened", (70, 98): "opened", (64, 116): "opened"},
    }
    problems = []
    for number, wanted in expected.items():
        found = outcomes(number)
        for box, outcome in wanted.items():
            if found.get(box) != outcome:
                problems.append(f"frame {number} blob at row {box[0]} column {box[1]}: {found.get(box)}, not {outcome}")
    walls = [frame.reference_walls for frame in frames]
    if walls[3] != (21, 109) or walls[4] != (20, 108) or frames[4].offset != (0, 1):
        problems.append(f"walls {walls} and offset {frames[4].offset} are not those of the moved vial")
    if frames[3].refused != 8:
        problems.append(f"frame 3 refused {frames[3].refused} blobs, not the four probes and four wall edges")
    if sum(1 for slot in frames[4].slots if slot.valid) != num_slots or frames[4].slots_full or frames[5].slots_full:
        problems.append("frames 4 and 5 do not hold every slot without the slots-full flag")
    if not frames[6].slots_full:
        problems.append("frame 6 at margin 0 does not set the slots-full flag")
    if problems:
        raise SystemExit("wall_margin case: " + "; ".join(problems))


BUILDERS = {name: globals()["case_" + name] for name in CASES}
CHECKS = {"wall_margin": check_wall_margin}


def stream_word(beat):
    return (beat.data & 0xFF) | beat.user << 8 | beat.last << 9 | (beat.idle & 0xFF) << 16


def status_words(model):
    """WALLS in bits 31:0 and OFFSET in bits 63:32, as read after each frame's summary."""
    walls = 0
    offset = 0
    words = []
    for frame in model.frames:
        if not frame.aborted:
            meniscus, left, right = frame.walls
            dr, dc = frame.offset
            walls = (pm.clamp(meniscus - dr, 0, 127) | pm.clamp(left - dc, 0, 127) << 8
                     | pm.clamp(right - dc, 0, 127) << 16)
            next_dr, next_dc = frame.next_offset
            offset = (next_dr & 0x1F) | (next_dc & 0x1F) << 8
        words.append(offset << 32 | walls)
    return words


def write_lines(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def describe(name, model, beats):
    frames = model.frames
    records = model.records
    states = {state: 0 for state in pm.STATE_NAMES}
    flags = set()
    opened = 0
    most_labels = 0
    for frame in frames:
        for value in frame.records:
            fields = pm.decode_record(value)
            if fields["kind"] == "track":
                states[fields["state"]] += 1
            else:
                opened += fields["opened"]
                most_labels = max(most_labels, fields["labels"])
                for flag in ("aborted", "overflow", "slots_full", "line_error", "stray"):
                    if fields[flag]:
                        flags.add(f"{flag}@{fields['frame']}")
    offsets = " ".join(f"{frame.offset[0]:+d}{frame.offset[1]:+d}" for frame in frames)
    idle = sum(beat.idle for beat in beats)
    print(f"{name}: frames {len(frames)}, beats {len(beats)}, idle cycles {idle}, records {len(records)}, "
          f"tracks opened {opened}, most labels {most_labels}")
    print("  states " + ", ".join(f"{state} {count}" for state, count in states.items()))
    print(f"  flags {' '.join(sorted(flags, key=lambda text: int(text.split('@')[1]))) or 'none'}")
    print(f"  offsets used {offsets}")


def generate(name, num_slots, out_dir, debug_dir):
    settings, beats, *margins = BUILDERS[name](num_slots)
    margins = margins[0] if margins else None
    writes = settings.register_writes()
    model = pm.run_model(pm.Settings.from_writes(writes), num_slots, beats, margins)
    if model.incomplete:
        raise SystemExit(f"{name}: the stream ends inside a frame")
    if name in CHECKS:
        CHECKS[name](model, num_slots)

    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    meta = [len(beats), len(writes), len(model.records), num_slots, model.frame_count, IDLE_AFTER]
    write_lines(os.path.join(folder, "meta.hex"), meta, 8)
    write_lines(os.path.join(folder, "config.hex"), [word for pair in writes for word in pair], 8)
    write_lines(os.path.join(folder, "stream.hex"), [stream_word(beat) for beat in beats], 8)
    write_lines(os.path.join(folder, "records.hex"), [record.value for record in model.records], 16)
    if name not in NO_STATUS:
        write_lines(os.path.join(folder, "status.hex"), status_words(model), 16)
    if margins is not None:
        write_lines(os.path.join(folder, "margin.hex"), margins, 1)
    if debug_dir:
        pm.dump_frames(model, os.path.join(debug_dir, name))
    describe(name, model, beats)
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--num-slots", type=int, default=32)
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--debug", default=None, help="folder for the per-frame dumps")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    if not 1 <= arguments.num_slots <= 63:
        raise SystemExit("--num-slots must be 1 to 63")
    for name in arguments.cases:
        if name not in BUILDERS:
            raise SystemExit(f"unknown case {name}")
        generate(name, arguments.num_slots, arguments.out, arguments.debug)


if __name__ == "__main__":
    main()
