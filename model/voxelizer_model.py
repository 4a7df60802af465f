import argparse
import sys
from dataclasses import dataclass, field

UNIT = 1 << 16
ROOT_HALF = 1 << 16
WORKSPACE = 1 << 17
MAX_DEPTH = 9

KIND_JOB = 0
KIND_WRITE = 1
KIND_READ = 2

ORIGIN_X = 0x00
ORIGIN_Y = 0x01
ORIGIN_Z = 0x02
DEPTH = 0x03
JOB_COUNT = 0x10
RECORD_COUNT = 0x11
DROP_COUNT = 0x12
EXPANSION_COUNT = 0x13
LANE_COUNT = 0x14

WRITABLE = (ORIGIN_X, ORIGIN_Y, ORIGIN_Z, DEPTH)
RESET_DEPTH = 9
COUNTER_MASK = (1 << 32) - 1

RESET = "reset"


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bits_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def default_margin(level):
    return 3 * level + 3


def octant_signs(octant):
    return tuple(1 if octant >> m & 1 else -1 for m in range(3))


# beat formats

def header(start, index, kind):
    return start << 127 | index << 125 | kind << 122


def write_beat(address, value):
    return header(1, 0, KIND_WRITE) | (address & 0xFF) << 112 | (value & COUNTER_MASK)


def read_beat(address, tag):
    return header(1, 0, KIND_READ) | (address & 0xFF) << 112 | (tag & 0xFF) << 104


def pack18(values):
    word = 0
    for position, value in enumerate(values):
        word |= wrap_unsigned(value, 18) << (18 * position)
    return word


@dataclass
class Descriptor:
    tag: int
    center: tuple
    half: tuple
    rotation: tuple

    def beats(self):
        first = header(1, 0, KIND_JOB) | (self.tag & 0xFF) << 112 | pack18(self.center + self.half)
        second = header(0, 1, KIND_JOB) | pack18(self.rotation[0] + self.rotation[1])
        third = header(0, 2, KIND_JOB) | pack18(self.rotation[2])
        return [first, second, third]

    @classmethod
    def from_beats(cls, beats):
        def unpack(word, count, signed):
            values = []
            for position in range(count):
                raw = bits_of(word, 18 * position, 18)
                values.append(wrap_signed(raw, 18) if signed else raw)
            return tuple(values)

        center = unpack(beats[0], 3, True)
        half = unpack(beats[0] >> 54, 3, False)
        rows = unpack(beats[1], 6, True)
        rotation = (rows[0:3], rows[3:6], unpack(beats[2], 3, True))
        return cls(bits_of(beats[0], 112, 8), center, half, rotation)

    def in_legal_range(self, origin):
        inside = all(0 <= self.center[m] - origin[m] < WORKSPACE for m in range(3))
        small = all(0 <= h <= 32768 for h in self.half)
        bounded = all(abs(entry) <= UNIT for row in self.rotation for entry in row)
        return inside and small and bounded


# axes and job setup

def axis_terms(rotation):
    terms = []
    for i in range(3):
        terms.append(tuple((1, UNIT if m == i else 0) for m in range(3)))
    for j in range(3):
        terms.append(tuple((1, rotation[m][j]) for m in range(3)))
    for i in range(3):
        for j in range(3):
            row = [(1, 0), (1, 0), (1, 0)]
            row[(i + 1) % 3] = (-1, rotation[(i + 2) % 3][j])
            row[(i + 2) % 3] = (1, rotation[(i + 1) % 3][j])
            terms.append(tuple(row))
    return terms


def radius_numerators(half, rotation):
    # world axes and cross axes carry a Q1.16 scale, box axes do not
    world = [sum(half[j] * abs(rotation[i][j]) for j in range(3)) for i in range(3)]
    box = [half[j] for j in range(3)]
    cross = []
    for i in range(3):
        for j in range(3):
            cross.append(half[(j + 1) % 3] * abs(rotation[i][(j + 2) % 3])
                         + half[(j + 2) % 3] * abs(rotation[i][(j + 1) % 3]))
    return world, box, cross


@dataclass
class JobSetup:
    terms: list
    projection: list
    radius: list
    norm: list


