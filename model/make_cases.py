import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from voxelizer_model import (  # noqa: E402
    DEPTH, DROP_COUNT, EXPANSION_COUNT, JOB_COUNT, KIND_JOB, KIND_READ, KIND_WRITE,
    ORIGIN_X, ORIGIN_Y, ORIGIN_Z, RECORD_COUNT, ROOT_HALF, UNIT, WORKSPACE,
    Descriptor, Model, default_margin, header, read_beat, setup_job, step_table, wrap_signed,
    write_beat, write_hex,
)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
SEED = 20240601


# rotations

def multiply(left, right):
    return [[sum(left[i][n] * right[n][j] for n in range(3)) for j in range(3)] for i in range(3)]


def uniform_rotation(rng):
    u1, u2, u3 = rng.random(), rng.random(), rng.random()
    x = math.sqrt(1 - u1) * math.sin(2 * math.pi * u2)
    y = math.sqrt(1 - u1) * math.cos(2 * math.pi * u2)
    z = math.sqrt(u1) * math.sin(2 * math.pi * u3)
    w = math.sqrt(u1) * math.cos(2 * math.pi * u3)
    return [[1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
            [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
            [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)]]


def axis_rotation(axis, angle):
    x, y, z = axis
    c, s = math.cos(angle), math.sin(angle)
    t = 1 - c
    return [[t * x * x + c, t * x * y - s * z, t * x * z + s * y],
            [t * x * y + s * z, t * y * y + c, t * y * z - s * x],
            [t * x * z - s * y, t * y * z + s * x, t * z * z + c]]


def unit_vector(rng):
    while True:
        vector = [rng.uniform(-1, 1) for _ in range(3)]
        length = math.sqrt(sum(v * v for v in vector))
        if 0.1 < length <= 1:
            return [v / length for v in vector]


def nearest(value):
    return int(math.floor(value + 0.5))


def quantize(rotation):
    return tuple(tuple(nearest(entry * UNIT) for entry in row) for row in rotation)


def reflect(value, lower, upper):
    while value < lower or value > upper:
        value = 2 * lower - value if value < lower else 2 * upper - value
    return value


# streams

class Stream:
    def __init__(self):
        self.beats = []

    def write(self, address, value):
        self.beats.append(write_beat(address, value))

    def read(self, address, tag):
        self.beats.append(read_beat(address, tag))

    def job(self, tag, center, half, rotation):
        self.beats += Descriptor(tag, tuple(center), tuple(half), tuple(map(tuple, rotation))).beats()

    def raw(self, *beats):
        self.beats += beats


IDENTITY = ((UNIT, 0, 0), (0, UNIT, 0), (0, 0, UNIT))
TURN_Z = ((0, -UNIT, 0), (UNIT, 0, 0), (0, 0, UNIT))
FLIP_XY = ((-UNIT, 0, 0), (0, -UNIT, 0), (0, 0, UNIT))


def tilted(axis, degrees):
    length = math.sqrt(sum(value * value for value in axis))
    unit = [value / length for value in axis]
    return quantize(axis_rotation(unit, math.radians(degrees)))


# sustained workload

WORKLOAD_ORIGIN = (-65536, -65536, -32768)
WORKLOAD_DEPTH = 8
LINKS = 7


def leaf_side(depth):
    return WORKSPACE >> depth


def arm_trajectory(rng, jobs):
    """Jobs of a seven-link arm, link by link, pose after pose.

    The base walks with reflection inside the inner three quarters of the
    workspace, which keeps its position uniform there, and the whole arm is
    shifted back inside wherever a link sticks out. Joint angles walk freely
    from a uniform base orientation, so the orientation of every link stays
    uniform. Half-extents are drawn anew for each job, since a swept box follows
    the motion of its segment.
    """
    side = leaf_side(WORKLOAD_DEPTH)
    smallest, largest = side, 8 * side
    lower, upper = WORKSPACE / 8, WORKSPACE * 7 / 8

    base_rotation = uniform_rotation(rng)
    joint_axes = [unit_vector(rng) for _ in range(LINKS)]
    angles = [rng.uniform(-math.pi, math.pi) for _ in range(LINKS)]
    base = [rng.uniform(lower, upper) for _ in range(3)]

    descriptors = []
    pose = 0
    while len(descriptors) < jobs:
        rotation = base_rotation
        joint = list(base)
        rotations = []
        centers = []
        halves = [[rng.uniform(smallest, largest) for _ in range(3)] for _ in range(LINKS)]
        for link in range(LINKS):
            rotation = multiply(rotation, axis_rotation(joint_axes[link], angles[link]))
            length = [rotation[m][0] * halves[link][0] for m in range(3)]
            centers.append([joint[m] + length[m] for m in range(3)])
            joint = [joint[m] + 2 * length[m] for m in range(3)]
            rotations.append(rotation)

        # move the whole arm back inside the inner region
        for m in range(3):
            low = min(center[m] for center in centers)
            high = max(center[m] for center in centers)
            shift = lower - low if low < lower else (upper - high if high > upper else 0)
            for center in centers:
                center[m] += shift

        for link in range(LINKS):
            if len(descriptors) == jobs:
                break
            center = tuple(nearest(centers[link][m]) + WORKLOAD_ORIGIN[m] for m in range(3))
            half = tuple(nearest(value) for value in halves[link])
            descriptors.append(Descriptor(pose << 3 | link, center, half, quantize(rotations[link])))

        angles = [angle + rng.uniform(-0.8, 0.8) for angle in angles]
        base = [reflect(value + rng.uniform(-32768, 32768), lower, upper) for value in base]
        pose += 1
    return descriptors


def workload(rng):
    stream = Stream()
    stream.write(DEPTH, WORKLOAD_DEPTH)
    stream.write(ORIGIN_X, WORKLOAD_ORIGIN[0])
    stream.write(ORIGIN_Y, WORKLOAD_ORIGIN[1])
    stream.write(ORIGIN_Z, WORKLOAD_ORIGIN[2])
    descriptors = arm_trajectory(rng, 64)
    for descriptor in descriptors:
        stream.raw(*descriptor.beats())
    stream.read(EXPANSION_COUNT, 0xE0)
    stream.read(JOB_COUNT, 0xE1)
    stream.read(RECORD_COUNT, 0xE2)
    return stream.beats


# directed cases

def directed(rng):
    stream = Stream()

    # reset values and unlisted addresses
    stream.read(DEPTH, 0x01)
    stream.read(ORIGIN_X, 0x02)
    stream.read(JOB_COUNT, 0x03)
    stream.read(RECORD_COUNT, 0x04)
    stream.read(DROP_COUNT, 0x05)
    stream.read(EXPANSION_COUNT, 0x06)
    stream.read(0x04, 0x07)
    stream.read(0x20, 0x08)
    stream.read(0xFF, 0x09)

    # origin writes keep bits 17:0 and read back sign-extended
    stream.write(ORIGIN_X, 0x7FFC1000)
    stream.write(ORIGIN_Y, 0x00020000)
    stream.write(ORIGIN_Z, 0xFFFFF000)
    stream.read(ORIGIN_X, 0x10)
    stream.read(ORIGIN_Y, 0x11)
    stream.read(ORIGIN_Z, 0x12)

    # rejected writes
    stream.write(DEPTH, 0)
    stream.write(DEPTH, 10)
    stream.write(DEPTH, 0x109)
    stream.write(DEPTH, 0x80000003)
    stream.write(JOB_COUNT, 5)
    stream.write(0x14, 1)
    stream.write(0x20, 0)
    stream.read(DEPTH, 0x13)
    stream.read(DROP_COUNT, 0x14)

    origin = (-65536, -1000, -4096)
    stream.write(ORIGIN_X, origin[0])
    stream.write(ORIGIN_Y, origin[1])
    stream.write(ORIGIN_Z, origin[2])
    stream.read(ORIGIN_Y, 0x15)

    def at(x, y, z):
        return (origin[0] + x, origin[1] + y, origin[2] + z)

    # depth 1
    stream.write(DEPTH, 1)
    stream.read(DEPTH, 0x20)
    stream.job(0x21, at(65536, 65536, 65536), (0, 0, 0), IDENTITY)
    stream.job(0x22, at(20000, 100000, 30000), (1000, 2000, 3000), tilted((1, 2, 3), 30))
    stream.job(0x23, at(0, 0, 0), (0, 0, 0), IDENTITY)
    stream.job(0x24, at(65536, 30000, 100000), (32768, 32768, 32768), tilted((0, 0, 1), 45))
    stream.read(JOB_COUNT, 0x25)
    stream.read(RECORD_COUNT, 0x26)
    stream.read(EXPANSION_COUNT, 0x27)

    # depth 2
    stream.write(DEPTH, 2)
    stream.job(0x30, at(32768, 32768, 98304), (0, 0, 0), TURN_Z)
    stream.job(0x31, at(50000, 70000, 90000), (20000, 5000, 0), tilted((1, -1, 0), 60))
    stream.job(0x31, at(131071, 131071, 131071), (100, 100, 100), FLIP_XY)

    # depth 3, boxes on cell boundaries
    stream.write(DEPTH, 3)
    stream.read(DEPTH, 0x40)
    stream.job(0x41, at(16384, 16384, 16384), (0, 0, 0), IDENTITY)
    stream.job(0x42, at(40000, 60000, 81920), (8192, 8192, 0), IDENTITY)
    stream.job(0x43, at(49152, 65536, 70000), (16384, 1, 1), TURN_Z)
    stream.job(0x44, at(65536, 65536, 65536), (32768, 32768, 32768), tilted((1, 1, 1), 20))

    # depth 9, point boxes and small boxes
    stream.write(DEPTH, 9)
    stream.job(0x90, at(65536, 65536, 65536), (0, 0, 0), IDENTITY)
    stream.job(0x91, at(256 * 100 + 128, 256 * 200, 256 * 300 + 17), (0, 0, 0), tilted((3, -1, 2), 33))
    stream.job(0x92, at(0, 0, 0), (0, 0, 0), IDENTITY)
    stream.job(0x93, at(131071, 131071, 131071), (0, 0, 0), IDENTITY)
    stream.job(0x94, at(70000, 12345, 99999), (300, 700, 1100), tilted((1, 0, 0), 90))
    stream.job(0x95, at(256 * 300, 256 * 301, 256 * 302), (256, 256, 256), IDENTITY)
    stream.job(0x96, at(33333, 44444, 55555), (900, 50, 400), quantize(uniform_rotation(rng)))
    stream.read(JOB_COUNT, 0x97)
    stream.read(RECORD_COUNT, 0x98)
    stream.read(EXPANSION_COUNT, 0x99)
    stream.read(DROP_COUNT, 0x9A)

    # partly outside the workspace, inside the legal range
    stream.write(DEPTH, 5)
    stream.job(0xA0, at(1000, 2000, 130000), (30000, 8000, 4000), quantize(uniform_rotation(rng)))
    stream.job(0xA1, at(0, 65536, 131071), (32768, 32768, 32768), IDENTITY)

    # same tag twice, then a later origin change
    stream.write(DEPTH, 6)
    stream.job(0xB0, at(90000, 20000, 60000), (3000, 1500, 800), quantize(uniform_rotation(rng)))
    stream.job(0xB0, at(90000, 20000, 60000), (3000, 1500, 800), quantize(uniform_rotation(rng)))
    stream.write(ORIGIN_X, 0)
    stream.write(ORIGIN_Y, 0)
    stream.write(ORIGIN_Z, 0)
    stream.job(0xB1, (2048, 2048, 2048), (2048, 2048, 2048), IDENTITY)
    stream.write(DEPTH, 7)
    stream.job(0xB2, (100000, 100000, 4000), (4000, 2000, 1000), quantize(uniform_rotation(rng)))

    stream.read(DROP_COUNT, 0xF0)
    stream.read(EXPANSION_COUNT, 0xF1)
    stream.read(JOB_COUNT, 0xF2)
    stream.read(RECORD_COUNT, 0xF3)
    stream.read(DEPTH, 0xF4)
    stream.read(ORIGIN_Z, 0xF5)
    return stream.beats


def framing(rng):
    stream = Stream()
    job = Descriptor(0x55, (70000, 60000, 50000), (2000, 1000, 500),
                     quantize(uniform_rotation(rng))).beats()
    reserved = [0x3 << 120 | 0xF << 108, 0x3FFF << 108, (1 << 68) - 1 << 54]

    # stray beats before any start
    stream.raw(job[1], job[2], header(0, 0, KIND_JOB))
    stream.write(DEPTH, 4)

    # bad start beats, counted once, their tails dropped quietly
    for kind in range(3, 8):
        stream.raw(header(1, 0, kind), job[1], job[2])
    stream.raw(header(1, 1, KIND_JOB) | job[0] & ((1 << 122) - 1), job[1], job[2])
    stream.raw(header(1, 2, KIND_WRITE) | DEPTH << 112 | 5)
    stream.raw(header(1, 3, KIND_READ) | DEPTH << 112)
    stream.read(DROP_COUNT, 0x01)
    stream.read(DEPTH, 0x02)

    # descriptors cut short by a new start
    stream.raw(job[0])
    stream.read(DROP_COUNT, 0x03)
    stream.raw(job[0], job[1])
    stream.raw(*job)
    stream.raw(job[0], job[1])
    stream.write(DEPTH, 3)
    stream.read(DEPTH, 0x04)

    # broken continuations
    stream.raw(job[0], job[2], job[1], job[2])
    stream.raw(job[0], header(0, 1, KIND_WRITE) | job[1] & ((1 << 122) - 1), job[2])
    stream.raw(job[0], header(0, 0, KIND_JOB) | job[1] & ((1 << 122) - 1), job[2])
    stream.raw(job[0], job[1], header(0, 3, KIND_JOB) | job[2] & ((1 << 122) - 1))
    stream.raw(job[0], job[1], job[1], job[2])
    stream.read(DROP_COUNT, 0x05)
    stream.read(JOB_COUNT, 0x06)

    # reserved bits are ignored
    stream.raw(*(beat | extra for beat, extra in zip(job, reserved)))
    stream.raw(write_beat(DEPTH, 5) | 0x3 << 120 | ((1 << 80) - 1) << 32)
    stream.raw(read_beat(DEPTH, 0x07) | 0x3 << 120 | (1 << 104) - 1)
    stream.raw(*job)
    stream.raw(job[1], job[2])

    stream.read(JOB_COUNT, 0x08)
    stream.read(RECORD_COUNT, 0x09)
    stream.read(DROP_COUNT, 0x0A)
    stream.raw(job[1], job[2], header(0, 1, KIND_JOB))
    return stream.beats


def wrapped(rng):
    stream = Stream()
    stream.write(DEPTH, 3)
    stream.job(0x01, (65536, 65536, 65536), (4000, 3000, 2000), tilted((1, 2, 2), 40))

    # centers outside the workspace wrap the root projection
    stream.write(ORIGIN_X, 100000)
    stream.job(0x02, (-120000, 131071, -131072), (1000, 1000, 1000), IDENTITY)
    stream.job(0x03, (-131072, 60000, 131071), (5000, 500, 50), tilted((0, 1, 1), 70))
    stream.write(ORIGIN_X, 0)

    # half-extents and rotation entries past their legal range
    stream.write(DEPTH, 4)
    stream.job(0x04, (65536, 65536, 65536), (262143, 40000, 1), tilted((1, 0, 2), 25))
    stream.job(0x05, (30000, 90000, 20000), (3000, 3000, 3000),
               ((131071, -131072, 70000), (-131072, 131071, 0), (100000, -100000, -131072)))
    stream.write(DEPTH, 5)
    stream.job(0x06, (131071, 0, 65536), (200000, 200000, 200000),
               ((-131072, 0, 0), (0, -131072, 0), (0, 0, -131072)))
    stream.job(0x07, (100000, 120000, 5000), (70000, 0, 90000), quantize(uniform_rotation(rng)))
    stream.read(EXPANSION_COUNT, 0x08)
    stream.read(JOB_COUNT, 0x09)
    stream.read(RECORD_COUNT, 0x0A)
    return stream.beats


def mixed(rng):
    stream = Stream()
    for count in range(40):
        if count % 5 == 0:
            origin = tuple(rng.randint(-131072, 0) for _ in range(3))
            for address, value in zip((ORIGIN_X, ORIGIN_Y, ORIGIN_Z), origin):
                stream.write(address, value)
        depth = rng.randint(1, 9)
        stream.write(DEPTH, depth)
        largest = min(32768, 6 * leaf_side(depth))
        half = [rng.randint(0, largest) for _ in range(3)]
        center = [origin[m] + rng.randint(0, WORKSPACE - 1) for m in range(3)]
        stream.job(rng.randrange(256), center, half, quantize(uniform_rotation(rng)))
        if count % 7 == 3:
            stream.read(rng.choice((JOB_COUNT, RECORD_COUNT, DEPTH, ORIGIN_Z)), rng.randrange(256))
    stream.read(EXPANSION_COUNT, 0xE0)
    stream.read(JOB_COUNT, 0xE1)
    stream.read(RECORD_COUNT, 0xE2)
    return stream.beats


def tangent_descriptor(rng, depth=9, tag=0x7A):
    """A box that touches the lowest leaf of the workspace along its axis 0.

    Rotation entries are one less than a multiple of 512, so every floored step
    term on that axis loses almost a whole unit, and all in the same direction
    along the path of octant 0. The box is placed so that its face meets the
    leaf exactly, which leaves the fixed-point test nothing but its margin.
    """
    while True:
        rotation = uniform_rotation(rng)
        if all(rotation[m][0] < -0.3 for m in range(3)):
            break
    rotation = tuple(tuple(512 * nearest((entry * UNIT + 1) / 512) - 1 for entry in row)
                     for row in rotation)
    column = [rotation[m][0] for m in range(3)]
    norm = sum(abs(entry) for entry in column)
    half_side = ROOT_HALF >> depth
    leaf_center = half_side
    corner = 2 * half_side
    target = [corner - 3000 * column[m] / UNIT for m in range(3)]

    # solve the x coordinate modulo 2^16 so that the half-extent comes out whole
    inverse = pow(column[0], -1, UNIT)
    for dy in range(-64, 65):
        for dz in range(-64, 65):
            y = nearest(target[1]) + dy
            z = nearest(target[2]) + dz
            rest = (column[1] * (y - leaf_center) + column[2] * (z - leaf_center)
                    + norm * half_side - column[0] * leaf_center)
            guess = nearest(target[0])
            x = guess + ((-rest * inverse - guess + UNIT // 2) % UNIT) - UNIT // 2
            if abs(x - guess) < 200:
                reach = sum(column[m] * ((x, y, z)[m] - leaf_center) for m in range(3))
                half = -(reach + norm * half_side) // UNIT
                return Descriptor(tag, (x, y, z), (half, 2000, 2500), rotation)
    raise ValueError("no tangent placement found")


def tangent(rng):
    stream = Stream()
    stream.write(DEPTH, 9)
    stream.raw(*tangent_descriptor(rng).beats())
    stream.read(EXPANSION_COUNT, 0xE0)
    stream.read(RECORD_COUNT, 0xE1)
    return stream.beats


# dead ends

def dead_ends(setup, depth, margin=default_margin):
    """Frames that the walk returns to after a dead end.

    A dead end is a node on a frame level (2 to D - 3) that survives while none
    of its children does, and that is the last surviving child of its parent.
    The walk then goes back to the deepest frame below the parent that still has
    children to visit. Each item gives that frame's level and its mask of
    children still to visit.
    """
    frame_top = depth - 3
    steps = [None] + [step_table(setup.terms, level) for level in range(1, frame_top + 2)]
    bounds = [None] + [tuple(setup.radius[k] + (setup.norm[k] >> level) + margin(level)
                             for k in range(15))
                       for level in range(1, frame_top + 2)]
    remaining = [0] * frame_top
    found = []

    def survivors(level, projection):
        base = [wrap_signed(value, 18) for value in projection]
        children = [[wrap_signed(base[k] - step[k], 20) for k in range(15)] for step in steps[level + 1]]
        mask = sum(1 << octant for octant, child in enumerate(children)
                   if all(abs(child[k]) <= bounds[level + 1][k] for k in range(15)))
        return mask, children

    def visit(level, projection):
        mask, children = survivors(level, projection)
        for octant in range(8):
            if not mask >> octant & 1:
                continue
            remaining[level] = mask >> (octant + 1) << (octant + 1)
            below, _ = survivors(level + 1, children[octant])
            if below and level + 1 < frame_top:
                visit(level + 1, children[octant])
            elif not below and not remaining[level]:
                earlier = [frame for frame in range(level) if remaining[frame]]
                if earlier:
                    found.append((earlier[-1], remaining[earlier[-1]]))
        remaining[level] = 0

    if depth >= 5:
        visit(0, list(setup.projection))
    return found


# A box beside an edge of a node at level 6 that passes the node's test on every axis while each child
# fails on one of them, found by a search of boxes placed at the edge of a node's bound. In every mirror
# image but the one in z alone, that node is the last child of its frame and the walk pops to level 3 or 4.
DEAD_END_BOX = Descriptor(0x00, (76669, 51767, 121922), (39, 1816, 2532),
                          ((51654, -39463, 8335), (-36595, -51548, -17279), (16961, 8965, -62665)))
SLOTS = 12


def mirror_images(descriptor, depth=9):
    """The mirror images of a box, about the center planes of the workspace, that meet a dead end.

    Rows of the rotation are negated for each mirrored axis, and column 0 too
    when an odd number of axes is mirrored, so that the matrix stays a rotation
    of the same box.
    """
    images = []
    for signs in range(8):
        flipped = [signs >> m & 1 for m in range(3)]
        center = tuple(WORKSPACE - 1 - value if flip else value
                       for value, flip in zip(descriptor.center, flipped))
        rows = [[-entry if flip else entry for entry in row] for row, flip in zip(descriptor.rotation, flipped)]
        if sum(flipped) % 2:
            rows = [[-row[0], row[1], row[2]] for row in rows]
        image = Descriptor(descriptor.tag, center, descriptor.half, tuple(map(tuple, rows)))
        if dead_ends(setup_job(image, (0, 0, 0)), depth):
            images.append(image)
    if not images:
        raise ValueError("no mirror image of the box meets a dead end")
    return images


def backtrack(rng):
    stream = Stream()
    stream.write(DEPTH, 9)

    # slots are taken in turn, so job n runs in slot n mod 12 and every slot walks every image
    images = mirror_images(DEAD_END_BOX)
    for number in range(SLOTS * len(images)):
        image = images[number % len(images)]
        stream.job(number, image.center, image.half, image.rotation)
    stream.read(EXPANSION_COUNT, 0xE0)
    stream.read(JOB_COUNT, 0xE1)
    stream.read(RECORD_COUNT, 0xE2)
    return stream.beats


GENERATORS = {
    "workload": workload,
    "directed": directed,
    "framing": framing,
    "wrap": wrapped,
    "mixed": mixed,
    "tangent": tangent,
    "backtrack": backtrack,
}


# statistics for the info file

def workload_statistics(run):
    lines = []
    jobs = run.jobs
    sides = [job.descriptor.half[m] * 2 / leaf_side(job.depth) for job in jobs for m in range(3)]
    lines.append(f"full extent in leaf sides: min {min(sides):.2f}, mean {sum(sides) / len(sides):.2f}, "
                 f"max {max(sides):.2f}")
    for m, name in enumerate("xyz"):
        values = [job.descriptor.center[m] - job.origin[m] for job in jobs]
        lines.append(f"center {name} minus origin: min {min(values)}, max {max(values)}, "
                     f"mean {sum(values) / len(values):.0f}")
    entries = [job.descriptor.rotation[i][j] / UNIT for job in jobs for i in range(3) for j in range(3)]
    lines.append(f"rotation entries: mean {sum(entries) / len(entries):.3f}, "
                 f"mean magnitude {sum(map(abs, entries)) / len(entries):.3f} (0 and 0.5 when uniform)")
    determinants = []
    for job in jobs:
        r = [[entry / UNIT for entry in row] for row in job.descriptor.rotation]
        determinants.append(r[0][0] * (r[1][1] * r[2][2] - r[1][2] * r[2][1])
                            - r[0][1] * (r[1][0] * r[2][2] - r[1][2] * r[2][0])
                            + r[0][2] * (r[1][0] * r[2][1] - r[1][1] * r[2][0]))
    lines.append(f"rotation determinant: min {min(determinants):.5f}, max {max(determinants):.5f}")
    expansions = [job.expansions for job in run.jobs]
    lines.append(f"expansions per job: min {min(expansions)}, "
                 f"mean {sum(expansions) / len(expansions):.1f}, max {max(expansions)}")
    lines.append(f"cycles at one expansion a cycle: {run.expansions}")
    lines.append(f"cycles at a node rate of 60%: {math.ceil(run.expansions / 0.6)}")
    return lines


def backtrack_statistics(run):
    returns = {}
    walks = 0
    for job in run.jobs:
        frames = dead_ends(setup_job(job.descriptor, job.origin), job.depth)
        walks += bool(frames)
        for frame in frames:
            returns[frame] = returns.get(frame, 0) + 1
    lines = [f"jobs with a dead end: {walks}"]
    for (level, mask), count in sorted(returns.items()):
        lines.append(f"returns to the frame at level {level} with children 0x{mask:02x} left: {count}")
    return lines


def info_lines(name, beats, run):
    lines = [
        f"case: {name}",
        f"input beats: {len(beats)}",
        f"packets: {run.packets}",
        f"configuration writes: {run.writes}",
        f"register reads: {len(run.reads)}",
        f"drops: {run.drops}",
        f"jobs: {len(run.jobs)}",
        f"records: {run.records}",
        f"expansions: {run.expansions}",
        f"output beats: {len(run.output)}",
        f"bounded reads: {sum(read.low != read.high for read in run.reads)}",
        f"jobs checked in double precision: {len(run.checked_jobs)}",
        f"missed leaves: {run.missed_leaves}",
        f"extra leaves: {run.extra_leaves}",
        f"float check: {'passed' if run.check_passed() else 'FAILED'}",
    ]
    if name == "workload":
        lines += workload_statistics(run)
    if name == "backtrack":
        lines += backtrack_statistics(run)
    return lines


def generate(name, seed):
    rng = random.Random(f"{name}:{seed}")
    beats = GENERATORS[name](rng)
    run = Model(check=True).run(beats)
    return beats, run


def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the voxelizer case files")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--directory", default=CASES)
    parser.add_argument("names", nargs="*", default=list(GENERATORS))
    options = parser.parse_args(arguments)

    os.makedirs(options.directory, exist_ok=True)
    status = 0
    for name in options.names:
        beats, run = generate(name, options.seed)
        path = os.path.join(options.directory, name)
        write_hex(path + ".in.hex", beats, 32)
        write_hex(path + ".out.hex", run.output, 16)
        write_hex(path + ".upper.hex", run.upper, 16)
        lines = info_lines(name, beats, run)
        with open(path + ".info", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{name}: {len(beats)} beats in, {len(run.output)} out, "
              f"{len(run.jobs)} jobs, {run.expansions} expansions, "
              f"float check {'passed' if run.check_passed() else 'FAILED'}")
        if not run.check_passed():
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
