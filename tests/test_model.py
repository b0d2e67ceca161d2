import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL_DIR = os.environ.get("PTK_MODEL_DIR", os.path.join(HERE, "..", "model"))
sys.path.insert(0, MODEL_DIR)

import ptk_model as pm  # noqa: E402

FLAT = 100


def frame_beats(image, stop=None):
    beats = []
    for index, value in enumerate(image):
        if stop is not None and index == stop:
            break
        column = index % pm.COLS
        beats.append(pm.Beat(value, int(index == 0), int(column == pm.COLS - 1)))
    return beats


def flat_image(level=FLAT):
    return [level] * pm.PIXELS


def with_pixels(pixels, level=FLAT + 60, base=None):
    image = list(base) if base is not None else flat_image()
    for row, column in pixels:
        image[row * pm.COLS + column] = level
    return image


def shape(text, top, left):
    pixels = []
    for row, line in enumerate(text.strip("\n").splitlines()):
        for column, char in enumerate(line):
            if char == "X":
                pixels.append((top + row, left + column))
    return pixels


def square(top, left, size=3):
    return [(top + row, left + column) for row in range(size) for column in range(size)]


def settings(**fields):
    values = dict(learn_frames=1, max_misses=2, threshold=24, min_area=2, gate=32,
                  row_lo=8, row_hi=120, ref_row=64, ref_col=64, limit=0)
    values.update(fields)
    return pm.Settings(**values)


def track_records(model, frame):
    out = []
    for value in model.frames[frame].records:
        fields = pm.decode_record(value)
        if fields["kind"] == "track":
            out.append(fields)
    return out


def summary(model, frame):
    return pm.decode_record(model.frames[frame].records[-1])


BLOB_27 = """
..X.....X...
..X..X..X...
..X.XXXXXX..
.XXXX...X.X.
....XXXXXXX.
..XX........
"""


def test_chained_unions_give_area_27():
    pixels = shape(BLOB_27, 40, 50)
    assert len(pixels) == 27
    beats = frame_beats(flat_image()) + frame_beats(with_pixels(pixels))
    model = pm.run_model(settings(), 32, beats)
    frame = model.frames[1]
    roots = [entry for entry in frame.entries[1:] if not entry.absorbed]
    assert len(roots) == 1
    assert roots[0].area == 27
    assert (roots[0].rmin, roots[0].rmax, roots[0].cmin, roots[0].cmax) == (40, 45, 51, 60)
    assert frame.labels == 4
    records = track_records(model, 1)
    assert len(records) == 1 and records[0]["area"] == 27 and records[0]["state"] == "new"


def test_three_bars_joined_by_one_run():
    bars = """
X...X...X
X...X...X
XXXXXXXXX
X...X...X
X...X...X
"""
    beats = frame_beats(flat_image()) + frame_beats(with_pixels(shape(bars, 10, 10)))
    model = pm.run_model(settings(), 32, beats)
    roots = [entry for entry in model.frames[1].entries[1:] if not entry.absorbed]
    assert [entry.area for entry in roots] == [21]
    assert model.frames[1].labels == 3


def test_label_overflow_drops_whole_runs():
    dots = [(row, column) for row in range(0, 64, 2) for column in range(0, 128, 4)]
    late = square(100, 60)
    beats = frame_beats(flat_image()) + frame_beats(with_pixels(dots + late))
    model = pm.run_model(settings(min_area=1), 32, beats)
    frame = model.frames[1]
    assert frame.labels == 255
    assert frame.overflow
    assert sum(1 for entry in frame.entries[1:] if not entry.absorbed) == 255
    assert summary(model, 1)["overflow"] == 1


def test_missed_frame_keeps_velocity():
    images = [flat_image()]
    for step in range(6):
        if step == 3:
            images.append(flat_image())
            continue
        images.append(with_pixels(square(50, 20 + 4 * step)))
    beats = [beat for image in images for beat in frame_beats(image)]
    model = pm.run_model(settings(), 32, beats)
    states = [track_records(model, frame)[0] for frame in range(1, 7)]
    assert [record["state"] for record in states] == ["new", "matched", "matched", "coasting",
                                                       "matched", "matched"]
    assert [record["vx"] for record in states] == [0, 8, 8, 8, 8, 8]
    assert states[3]["x"] == 2 * (20 + 12) + 2 and states[3]["area"] == 0


def test_track_closes_after_max_misses():
    images = [flat_image(), with_pixels(square(50, 50)), with_pixels(square(50, 50))]
    images += [flat_image()] * 3
    beats = [beat for image in images for beat in frame_beats(image)]
    model = pm.run_model(settings(max_misses=2), 32, beats)
    states = [track_records(model, frame)[0]["state"] for frame in range(1, 6)]
    assert states == ["new", "matched", "coasting", "coasting", "closed"]
    assert summary(model, 5)["tracks"] == 0


