"""Reference model of the Timaru-PTK datapath, frame by frame and bit for bit."""

from dataclasses import dataclass, field

ROWS = 128
COLS = 128
PIXELS = ROWS * COLS
MAX_LABEL = 255

NEW = 0
MATCHED = 1
COASTING = 2
CLOSED = 3
STATE_NAMES = ("new", "matched", "coasting", "closed")

ADDR_CTRL = 0x000
ADDR_DETECT = 0x004
ADDR_WINDOW = 0x008
ADDR_RANGE = 0x00C


@dataclass
class Settings:
    learn_frames: int = 4
    max_misses: int = 2
    threshold: int = 24
    min_area: int = 4
    gate: int = 32
    row_lo: int = 8
    row_hi: int = 120
    ref_row: int = 64
    ref_col: int = 64
    limit: int = 0
    wall_margin: int = 0

    def register_writes(self):
        detect = (self.threshold & 0xFF) | (self.min_area & 0xFF) << 8 | (self.gate & 0x1FF) << 16
        window = ((self.row_lo & 0x7F) | (self.row_hi & 0x7F) << 8
                  | (self.ref_row & 0x7F) << 16 | (self.ref_col & 0x7F) << 24)
        ctrl = (1 | (self.learn_frames & 0xF) << 4 | (self.max_misses & 0xF) << 8
                | (self.wall_margin & 0xF) << 12)
        return [
            (ADDR_DETECT, detect),
            (ADDR_WINDOW, window),
            (ADDR_RANGE, self.limit & 0xF),
            (ADDR_CTRL, ctrl),
        ]

    @classmethod
    def from_writes(cls, writes):
        settings = cls()
        for address, data in writes:
            if address == ADDR_CTRL:
                settings.learn_frames = (data >> 4) & 0xF
                settings.max_misses = (data >> 8) & 0xF
                settings.wall_margin = (data >> 12) & 0xF
            elif address == ADDR_DETECT:
                settings.threshold = data & 0xFF
                settings.min_area = (data >> 8) & 0xFF
                settings.gate = (data >> 16) & 0x1FF
            elif address == ADDR_WINDOW:
                settings.row_lo = data & 0x7F
                settings.row_hi = (data >> 8) & 0x7F
                settings.ref_row = (data >> 16) & 0x7F
                settings.ref_col = (data >> 24) & 0x7F
            elif address == ADDR_RANGE:
                settings.limit = data & 0xF
        return settings


@dataclass
class Beat:
    data: int
    user: int = 0
    last: int = 0
    idle: int = 0


@dataclass
class Entry:
    cmin: int = 0
    cmax: int = 0
    rmin: int = 0
    rmax: int = 0
    area: int = 0
    absorbed: bool = False

    def word(self):
        return (self.cmin | self.cmax << 7 | self.rmin << 14 | self.rmax << 21
                | self.area << 28 | int(self.absorbed) << 43)


@dataclass
class Slot:
    valid: bool = False
    track: int = 0
    px: int = 0
    py: int = 0
    vx: int = 0
    vy: int = 0
    qx: int = 0
    qy: int = 0
    age: int = 0
    misses: int = 0
    claimed: bool = False
    opened: bool = False
    mx: int = 0
    my: int = 0
    marea: int = 0


@dataclass
class Record:
    value: int
    last: bool


@dataclass
class FrameResult:
    number: int
    aborted: bool
    learning: bool
    offset: tuple
    next_offset: tuple
    walls: tuple
    line_error: bool
    stray: bool
    foreground: list = field(default_factory=list)
    labels: int = 0
    overflow: bool = False
    entries: list = field(default_factory=list)
    blobs: int = 0
    opened: int = 0
    slots_full: bool = False
    slots: list = field(default_factory=list)
    records: list = field(default_factory=list)
    margin: int = 0
    reference_walls: tuple = (0, 0)
    refused: int = 0
    decisions: list = field(default_factory=list)


def clamp(value, low, high):
    return max(low, min(high, value))