def setup_job(descriptor, origin):
    offset = [descriptor.center[m] - origin[m] - ROOT_HALF for m in range(3)]
    terms = axis_terms(descriptor.rotation)
    projection = []
    norm = []
    for axis in terms:
        total = sum(sigma * entry * offset[m] for m, (sigma, entry) in enumerate(axis))
        projection.append(wrap_signed(total >> 16, 18))
        norm.append(sum(abs(entry) for sigma, entry in axis))
    world, box, cross = radius_numerators(descriptor.half, descriptor.rotation)
    radius = [wrap_unsigned(value >> 16, 18) for value in world]
    radius += [wrap_unsigned(value, 18) for value in box]
    radius += [wrap_unsigned(value >> 16, 18) for value in cross]
    return JobSetup(terms, projection, radius, norm)


def step_table(terms, level):
    table = []
    for octant in range(8):
        signs = octant_signs(octant)
        table.append(tuple(sum(signs[m] * sigma * (entry >> level)
                               for m, (sigma, entry) in enumerate(axis))
                           for axis in terms))
    return table


# fixed-point traversal

@dataclass
class Traversal:
    records: list
    expansions: int
    leaves: set


def traverse(setup, depth, margin=default_margin, collect_leaves=False):
    frame_top = max(depth - 3, 0)
    steps = [None] + [step_table(setup.terms, level) for level in range(1, depth + 1)]
    bounds = [None] + [tuple(setup.radius[k] + (setup.norm[k] >> level) + margin(level)
                             for k in range(15))
                       for level in range(1, depth + 1)]
    records = []
    leaves = set()
    expansions = 0

    def expand(level, key, projection):
        nonlocal expansions
        expansions += 1

        # a frame keeps 18 bits, the nodes below it are formed on 20
        if level <= frame_top:
            base = [wrap_signed(value, 18) for value in projection]
        else:
            base = projection

        child_level = level + 1
        bound = bounds[child_level]
        mask = 0
        for octant, step in enumerate(steps[child_level]):
            child = [wrap_signed(base[k] - step[k], 20) for k in range(15)]
            if all(abs(child[k]) <= bound[k] for k in range(15)):
                if child_level == depth:
                    mask |= 1 << octant
                else:
                    expand(child_level, key << 3 | octant, child)

        if child_level == depth and mask:
            records.append((key, mask))
            if collect_leaves:
                leaves.update(key << 3 | octant for octant in range(8) if mask >> octant & 1)

    expand(0, 0, list(setup.projection))
    return Traversal(records, expansions, leaves)


# double-precision traversal

def traverse_exact(descriptor, origin, depth):
    """Leaves kept by the separating-axis test in real arithmetic.

    Every operand is an integer or a dyadic fraction well inside 53 bits, so the
    doubles below hold the exact real values and the comparison has no rounding.
    """
    offset = [descriptor.center[m] - origin[m] - ROOT_HALF for m in range(3)]
    terms = axis_terms(descriptor.rotation)
    coefficients = [[sigma * entry for sigma, entry in axis] for axis in terms]
    projection = [float(sum(c * offset[m] for m, c in enumerate(axis))) / UNIT
                  for axis in coefficients]
    norm = [float(sum(abs(c) for c in axis)) for axis in coefficients]
    world, box, cross = radius_numerators(descriptor.half, descriptor.rotation)
    radius = [value / UNIT for value in world] + [float(value) for value in box]
    radius += [value / UNIT for value in cross]

    steps = [None]
    bounds = [None]
    for level in range(1, depth + 1):
        scale = float(1 << level)
        table = []
        for octant in range(8):
            signs = octant_signs(octant)
            table.append(tuple(sum(signs[m] * c for m, c in enumerate(axis)) / scale
                               for axis in coefficients))
        steps.append(table)
        bounds.append(tuple(radius[k] + norm[k] / scale for k in range(15)))

    leaves = set()

    def expand(level, key, values):
        child_level = level + 1
        bound = bounds[child_level]
        for octant, step in enumerate(steps[child_level]):
            child = [values[k] - step[k] for k in range(15)]
            if all(abs(child[k]) <= bound[k] for k in range(15)):
                if child_level == depth:
                    leaves.add(key << 3 | octant)
                else:
                    expand(child_level, key << 3 | octant, child)

    expand(0, 0, projection)
    return leaves


# ingress framing

def frame_stream(events):
    """Yield ("packet", beats), ("drop",) and (RESET,) in stream order."""
    pending = None
    for event in events:
        if event == RESET:
            pending = None
            yield (RESET,)
            continue

        beat = event
        start = bits_of(beat, 127, 1)
        index = bits_of(beat, 125, 2)
        kind = bits_of(beat, 122, 3)

        if start:
            if pending is not None:
                pending = None
                yield ("drop",)
            if index != 0 or kind > KIND_READ:
                yield ("drop",)
            elif kind == KIND_JOB:
                pending = [beat]
            else:
                yield ("packet", [beat])
            continue

        if pending is None:
            continue
        if index == len(pending) and kind == KIND_JOB:
            pending.append(beat)
            if len(pending) == 3:
                yield ("packet", pending)
                pending = None
        else:
            pending = None
            yield ("drop",)


