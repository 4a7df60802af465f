import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from voxelizer_model import (  # noqa: E402
    DEPTH, DROP_COUNT, EXPANSION_COUNT, JOB_COUNT, KIND_JOB, KIND_READ, LANE_COUNT, ORIGIN_X, ORIGIN_Y,
    ORIGIN_Z, RECORD_COUNT, RESET, ROOT_HALF, UNIT, WORKSPACE, Descriptor, Model,
    axis_terms, bits_of, default_margin, header, read_beat, read_hex, setup_job, step_table,
    traverse_exact, write_beat,
)

IDENTITY = ((UNIT, 0, 0), (0, UNIT, 0), (0, 0, UNIT))


def job(tag=0x11, center=(65536, 65536, 65536), half=(0, 0, 0), rotation=IDENTITY):
    return Descriptor(tag, center, half, rotation).beats()


def decode(beat):
    return {
        "kind": bits_of(beat, 62, 2),
        "first": bits_of(beat, 61, 1),
        "address": bits_of(beat, 48, 8),
        "tag": bits_of(beat, 40, 8),
        "prefix": bits_of(beat, 8, 24),
        "mask": bits_of(beat, 0, 8),
        "value": bits_of(beat, 0, 32),
        "zero": bits_of(beat, 56, 5) | bits_of(beat, 32, 8),
    }


def random_box(rng, depth, largest=None):
    side = WORKSPACE >> depth
    largest = largest or min(32768, 4 * side)
    rotation = make_cases.quantize(make_cases.uniform_rotation(rng))
    half = tuple(rng.randint(0, largest) for _ in range(3))
    center = tuple(rng.randint(0, WORKSPACE - 1) for _ in range(3))
    return Descriptor(rng.randrange(256), center, half, rotation)


def leaves_of(records):
    return {key << 3 | octant for key, mask in records for octant in range(8) if mask >> octant & 1}