def signed_field(value, bits):
    return value & ((1 << bits) - 1)


def track_record(state, slot_index, frame, slot, area):
    vx = clamp(slot.vx, -64, 63)
    vy = clamp(slot.vy, -64, 63)
    return (state << 61
            | slot_index << 55
            | (frame & 0xF) << 51
            | (slot.track & 0xFF) << 43
            | (slot.px & 0xFF) << 35
            | (slot.py & 0xFF) << 27
            | signed_field(vx, 7) << 20
            | signed_field(vy, 7) << 13
            | min(slot.age, 31) << 8
            | min(area, 255))


def summary_record(frame, aborted, overflow, slots_full, line_error, stray,
                   tracks, opened, blobs, labels):
    return (1 << 63
            | int(aborted) << 62
            | int(overflow) << 61
            | int(slots_full) << 60
            | int(line_error) << 59
            | int(stray) << 58
            | (tracks & 0x3F) << 52
            | (opened & 0x3F) << 46
            | min(blobs, 255) << 38
            | (labels & 0xFF) << 30
            | (frame & 0xFFFF))


def decode_record(value):
    if value >> 63:
        return {
            "kind": "summary",
            "aborted": (value >> 62) & 1,
            "overflow": (value >> 61) & 1,
            "slots_full": (value >> 60) & 1,
            "line_error": (value >> 59) & 1,
            "stray": (value >> 58) & 1,
            "tracks": (value >> 52) & 0x3F,
            "opened": (value >> 46) & 0x3F,
            "blobs": (value >> 38) & 0xFF,
            "labels": (value >> 30) & 0xFF,
            "frame": value & 0xFFFF,
        }

    def signed7(raw):
        return raw - 128 if raw & 0x40 else raw

    return {
        "kind": "track",
        "state": STATE_NAMES[(value >> 61) & 3],
        "slot": (value >> 55) & 0x3F,
        "frame": (value >> 51) & 0xF,
        "track": (value >> 43) & 0xFF,
        "x": (value >> 35) & 0xFF,
        "y": (value >> 27) & 0xFF,
        "vx": signed7((value >> 20) & 0x7F),
        "vy": signed7((value >> 13) & 0x7F),
        "age": (value >> 8) & 0x1F,
        "area": value & 0xFF,
    }