# output beats

def record_beat(tag, key, mask, first):
    return 0 << 62 | first << 61 | (tag & 0xFF) << 40 | (key & 0xFFFFFF) << 8 | mask


def end_beat(tag, count, first):
    return 1 << 62 | first << 61 | (tag & 0xFF) << 40 | (count & COUNTER_MASK)


def response_beat(address, tag, value):
    return 2 << 62 | 1 << 61 | (address & 0xFF) << 48 | (tag & 0xFF) << 40 | (value & COUNTER_MASK)


@dataclass
class JobResult:
    tag: int
    depth: int
    origin: tuple
    descriptor: Descriptor
    records: list
    expansions: int
    legal: bool
    missed: list = field(default_factory=list)
    extra: int = 0
    checked: bool = False


@dataclass
class ReadResult:
    address: int
    tag: int
    low: int
    high: int
    beat: int


@dataclass
class Run:
    output: list = field(default_factory=list)
    upper: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    packets: int = 0
    writes: int = 0
    drops: int = 0
    resets: int = 0

    @property
    def records(self):
        return sum(len(job.records) for job in self.jobs)

    @property
    def expansions(self):
        return sum(job.expansions for job in self.jobs)

    @property
    def checked_jobs(self):
        return [job for job in self.jobs if job.checked]

    @property
    def missed_leaves(self):
        return sum(len(job.missed) for job in self.jobs)

    @property
    def extra_leaves(self):
        return sum(job.extra for job in self.checked_jobs)

    def check_passed(self):
        return bool(self.checked_jobs) and self.missed_leaves == 0


class Model:
    """Port-level behavior of voxelizer without timing.

    A reset event stands for a core reset taken while the block is idle, after
    every earlier response has been sent.
    """

    def __init__(self, margin=default_margin, lanes=None, check=False):
        self.margin = margin
        self.lanes = lanes
        self.check = check

    def run(self, events):
        run = Run()
        self._start_epoch()
        for item in frame_stream(events):
            if item[0] == RESET:
                self._close_epoch(run)
                self._start_epoch()
                run.resets += 1
            elif item[0] == "drop":
                self.drops += 1
                run.drops += 1
            else:
                run.packets += 1
                self._packet(run, item[1])
        self._close_epoch(run)
        return run

    def _start_epoch(self):
        self.origin = [0, 0, 0]
        self.depth = RESET_DEPTH
        self.jobs_sent = 0
        self.records_sent = 0
        self.drops = 0
        self.expansions = 0
        self.open_reads = []

    def _close_epoch(self, run):
        for read, index in self.open_reads:
            if read.address == DROP_COUNT:
                read.high = self.drops & COUNTER_MASK
            else:
                read.high = self.expansions & COUNTER_MASK
            run.upper[index] = response_beat(read.address, read.tag, read.high)
        self.open_reads = []

    def _packet(self, run, beats):
        kind = bits_of(beats[0], 122, 3)
        if kind == KIND_WRITE:
            self._write(run, beats[0])
        elif kind == KIND_READ:
            self._read(run, beats[0])
        else:
            self._job(run, Descriptor.from_beats(beats))

    def _write(self, run, beat):
        address = bits_of(beat, 112, 8)
        value = bits_of(beat, 0, 32)
        if address in (ORIGIN_X, ORIGIN_Y, ORIGIN_Z):
            self.origin[address - ORIGIN_X] = wrap_signed(value, 18)
        elif address == DEPTH and 1 <= value <= MAX_DEPTH:
            self.depth = value
        else:
            self.drops += 1
            run.drops += 1
            return
        run.writes += 1

    def _read(self, run, beat):
        address = bits_of(beat, 112, 8)
        tag = bits_of(beat, 104, 8)
        low = high = None
        if address in (ORIGIN_X, ORIGIN_Y, ORIGIN_Z):
            low = self.origin[address - ORIGIN_X] & COUNTER_MASK
        elif address == DEPTH:
            low = self.depth
        elif address == JOB_COUNT:
            low = self.jobs_sent & COUNTER_MASK
        elif address == RECORD_COUNT:
            low = self.records_sent & COUNTER_MASK
        elif address in (DROP_COUNT, EXPANSION_COUNT):
            low = (self.drops if address == DROP_COUNT else self.expansions) & COUNTER_MASK
        elif address == LANE_COUNT:
            if self.lanes is None:
                raise ValueError("a LANE_COUNT read needs the lane count of the design")
            low = self.lanes
        else:
            low = 0
        high = low

        beat_low = response_beat(address, tag, low)
        read = ReadResult(address, tag, low, high, beat_low)
        run.reads.append(read)
        run.output.append(beat_low)
        run.upper.append(beat_low)
        if address in (DROP_COUNT, EXPANSION_COUNT):
            self.open_reads.append((read, len(run.upper) - 1))

    def _job(self, run, descriptor):
        origin = tuple(self.origin)
        setup = setup_job(descriptor, origin)
        traversal = traverse(setup, self.depth, self.margin, collect_leaves=self.check)
        legal = descriptor.in_legal_range(origin)
        result = JobResult(descriptor.tag, self.depth, origin, descriptor,
                           traversal.records, traversal.expansions, legal)
        if self.check and legal:
            exact = traverse_exact(descriptor, origin, self.depth)
            result.missed = sorted(exact - traversal.leaves)
            result.extra = len(traversal.leaves - exact)
            result.checked = True
        run.jobs.append(result)

        for position, (key, mask) in enumerate(traversal.records):
            beat = record_beat(descriptor.tag, key, mask, int(position == 0))
            run.output.append(beat)
            run.upper.append(beat)
        beat = end_beat(descriptor.tag, len(traversal.records), int(not traversal.records))
        run.output.append(beat)
        run.upper.append(beat)

        self.records_sent += len(traversal.records)
        self.jobs_sent += 1
        self.expansions += traversal.expansions