def test_crossing_tracks_keep_identity():
    images = [flat_image()]
    for step in range(5):
        top = 33 + 8 * step
        images.append(with_pixels(square(top, 59) + square(61, 66)))
    beats = [beat for image in images for beat in frame_beats(image)]
    model = pm.run_model(settings(), 32, beats)
    for frame in range(2, 6):
        records = {record["track"]: record for record in track_records(model, frame)}
        assert records[0]["state"] == "matched" and records[0]["x"] == 120
        assert records[1]["state"] == "matched" and records[1]["y"] == 124
    assert summary(model, 5)["tracks"] == 2


def scene(meniscus, left, right):
    image = []
    for row in range(pm.ROWS):
        for column in range(pm.COLS):
            if column < left or column >= right:
                value = 30
            elif column < left + 2 or column >= right - 2:
                value = 200
            else:
                value = 150 if row < meniscus else 100
            image.append(value)
    return image


def test_registration_applies_offset_to_next_frame():
    chosen = settings(learn_frames=1, row_lo=16, row_hi=48, ref_row=30, ref_col=64, limit=4)
    images = [scene(30, 20, 108), scene(32, 21, 109), scene(32, 21, 109)]
    beats = [beat for image in images for beat in frame_beats(image)]
    model = pm.run_model(chosen, 32, beats)
    assert [frame.offset for frame in model.frames] == [(0, 0), (0, 0), (2, 1)]
    assert model.frames[1].next_offset == (2, 1)
    assert model.frames[1].labels > 0
    assert model.frames[2].labels == 0


def test_aborted_frame_keeps_offset_and_tracks():
    chosen = settings(learn_frames=1, row_lo=16, row_hi=48, ref_row=30, ref_col=64, limit=4)
    shifted = scene(32, 21, 109)
    images = [shifted, shifted, with_pixels(square(60, 60), base=shifted)]
    beats = [beat for image in images for beat in frame_beats(image)]
    beats += frame_beats(shifted, stop=20 * pm.COLS + 57)
    beats += frame_beats(with_pixels(square(60, 60), base=shifted))
    model = pm.run_model(pm.Settings(**{**vars(chosen), "learn_frames": 2}), 32, beats)
    assert [frame.aborted for frame in model.frames] == [False, False, False, True, False]
    assert model.frames[4].offset == model.frames[3].offset == (2, 1)
    assert model.frames[3].walls[0] != 32
    aborted = summary(model, 3)
    assert aborted["aborted"] == 1 and aborted["labels"] == 0 and aborted["tracks"] == 1
    assert aborted["line_error"] == 0 and aborted["frame"] == 3
    assert len(model.frames[3].records) == 1
    assert model.frames[4].labels == 1
    assert track_records(model, 4)[0]["state"] == "matched"
    assert track_records(model, 4)[0]["age"] == 1


def test_stray_and_line_flags():
    beats = [pm.Beat(5), pm.Beat(6)] + frame_beats(flat_image())
    second = frame_beats(flat_image())
    second[5 * pm.COLS + 40].last = 1
    beats += second
    model = pm.run_model(settings(), 32, beats)
    assert summary(model, 0)["stray"] == 1 and summary(model, 0)["line_error"] == 0
    assert summary(model, 1)["stray"] == 0 and summary(model, 1)["line_error"] == 1


def test_background_update_rounds_away_from_zero():
    background = [0] * pm.PIXELS
    pixels = [None] * pm.PIXELS
    pixels[0] = 100
    pm.update_background(background, pixels, (0, 0), False, 24)
    assert background[0] == 100
    for value, expected, flagged in ((117, 102, False), (60, 99, True), (99, 99, False), (0, 92, True)):
        pixels[0] = value
        foreground = pm.update_background(background, pixels, (0, 0), False, 24)
        assert background[0] == expected and foreground[0] == flagged
    background[0] = 1
    pixels[0] = 0
    pm.update_background(background, pixels, (0, 0), False, 24)
    assert background[0] == 1