def registration(pixels, settings):
    row_sums = [0] * ROWS
    column_sums = [0] * COLS
    for index, pixel in enumerate(pixels):
        if pixel is None:
            continue
        row, column = divmod(index, COLS)
        row_sums[row] += pixel
        column_sums[column] += pixel

    meniscus = None
    best = -1
    for row in range(max(settings.row_lo, 1), settings.row_hi + 1):
        step = abs(row_sums[row] - row_sums[row - 1])
        if step > best:
            best = step
            meniscus = row
    if meniscus is None:
        meniscus = settings.ref_row

    def strongest_edge(first, last):
        best_column = first
        best_step = -1
        for column in range(first, last + 1):
            step = abs(column_sums[column] - column_sums[column - 1])
            if step > best_step:
                best_step = step
                best_column = column
        return best_column

    left = strongest_edge(1, 63)
    right = strongest_edge(64, 127)
    dr = clamp(meniscus - settings.ref_row, -settings.limit, settings.limit)
    dc = clamp((left + right) // 2 - settings.ref_col, -settings.limit, settings.limit)
    return (meniscus, left, right), (dr, dc)


def update_background(background, pixels, offset, learning, threshold):
    dr, dc = offset
    foreground = [False] * PIXELS
    for index, pixel in enumerate(pixels):
        if pixel is None:
            continue
        row, column = divmod(index, COLS)
        ref_row = row - dr
        ref_column = column - dc
        if not (0 <= ref_row < ROWS and 0 <= ref_column < COLS):
            continue
        address = ref_row * COLS + ref_column
        level = background[address]
        if learning or level == 0:
            background[address] = max(pixel, 1)
            continue
        difference = pixel - level
        foreground[index] = abs(difference) > threshold
        step = (abs(difference) + 15) // 16
        if difference > 0:
            level += step
        elif difference < 0:
            level -= step
        background[address] = max(level, 1)
    return foreground


def label_frame(foreground, offset):
    """Streaming 8-connected labeling as the specification's procedure states it."""
    parent = list(range(MAX_LABEL + 1))

    def root(label):
        while parent[label] != label:
            label = parent[label]
        return label

    def join(first, second):
        first = root(first)
        second = root(second)
        low = min(first, second)
        parent[max(first, second)] = low
        return low

    next_label = 1
    overflow = False
    above = [0] * COLS
    pixel_labels = [0] * PIXELS

    for row in range(ROWS):
        current = [0] * COLS
        in_run = False
        dropped = False
        run_label = 0
        base = row * COLS
        for column in range(COLS):
            if not foreground[base + column]:
                in_run = False
                continue

            if in_run:
                if dropped:
                    continue
                label = root(run_label)
                if column + 1 < COLS and above[column + 1]:
                    upper = root(above[column + 1])
                    if upper != label:
                        label = join(label, upper)
            else:
                in_run = True
                neighbours = set()
                for neighbour in (column - 1, column, column + 1):
                    if 0 <= neighbour < COLS and above[neighbour]:
                        neighbours.add(root(above[neighbour]))
                if neighbours:
                    label = min(neighbours)
                    for other in neighbours:
                        if other != label:
                            join(label, other)
                    dropped = False
                elif next_label <= MAX_LABEL:
                    label = next_label
                    next_label += 1
                    dropped = False
                else:
                    # a run that needs a label after 255 stays unlabeled whole
                    dropped = True
                    overflow = True
                    continue

            run_label = label
            current[column] = label
            pixel_labels[base + column] = label
        above = current

    labels = next_label - 1
    dr, dc = offset
    entries = [Entry() for _ in range(labels + 1)]
    for label in range(1, labels + 1):
        entries[label].absorbed = root(label) != label
    for index, label in enumerate(pixel_labels):
        if not label:
            continue
        row, column = divmod(index, COLS)
        entry = entries[root(label)]
        ref_row = row - dr
        ref_column = column - dc
        if entry.area == 0:
            entry.rmin = entry.rmax = ref_row
            entry.cmin = entry.cmax = ref_column
        else:
            entry.rmin = min(entry.rmin, ref_row)
            entry.rmax = max(entry.rmax, ref_row)
            entry.cmin = min(entry.cmin, ref_column)
            entry.cmax = max(entry.cmax, ref_column)
        entry.area += 1
    return labels, overflow, entries, pixel_labels


def near_wall(cmin, cmax, walls, margin):
    """True when the box columns reach into the band of margin columns on either side of a wall column."""
    if margin == 0:
        return False
    return any(cmin <= wall + margin and cmax + margin >= wall for wall in walls)


class Tracker:
    def __init__(self, num_slots, settings):
        self.settings = settings
        self.slots = [Slot() for _ in range(num_slots)]
        self.next_track = 0

    def valid_count(self):
        return sum(1 for slot in self.slots if slot.valid)

    def associate(self, labels, entries, walls=(0, 0), margin=0, decisions=None):
        settings = self.settings
        for slot in self.slots:
            slot.claimed = False
            slot.opened = False
        blobs = 0
        opened = 0
        slots_full = False
        if decisions is None:
            decisions = []

        for label in range(1, labels + 1):
            entry = entries[label]
            if entry.absorbed or entry.area < settings.min_area:
                continue
            blobs += 1
            cx = entry.cmin + entry.cmax
            cy = entry.rmin + entry.rmax

            winner = None
            winner_distance = None
            for index, slot in enumerate(self.slots):
                if not slot.valid or slot.claimed:
                    continue
                distance = abs(cx - slot.qx) + abs(cy - slot.qy)
                if distance > settings.gate:
                    continue
                if winner is None or distance < winner_distance:
                    winner = index
                    winner_distance = distance

            if winner is None:
                # a reflection at the glass may match a track but never opens one
                if near_wall(entry.cmin, entry.cmax, walls, margin):
                    decisions.append((label, "near_wall", None))
                    continue
                winner = next((index for index, slot in enumerate(self.slots) if not slot.valid), None)
                if winner is None:
                    slots_full = True
                    decisions.append((label, "slots_full", None))
                    continue
                slot = self.slots[winner]
                slot.valid = True
                slot.opened = True
                slot.track = self.next_track
                self.next_track = (self.next_track + 1) & 0xFF
                opened += 1
                decisions.append((label, "opened", winner))
            else:
                decisions.append((label, "matched", winner))

            slot = self.slots[winner]
            slot.claimed = True
            slot.mx = cx
            slot.my = cy
            slot.marea = entry.area
        return blobs, opened, slots_full

    def sweep(self, frame):
        max_misses = self.settings.max_misses
        records = []
        for index, slot in enumerate(self.slots):
            if not slot.valid:
                continue
            area = 0
            if slot.opened:
                state = NEW
                slot.px, slot.py = slot.mx, slot.my
                slot.vx = slot.vy = 0
                slot.qx, slot.qy = slot.mx, slot.my
                slot.age = 0
                slot.misses = 0
                area = slot.marea
            elif slot.claimed:
                state = MATCHED
                slot.vx = slot.mx - slot.px
                slot.vy = slot.my - slot.py
                slot.px, slot.py = slot.mx, slot.my
                slot.qx = slot.px + slot.vx
                slot.qy = slot.py + slot.vy
                slot.age = min(slot.age + 1, 31)
                slot.misses = 0
                area = slot.marea
            elif (slot.misses + 1 <= max_misses
                  and 0 <= slot.qx <= 254 and 0 <= slot.qy <= 254):
                state = COASTING
                slot.px, slot.py = slot.qx, slot.qy
                slot.qx = slot.px + slot.vx
                slot.qy = slot.py + slot.vy
                slot.age = min(slot.age + 1, 31)
                slot.misses = min(slot.misses + 1, 15)
            else:
                state = CLOSED
                slot.age = min(slot.age + 1, 31)
                slot.valid = False
            records.append(track_record(state, index, frame, slot, area))
            slot.claimed = False
            slot.opened = False
        return records


class Model:
    def __init__(self, settings, num_slots=32, margins=None):
        self.settings = settings
        self.num_slots = num_slots
        self.margins = margins
        self.background = [0] * PIXELS
        self.offset = (0, 0)
        self.complete_frames = 0
        self.frame_count = 0
        self.tracker = Tracker(num_slots, settings)
        self.records = []
        self.frames = []
        self.incomplete = 0

    def run(self, beats):
        in_frame = False
        stray_pending = False
        position = 0
        pixels = None
        line_error = False
        stray = False
        number = 0

        def start():
            nonlocal in_frame, position, pixels, line_error, stray, stray_pending, number
            in_frame = True
            position = 0
            pixels = [None] * PIXELS
            line_error = False
            stray = stray_pending
            stray_pending = False
            number = self.frame_count
            self.frame_count += 1

        for beat in beats:
            if not in_frame:
                if not beat.user:
                    stray_pending = True
                    continue
                start()
            elif beat.user:
                # positions not received stay None: filler beats
                self.process_frame(number, pixels, True, line_error, stray)
                start()

            column = position % COLS
            if bool(beat.last) != (column == COLS - 1):
                line_error = True
            pixels[position] = beat.data & 0xFF
            position += 1
            if position == PIXELS:
                self.process_frame(number, pixels, False, line_error, stray)
                in_frame = False

        if in_frame:
            self.incomplete += 1
        return self.records

    def process_frame(self, number, pixels, aborted, line_error, stray):
        settings = self.settings
        learning = self.complete_frames < settings.learn_frames
        offset = self.offset
        walls, next_offset = registration(pixels, settings)
        foreground = update_background(self.background, pixels, offset, learning, settings.threshold)
        labels, overflow, entries, _ = label_frame(foreground, offset)

        result = FrameResult(number=number, aborted=aborted, learning=learning, offset=offset,
                             next_offset=offset if aborted else next_offset, walls=walls,
                             line_error=line_error, stray=stray, foreground=foreground)
        result.overflow = overflow

        if aborted:
            records = [summary_record(number, True, overflow, False, line_error, stray,
                                      self.tracker.valid_count(), 0, 0, 0)]
        else:
            result.labels = labels
            result.entries = entries
            result.margin = settings.wall_margin if self.margins is None else self.margins[number]
            meniscus, left, right = walls
            result.reference_walls = (clamp(left - offset[1], 0, COLS - 1), clamp(right - offset[1], 0, COLS - 1))
            blobs, opened, slots_full = self.tracker.associate(labels, entries, result.reference_walls,
                                                               result.margin, result.decisions)
            result.refused = sum(1 for _, outcome, _ in result.decisions if outcome == "near_wall")
            result.blobs = blobs
            result.opened = opened
            result.slots_full = slots_full
            result.slots = [Slot(**vars(slot)) for slot in self.tracker.slots]
            records = self.tracker.sweep(number)
            records.append(summary_record(number, False, overflow, slots_full, line_error, stray,
                                          self.tracker.valid_count(), opened, blobs, labels))
            self.offset = next_offset
            self.complete_frames += 1

        result.records = records
        for index, value in enumerate(records):
            self.records.append(Record(value, index == len(records) - 1))
        self.frames.append(result)


def run_model(settings, num_slots, beats, margins=None):
    model = Model(settings, num_slots, margins)
    model.run(beats)
    return model


def dump_frames(model, folder):
    import os
    os.makedirs(folder, exist_ok=True)
    for frame in model.frames:
        path = os.path.join(folder, f"frame_{frame.number:03d}.txt")
        with open(path, "w") as out:
            out.write(f"frame {frame.number} aborted {int(frame.aborted)} learning {int(frame.learning)}\n")
            out.write(f"offset used {frame.offset} next offset {frame.next_offset}\n")
            out.write(f"meniscus, left, right (raw) {frame.walls}\n")
            out.write(f"labels {frame.labels} overflow {int(frame.overflow)} blobs {frame.blobs} "
                      f"opened {frame.opened} slots_full {int(frame.slots_full)}\n")
            out.write(f"line_error {int(frame.line_error)} stray {int(frame.stray)}\n")
            out.write(f"wall margin {frame.margin} walls (reference) {frame.reference_walls} "
                      f"refused near a wall {frame.refused}\n\n")
            out.write("foreground (raw positions)\n")
            for row in range(ROWS):
                line = "".join("#" if frame.foreground[row * COLS + column] else "."
                               for column in range(COLS))
                out.write(line + "\n")
            out.write("\nblob list\n")
            for label, entry in enumerate(frame.entries):
                if label == 0:
                    continue
                if entry.absorbed:
                    out.write(f"{label:3d} absorbed\n")
                else:
                    out.write(f"{label:3d} rows {entry.rmin}..{entry.rmax} cols {entry.cmin}..{entry.cmax} "
                              f"area {entry.area} word {entry.word():012x}\n")
            out.write("\nassociation\n")
            for label, outcome, slot in frame.decisions:
                out.write(f"{label:3d} {outcome}" + ("" if slot is None else f" slot {slot}") + "\n")
            out.write("\nslots after association\n")
            for index, slot in enumerate(frame.slots):
                if slot.valid:
                    out.write(f"{index:2d} track {slot.track} p ({slot.px},{slot.py}) v ({slot.vx},{slot.vy}) "
                              f"q ({slot.qx},{slot.qy}) age {slot.age} misses {slot.misses} "
                              f"claimed {int(slot.claimed)} opened {int(slot.opened)} "
                              f"m ({slot.mx},{slot.my},{slot.marea})\n")
            out.write("\nrecords\n")
            for value in frame.records:
                out.write(f"{value:016x} {decode_record(value)}\n")