# files

def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdef" for c in text):
                raise ValueError(f"{path}:{number}: expected {digits} lowercase hex digits")
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def leaf_name(key, depth):
    octants = [key >> 3 * (depth - 1 - level) & 7 for level in range(depth)]
    return "".join(str(octant) for octant in octants)


def check_report(run):
    lines = []
    for number, job in enumerate(run.jobs):
        if not job.checked:
            lines.append(f"job {number} tag 0x{job.tag:02x} depth {job.depth}: "
                         "outside the legal range, not checked")
            continue
        for key in job.missed:
            lines.append(f"job {number} tag 0x{job.tag:02x} depth {job.depth}: "
                         f"leaf {leaf_name(key, job.depth)} kept in double precision, "
                         "dropped by the fixed-point test")
    checked = run.checked_jobs
    lines.append(f"jobs {len(run.jobs)}, checked {len(checked)}, "
                 f"expansions {run.expansions}, records {run.records}")
    lines.append(f"missed leaves {run.missed_leaves}, extra leaves {run.extra_leaves}")
    if not checked:
        lines.append("float check FAILED: no job in the legal range")
    elif run.missed_leaves:
        lines.append("float check FAILED")
    else:
        lines.append("float check passed")
    return lines


def main(arguments=None):
    parser = argparse.ArgumentParser(description="voxelizer reference model")
    parser.add_argument("input", help="input beats, 32 hex digits a line")
    parser.add_argument("--check", action="store_true",
                        help="run the double-precision test against the fixed-point one")
    parser.add_argument("--output", help="write the expected output beats here")
    parser.add_argument("--upper", help="write the output beats with counter upper bounds here")
    parser.add_argument("--margin-offset", type=int, default=0,
                        help="add this to the margin 3l + 3 at every level")
    parser.add_argument("--lanes", type=int, help="LANE_COUNT value for register reads")
    parser.add_argument("--jobs", action="store_true", help="list every job")
    options = parser.parse_args(arguments)

    offset = options.margin_offset
    model = Model(margin=lambda level: default_margin(level) + offset,
                  lanes=options.lanes, check=options.check)
    run = model.run(read_hex(options.input, 32))

    if options.output:
        write_hex(options.output, run.output, 16)
    if options.upper:
        write_hex(options.upper, run.upper, 16)
    if options.jobs:
        for number, job in enumerate(run.jobs):
            extra = job.extra if job.checked else "-"
            print(f"job {number} tag 0x{job.tag:02x} depth {job.depth}: records {len(job.records)}, "
                  f"expansions {job.expansions}, extra leaves {extra}")
    if not options.check:
        print(f"packets {run.packets}, jobs {len(run.jobs)}, records {run.records}, "
              f"expansions {run.expansions}, drops {run.drops}, output beats {len(run.output)}")
        return 0

    for line in check_report(run):
        print(line)
    return 0 if run.check_passed() else 1


if __name__ == "__main__":
    sys.exit(main())