def test_labeler_matches_flood_fill():
    import random
    generator = random.Random(7)
    mask = [index // pm.COLS < 24 and generator.random() < 0.45 for index in range(pm.PIXELS)]
    labels, overflow, entries, _ = pm.label_frame(mask, (0, 0))
    assert not overflow
    seen = [False] * pm.PIXELS
    areas = []
    for start in range(pm.PIXELS):
        if not mask[start] or seen[start]:
            continue
        stack = [start]
        seen[start] = True
        area = 0
        while stack:
            index = stack.pop()
            area += 1
            row, column = divmod(index, pm.COLS)
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    y, x = row + dy, column + dx
                    if 0 <= y < pm.ROWS and 0 <= x < pm.COLS and mask[y * pm.COLS + x] and not seen[y * pm.COLS + x]:
                        seen[y * pm.COLS + x] = True
                        stack.append(y * pm.COLS + x)
        areas.append(area)
    roots = [entry.area for entry in entries[1:] if not entry.absorbed]
    assert roots == areas


def test_committed_cases_are_current(tmp_path):
    import filecmp
    import subprocess
    cases = os.path.join(HERE, "cases")
    names = sorted(name for name in os.listdir(cases) if os.path.isdir(os.path.join(cases, name)))
    assert names, "no case folders"
    with open(os.path.join(cases, names[0], "meta.hex")) as meta:
        num_slots = int(meta.read().split()[3], 16)
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--num-slots", str(num_slots),
                    "--out", str(tmp_path)], check=True, capture_output=True,
                   env={**os.environ, "PTK_MODEL_DIR": MODEL_DIR})
    for name in names:
        parts = sorted(part for part in os.listdir(os.path.join(tmp_path, name)) if part.endswith(".hex"))
        committed = sorted(part for part in os.listdir(os.path.join(cases, name)) if part.endswith(".hex"))
        assert parts == committed, f"{name}: the generator writes {parts}, the folder holds {committed}"
        for part in parts:
            assert filecmp.cmp(os.path.join(cases, name, part), os.path.join(tmp_path, name, part),
                               shallow=False), f"{name}/{part} differs from the generator's output"


def test_equal_distances_go_to_the_lower_slot():
    tracker = pm.Tracker(4, settings(gate=32))
    for index, qx in ((1, 90), (2, 110)):
        slot = tracker.slots[index]
        slot.valid = True
        slot.track = index
        slot.px = slot.qx = qx
        slot.py = slot.qy = 100
    entries = [pm.Entry(), pm.Entry(cmin=50, cmax=50, rmin=50, rmax=50, area=4)]
    assert tracker.associate(1, entries) == (1, 0, False)
    assert tracker.slots[1].claimed and not tracker.slots[2].claimed


def test_aborted_frame_is_not_a_learning_frame():
    particle = with_pixels(square(60, 60))
    beats = frame_beats(flat_image()) + frame_beats(particle, stop=5000)
    beats += frame_beats(particle) + frame_beats(with_pixels(square(60, 80)))
    model = pm.run_model(settings(learn_frames=2), 32, beats)
    assert [frame.learning for frame in model.frames] == [True, True, True, False]
    assert model.frames[2].labels == 0
    assert model.frames[3].labels == 2


def test_wall_band_edges():
    walls = (20, 108)
    assert pm.near_wall(23, 25, walls, 3) and not pm.near_wall(24, 26, walls, 3)
    assert pm.near_wall(15, 17, walls, 3) and not pm.near_wall(14, 16, walls, 3)
    assert pm.near_wall(103, 105, walls, 3) and not pm.near_wall(102, 104, walls, 3)
    assert pm.near_wall(111, 113, walls, 3) and not pm.near_wall(112, 114, walls, 3)
    assert pm.near_wall(18, 22, walls, 1) and pm.near_wall(0, 127, walls, 1)
    assert pm.near_wall(5, 5, walls, 15) and not pm.near_wall(4, 4, walls, 15)
    assert not pm.near_wall(20, 20, walls, 0) and not pm.near_wall(108, 108, walls, 0)


def full_tracker(margin_blob, margin):
    tracker = pm.Tracker(2, settings(gate=32))
    for index, (qx, qy) in enumerate(((120, 60), (130, 200))):
        slot = tracker.slots[index]
        slot.valid = True
        slot.track = index
        slot.px = slot.qx = qx
        slot.py = slot.qy = qy
    entries = [pm.Entry(), margin_blob]
    decisions = []
    return tracker, tracker.associate(1, entries, (20, 108), margin, decisions), decisions


def test_near_wall_blob_without_candidate_opens_nothing():
    blob = pm.Entry(cmin=26, cmax=28, rmin=50, rmax=52, area=9)
    tracker, counts, decisions = full_tracker(blob, 8)
    assert counts == (1, 0, False) and decisions == [(1, "near_wall", None)]
    assert all(not slot.claimed for slot in tracker.slots)

    # the same blob with the margin off, or one column further in, finds every slot taken
    _, counts, decisions = full_tracker(blob, 0)
    assert counts == (1, 0, True) and decisions == [(1, "slots_full", None)]
    _, counts, _ = full_tracker(pm.Entry(cmin=29, cmax=31, rmin=50, rmax=52, area=9), 8)
    assert counts == (1, 0, True)

    tracker = pm.Tracker(4, settings())
    entries = [pm.Entry(), blob, pm.Entry(cmin=60, cmax=62, rmin=50, rmax=52, area=9)]
    assert tracker.associate(2, entries, (20, 108), 8) == (2, 1, False)
    assert [slot.valid for slot in tracker.slots] == [True, False, False, False]
    assert tracker.slots[0].mx == 122