def leaf_key(point, depth):
    side = WORKSPACE >> depth
    cell = [int(point[m] // side) for m in range(3)]
    key = 0
    for level in range(depth):
        shift = depth - 1 - level
        key = key << 3 | sum((cell[m] >> shift & 1) << m for m in range(3))
    return key


class FramingTest(unittest.TestCase):
    def run_model(self, beats, **options):
        return Model(**options).run(beats)

    def test_stray_continuations_are_dropped_without_count(self):
        beats = job()
        run = self.run_model([beats[1], beats[2], header(0, 0, KIND_JOB)] + beats)
        self.assertEqual(run.drops, 0)
        self.assertEqual(len(run.jobs), 1)

    def test_unknown_kind_and_bad_index_count_once(self):
        beats = job()
        stream = []
        for kind in range(3, 8):
            stream += [header(1, 0, kind), beats[1], beats[2]]
        stream += [beats[0] | 1 << 125, beats[1], beats[2]]
        run = self.run_model(stream + beats)
        self.assertEqual(run.drops, 6)
        self.assertEqual(len(run.jobs), 1)

    def test_incomplete_descriptor_is_dropped_by_next_start(self):
        beats = job()
        run = self.run_model([beats[0], beats[1], read_beat(JOB_COUNT, 5)] + beats)
        self.assertEqual(run.drops, 1)
        self.assertEqual(len(run.jobs), 1)
        self.assertEqual(decode(run.output[0])["kind"], 2)

    def test_broken_continuation_drops_until_next_start(self):
        beats = job()
        wrong_kind = header(0, 1, 1) | beats[1] & ((1 << 122) - 1)
        streams = [
            [beats[0], beats[2], beats[1], beats[2]],
            [beats[0], wrong_kind, beats[2]],
            [beats[0], beats[1], beats[1], beats[2]],
        ]
        for stream in streams:
            run = self.run_model(stream + beats)
            self.assertEqual((run.drops, len(run.jobs)), (1, 1))

    def test_reserved_bits_are_ignored(self):
        beats = job(half=(900, 300, 40), center=(40000, 50000, 60000))
        reserved = [0x3 << 120 | 0xF << 108, 0x3FFF << 108, ((1 << 68) - 1) << 54]
        noisy = [beat | extra for beat, extra in zip(beats, reserved)]
        clean = [write_beat(DEPTH, 5), read_beat(DEPTH, 1)] + beats
        dirty = [write_beat(DEPTH, 5) | 0x3 << 120 | ((1 << 80) - 1) << 32,
                 read_beat(DEPTH, 1) | 0x3 << 120 | ((1 << 104) - 1)] + noisy
        self.assertEqual(self.run_model(clean).output, self.run_model(dirty).output)

    def test_reset_loses_descriptor_and_clears_state(self):
        beats = job()
        stream = [write_beat(DEPTH, 2)] + beats + [beats[0], RESET, beats[1], beats[2]]
        stream += [read_beat(DEPTH, 1), read_beat(JOB_COUNT, 2), read_beat(DROP_COUNT, 3)]
        run = self.run_model(stream)
        values = [decode(beat)["value"] for beat in run.output[-3:]]
        self.assertEqual(values, [9, 0, 0])
        self.assertEqual(run.drops, 0)


class RegisterTest(unittest.TestCase):
    def responses(self, run):
        return [decode(beat) for beat in run.output if decode(beat)["kind"] == 2]

    def test_reset_values_and_unlisted_addresses(self):
        addresses = [ORIGIN_X, ORIGIN_Y, ORIGIN_Z, DEPTH, JOB_COUNT, RECORD_COUNT, DROP_COUNT,
                     EXPANSION_COUNT, 0x04, 0x15, 0xFF]
        run = Model().run([read_beat(address, address) for address in addresses])
        values = [response["value"] for response in self.responses(run)]
        self.assertEqual(values, [0, 0, 0, 9, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(run.drops, 0)
        for response, address in zip(self.responses(run), addresses):
            self.assertEqual((response["address"], response["tag"], response["first"]),
                             (address, address, 1))

    def test_origin_keeps_18_bits_and_reads_sign_extended(self):
        stream = [write_beat(ORIGIN_X, 0x7FFC1000), write_beat(ORIGIN_Y, 0x00020000),
                  write_beat(ORIGIN_Z, 0xFFFFFFFF)]
        stream += [read_beat(ORIGIN_X, 1), read_beat(ORIGIN_Y, 2), read_beat(ORIGIN_Z, 3)]
        values = [response["value"] for response in self.responses(Model().run(stream))]
        self.assertEqual(values, [0x1000, 0xFFFE0000, 0xFFFFFFFF])

    def test_depth_compares_the_whole_value(self):
        stream = [write_beat(DEPTH, value) for value in (0, 10, 0x104, 0x80000003, 0xFFFFFFFF)]
        stream += [write_beat(JOB_COUNT, 1), write_beat(LANE_COUNT, 1), write_beat(0x40, 1)]
        stream += [read_beat(DEPTH, 1), read_beat(DROP_COUNT, 2)]
        run = Model().run(stream)
        self.assertEqual([response["value"] for response in self.responses(run)], [9, 8])

    def test_writes_apply_in_stream_order(self):
        stream = job(tag=1) + [write_beat(DEPTH, 2), read_beat(DEPTH, 9)] + job(tag=2)
        stream += [write_beat(ORIGIN_X, -1000)] + job(tag=3) + [write_beat(DEPTH, 1)]
        run = Model().run(stream)
        self.assertEqual([result.depth for result in run.jobs], [9, 2, 2])
        self.assertEqual([result.origin[0] for result in run.jobs], [0, 0, -1000])
        self.assertEqual(self.responses(run)[0]["value"], 2)

    def test_job_and_record_counts_are_totals_ahead(self):
        stream = [write_beat(DEPTH, 4)]
        expected = []
        jobs = records = 0
        rng = random.Random(3)
        for count in range(6):
            stream += random_box(rng, 4).beats()
            stream += [read_beat(JOB_COUNT, count), read_beat(RECORD_COUNT, count)]
        run = Model().run(stream)
        for result in run.jobs:
            jobs += 1
            records += len(result.records)
            expected += [jobs, records]
        self.assertEqual([response["value"] for response in self.responses(run)], expected)

    def test_timing_dependent_counters_give_bounds(self):
        beats = job(half=(5000, 5000, 5000))
        stream = [write_beat(DEPTH, 3)] + beats + [read_beat(DROP_COUNT, 1), read_beat(EXPANSION_COUNT, 2)]
        stream += [header(1, 0, 5)] + beats + [write_beat(DEPTH, 0)]
        stream += [read_beat(DROP_COUNT, 3), read_beat(EXPANSION_COUNT, 4)]
        run = Model().run(stream)
        each = run.jobs[0].expansions
        bounds = [(read.low, read.high) for read in run.reads]
        self.assertEqual(bounds, [(0, 2), (each, 2 * each), (2, 2), (2 * each, 2 * each)])
        self.assertNotEqual(run.output, run.upper)

    def test_lane_count_needs_the_design_value(self):
        with self.assertRaises(ValueError):
            Model().run([read_beat(LANE_COUNT, 0)])
        run = Model(lanes=8).run([read_beat(LANE_COUNT, 0)])
        self.assertEqual(decode(run.output[0])["value"], 8)


class OutputTest(unittest.TestCase):
    def test_record_and_end_beats(self):
        center = (65536 + 20000, 65536 - 20000, 65536 - 20000)
        stream = [write_beat(DEPTH, 2)] + job(tag=0xA5, center=center, half=(100, 100, 100))
        run = Model().run(stream)
        beats = [decode(beat) for beat in run.output]
        self.assertEqual(len(beats), 2)
        record, end = beats
        self.assertEqual((record["kind"], record["first"], record["tag"]), (0, 1, 0xA5))
        self.assertEqual((record["prefix"], record["mask"], record["zero"]), (1, 0b01000000, 0))
        self.assertEqual((end["kind"], end["first"], end["tag"], end["value"]), (1, 0, 0xA5, 1))

    def test_job_without_records_sets_first_on_end(self):
        stream = [write_beat(ORIGIN_X, 1000)] + job(tag=7, center=(0, 0, 0))
        run = Model().run(stream)
        end = decode(run.output[0])
        self.assertEqual(len(run.output), 1)
        self.assertEqual((end["kind"], end["first"], end["value"]), (1, 1, 0))
        self.assertEqual(run.jobs[0].expansions, 1)

    def test_point_at_the_root_center_touches_all_children(self):
        run = Model().run([write_beat(DEPTH, 1)] + job())
        self.assertEqual(run.jobs[0].records, [(0, 0xFF)])
        self.assertEqual(run.jobs[0].expansions, 1)

    def test_octant_bits_and_key_order(self):
        side = WORKSPACE >> 3
        center = (5 * side + side // 2, 2 * side + side // 2, 6 * side + side // 2)
        run = Model().run([write_beat(DEPTH, 3)] + job(center=center, half=(1, 1, 1)))
        cell = (5, 2, 6)
        octants = [sum((cell[m] >> shift & 1) << m for m in range(3)) for shift in (2, 1, 0)]
        self.assertEqual(run.jobs[0].records, [(octants[0] << 3 | octants[1], 1 << octants[2])])


class GeometryTest(unittest.TestCase):
    def test_points_inside_the_box_lie_in_returned_leaves(self):
        rng = random.Random(11)
        for count in range(12):
            depth = rng.randint(2, 7)
            box = random_box(rng, depth)
            run = Model().run([write_beat(DEPTH, depth)] + box.beats())
            leaves = leaves_of(run.jobs[0].records)
            rotation = [[entry / UNIT for entry in row] for row in box.rotation]
            for sample in range(200):
                local = [rng.uniform(-h, h) for h in box.half]
                point = [box.center[i] + sum(rotation[i][j] * local[j] for j in range(3)) for i in range(3)]
                if all(0 <= point[m] < WORKSPACE for m in range(3)):
                    self.assertIn(leaf_key(point, depth), leaves)

    def test_returned_leaves_lie_near_the_box(self):
        rng = random.Random(12)
        for count in range(12):
            depth = rng.randint(2, 7)
            box = random_box(rng, depth)
            run = Model().run([write_beat(DEPTH, depth)] + box.beats())
            side = WORKSPACE >> depth
            world, box_axes, cross = exact_radii(box)
            reach = [world[i] + side / 2 + default_margin(depth) + 2 for i in range(3)]
            for key in leaves_of(run.jobs[0].records):
                cell = [0, 0, 0]
                for level in range(depth):
                    octant = key >> 3 * (depth - 1 - level) & 7
                    cell = [cell[m] << 1 | octant >> m & 1 for m in range(3)]
                for m in range(3):
                    self.assertLessEqual(abs((cell[m] + 0.5) * side - box.center[m]), reach[m])

    def test_recursion_matches_direct_sums(self):
        rng = random.Random(13)
        for depth in (1, 2, 3, 4):
            box = random_box(rng, depth, largest=30000)
            setup = setup_job(box, (0, 0, 0))
            margin = default_margin

            def survives(path):
                level = len(path)
                for k, axis in enumerate(setup.terms):
                    total = setup.projection[k]
                    for step_level, octant in enumerate(path, 1):
                        signs = [1 if octant >> m & 1 else -1 for m in range(3)]
                        total -= sum(signs[m] * sigma * (entry >> step_level)
                                     for m, (sigma, entry) in enumerate(axis))
                    if abs(total) > setup.radius[k] + (setup.norm[k] >> level) + margin(level):
                        return False
                return True

            records = []
            expansions = 1
            paths = [()]
            for level in range(1, depth):
                paths = [path + (octant,) for path in paths for octant in range(8)
                         if survives(path + (octant,))]
                expansions += len(paths)
            for path in paths:
                mask = sum(1 << octant for octant in range(8) if survives(path + (octant,)))
                key = 0
                for octant in path:
                    key = key << 3 | octant
                if mask:
                    records.append((key, mask))

            run = Model().run([write_beat(DEPTH, depth)] + box.beats())
            self.assertEqual(run.jobs[0].records, records)
            self.assertEqual(run.jobs[0].expansions, expansions)

    def test_steps_shift_entries_before_the_sign(self):
        rotation = ((5, 7, -9), (11, -13, 15), (-17, 19, 21))
        terms = axis_terms(rotation)
        steps = step_table(terms, 2)

        # octant 6, axis 6: x cross box axis 0, components 0, -R[2][0], +R[1][0]
        self.assertEqual(steps[6][6], 1 * -1 * (-17 >> 2) + 1 * 1 * (11 >> 2))
        self.assertEqual(steps[6][6], 5 + 2)
        self.assertEqual(steps[7][0], UNIT >> 2)
        self.assertEqual(steps[0][4], -(7 >> 2) - (-13 >> 2) - (19 >> 2))

    def test_double_precision_test_is_exact(self):
        rng = random.Random(14)
        for count in range(4):
            depth = 3
            box = random_box(rng, depth, largest=30000)
            terms = axis_terms(box.rotation)
            offset = [box.center[m] - ROOT_HALF for m in range(3)]
            coefficients = [[Fraction(sigma * entry, UNIT) for sigma, entry in axis] for axis in terms]
            world, box_axes, cross = exact_radii(box)
            radius = world + box_axes + cross
            kept = set()
            for key in range(8 ** depth):
                octants = [key >> 3 * (depth - 1 - level) & 7 for level in range(depth)]
                inside = True
                node = [Fraction(0)] * 3
                for level, octant in enumerate(octants, 1):
                    node = [node[m] + (1 if octant >> m & 1 else -1) * Fraction(ROOT_HALF >> level)
                            for m in range(3)]
                    for k, axis in enumerate(coefficients):
                        projection = sum(axis[m] * (offset[m] - node[m]) for m in range(3))
                        bound = radius[k] + sum(abs(c) for c in axis) * (ROOT_HALF >> level)
                        if abs(projection) > bound:
                            inside = False
                if inside:
                    kept.add(key)
            self.assertEqual(traverse_exact(box, (0, 0, 0), depth), kept)


def exact_radii(box):
    half, rotation = box.half, box.rotation
    world = [Fraction(sum(half[j] * abs(rotation[i][j]) for j in range(3)), UNIT) for i in range(3)]
    box_axes = [Fraction(h) for h in half]
    cross = [Fraction(half[(j + 1) % 3] * abs(rotation[i][(j + 2) % 3])
                      + half[(j + 2) % 3] * abs(rotation[i][(j + 1) % 3]), UNIT)
             for i in range(3) for j in range(3)]
    return world, box_axes, cross


class WrapTest(unittest.TestCase):
    # identity box whose x projection leaves 18 bits at level 1
    box = Descriptor(1, (-65536, 65536, 65536), (150000, 65536, 65536), IDENTITY)

    def test_nodes_below_the_last_frame_keep_20_bits(self):
        run = Model().run([write_beat(DEPTH, 3)] + self.box.beats())
        self.assertEqual((len(run.jobs[0].records), run.jobs[0].expansions), (32, 41))

    def test_frames_wrap_to_18_bits(self):
        run = Model().run([write_beat(DEPTH, 4)] + self.box.beats())
        self.assertEqual((len(run.jobs[0].records), run.jobs[0].expansions), (512, 585))
        self.assertEqual({mask for key, mask in run.jobs[0].records}, {0xFF})

    def test_legal_skewed_rotation_wraps_the_root_projection(self):
        # every entry at 65536 is inside the stated legal range but not a rotation
        skewed = Descriptor(2, (131071, 131071, 131071), (32768,) * 3, ((UNIT,) * 3,) * 3)
        run = Model(check=True).run([write_beat(DEPTH, 1)] + skewed.beats())
        self.assertTrue(run.jobs[0].legal)
        self.assertEqual(run.jobs[0].missed, [7])
        self.assertFalse(run.check_passed())


class MarginTest(unittest.TestCase):
    def tangent_stream(self):
        beats, run = make_cases.generate("tangent", make_cases.SEED)
        return beats

    def test_specified_margin_passes_on_a_tangent_box(self):
        run = Model(check=True).run(self.tangent_stream())
        self.assertTrue(run.check_passed())
        self.assertEqual(len(run.checked_jobs), 1)

    def test_lowered_margin_fails_on_a_tangent_box(self):
        def lowered(level):
            return default_margin(level) - (6 if level == 9 else 0)

        run = Model(margin=lowered, check=True).run(self.tangent_stream())
        self.assertEqual(run.jobs[0].missed, [0])
        self.assertFalse(run.check_passed())

    def test_no_margin_fails_on_random_boxes(self):
        rng = random.Random(15)
        stream = [write_beat(DEPTH, 7)]
        for count in range(16):
            stream += random_box(rng, 7).beats()
        self.assertTrue(Model(check=True).run(stream).check_passed())
        self.assertFalse(Model(margin=lambda level: 0, check=True).run(stream).check_passed())

    def test_check_with_nothing_legal_fails(self):
        stream = [write_beat(ORIGIN_X, 100000)] + job()
        self.assertFalse(Model(check=True).run(stream).check_passed())


class BacktrackTest(unittest.TestCase):
    def test_every_image_is_legal_and_meets_a_dead_end(self):
        for image in make_cases.mirror_images(make_cases.DEAD_END_BOX):
            self.assertTrue(image.in_legal_range((0, 0, 0)))
            frames = make_cases.dead_ends(setup_job(image, (0, 0, 0)), 9)
            self.assertTrue(frames)
            for level, mask in frames:
                self.assertLess(level, 6)
                self.assertNotEqual(mask, 0)

    def test_a_box_without_dead_end_is_refused(self):
        point = Descriptor(0, (65536, 65536, 65536), (0, 0, 0), IDENTITY)
        self.assertEqual(make_cases.dead_ends(setup_job(point, (0, 0, 0)), 9), [])
        with self.assertRaises(ValueError):
            make_cases.mirror_images(point)

    def test_shallow_walks_have_no_dead_end(self):
        setup = setup_job(make_cases.DEAD_END_BOX, (0, 0, 0))
        self.assertTrue(make_cases.dead_ends(setup, 9))
        for depth in range(1, 5):
            self.assertEqual(make_cases.dead_ends(setup, depth), [])

    def test_every_slot_walks_every_image(self):
        beats = read_hex(os.path.join(make_cases.CASES, "backtrack.in.hex"), 32)
        run = Model().run(beats)
        images = {job.descriptor.center for job in run.jobs}
        pairs = {(number % make_cases.SLOTS, job.descriptor.center) for number, job in enumerate(run.jobs)}
        self.assertEqual(len(pairs), make_cases.SLOTS * len(images))
        # slots go to jobs and reads, so no read may come before the last job
        kinds = [bits_of(beat, 122, 3) for beat in beats if bits_of(beat, 127, 1)]
        self.assertNotIn(KIND_READ, kinds[:-len(run.reads)])
        self.assertEqual([read.low == read.high for read in run.reads], [True] * 3)
        for job in run.jobs:
            self.assertTrue(make_cases.dead_ends(setup_job(job.descriptor, job.origin), job.depth))


class CaseFileTest(unittest.TestCase):
    def test_case_files_match_their_generator(self):
        with tempfile.TemporaryDirectory() as directory:
            self.assertEqual(make_cases.main(["--directory", directory]), 0)
            stored_names = [name for name in os.listdir(make_cases.CASES) if name.endswith((".hex", ".info"))]
            self.assertEqual(sorted(os.listdir(directory)), sorted(stored_names))
            for name in sorted(os.listdir(directory)):
                with open(os.path.join(directory, name)) as fresh, \
                        open(os.path.join(make_cases.CASES, name)) as stored:
                    self.assertEqual(fresh.read(), stored.read(), name)

    def test_workload_fits_the_testbench(self):
        beats = read_hex(os.path.join(make_cases.CASES, "workload.in.hex"), 32)
        run = Model().run(beats)
        self.assertGreaterEqual(len(run.jobs), 64)
        self.assertEqual({result.depth for result in run.jobs}, {8})
        self.assertLess(len(run.output), 40000)
        self.assertLess(run.expansions / 0.6, 150000)
        self.assertEqual([read.low == read.high for read in run.reads], [True] * 3)
        self.assertEqual(run.reads[-1].low, run.records)


if __name__ == "__main__":
    unittest.main()