def test_near_wall_blob_matches_its_track():
    tracker = pm.Tracker(4, settings(gate=32))
    slot = tracker.slots[2]
    slot.valid = True
    slot.px = slot.qx = 50
    slot.py = slot.qy = 100
    entries = [pm.Entry(), pm.Entry(cmin=22, cmax=24, rmin=49, rmax=51, area=9)]
    decisions = []
    assert tracker.associate(1, entries, (20, 108), 15, decisions) == (1, 0, False)
    assert decisions == [(1, "matched", 2)] and slot.claimed and slot.mx == 46


def wall_scene(left, right, pixels=()):
    return with_pixels(pixels, level=230, base=scene(30, left, right))


def test_margin_zero_is_the_base_design():
    chosen = settings(learn_frames=1, row_lo=16, row_hi=48, ref_row=30, ref_col=64, limit=4)
    reflections = square(10, 26) + square(110, 100) + square(40, 60)
    moved = [(row, column + 1) for row, column in reflections]
    images = [wall_scene(20, 108), wall_scene(20, 108, reflections), wall_scene(21, 109, moved)]
    beats = [beat for image in images for beat in frame_beats(image)]
    base = pm.run_model(chosen, 32, beats)
    zero = pm.run_model(chosen, 32, beats, margins=[0, 0, 0])
    assert [record.value for record in zero.records] == [record.value for record in base.records]
    assert summary(base, 1)["opened"] == 3

    # the moved walls show as four blobs one column wide, which open tracks at margin 0
    assert summary(base, 2)["opened"] == 4 and summary(base, 2)["blobs"] == 7
    assert [record["state"] for record in track_records(base, 2)[:3]] == ["matched"] * 3
    assert pm.Settings.from_writes(chosen.register_writes()) == chosen
    with_margin = pm.Settings(**{**vars(chosen), "wall_margin": 11})
    assert with_margin.register_writes()[-1] == (pm.ADDR_CTRL, 0xB000 | 0x211)
    assert pm.Settings.from_writes(with_margin.register_writes()).wall_margin == 11


def test_margin_uses_the_walls_of_the_frame():
    # the vial moves one column in frame 2, whose own walls are then 21 and 109
    chosen = settings(learn_frames=1, row_lo=16, row_hi=48, ref_row=30, ref_col=64, limit=4)
    probes = square(60, 28) + square(90, 28)
    images = [wall_scene(20, 108), wall_scene(20, 108, square(60, 60)),
              wall_scene(21, 109, [(row, column + 1) for row, column in probes]),
              wall_scene(21, 109, [(row, column + 1) for row, column in probes])]
    beats = [beat for image in images for beat in frame_beats(image)]
    model = pm.run_model(chosen, 32, beats, margins=[0, 8, 8, 8])
    assert model.frames[2].reference_walls == (21, 109)
    assert model.frames[2].offset == (0, 0) and model.frames[3].offset == (0, 1)
    assert model.frames[3].reference_walls == (20, 108)

    # cmin 29 lies on the band edge of wall 21, one column outside that of wall 20
    assert summary(model, 2)["opened"] == 0
    assert model.frames[2].refused == 6
    assert summary(model, 3)["opened"] == 0 and model.frames[3].refused == 2
    refused = [model.frames[3].entries[label] for label, outcome, _ in model.frames[3].decisions
               if outcome == "near_wall"]
    assert [(entry.cmin, entry.rmin) for entry in refused] == [(28, 60), (28, 90)]


def test_track_keeps_matching_into_the_band():
    chosen = settings(learn_frames=1, row_lo=16, row_hi=48, ref_row=30, ref_col=64, limit=0)
    images = [wall_scene(20, 108)]
    images += [wall_scene(20, 108, square(70, 40 - 5 * step) + (square(100, 24) if step == 3 else []))
               for step in range(6)]
    beats = [beat for image in images for beat in frame_beats(image)]
    margins = [0, 8, 8, 8, 8, 8, 0]
    model = pm.run_model(chosen, 32, beats, margins)
    states = [track_records(model, frame)[0] for frame in range(1, 7)]
    assert [record["state"] for record in states] == ["new"] + ["matched"] * 5
    assert [record["x"] for record in states] == [82, 72, 62, 52, 42, 32]
    assert [record["track"] for record in states] == [0] * 6
    assert [pm.near_wall(42 - 5 * step - 2, 42 - 5 * step, (20, 108), 8) for step in range(1, 6)] == \
        [False, False, True, True, True]
    assert model.frames[4].refused == 1 and summary(model, 4)["blobs"] == 2
    assert summary(model, 4)["opened"] == 0 and summary(model, 4)["slots_full"] == 0
