#!/usr/bin/env python3
"""Hand-computed checks of the remosaic reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import remosaic_model as model

WIDTH = 96
EMPTY = (False, 0, (0, 0, 0, 0))


def beat(data, last=0, start=0, configuration=0):
    return (data & 0xFFFF) | (last << 16) | (start << 17) | (configuration << 18)


def packet(address, values):
    words = [beat(0xC000 | address, last=int(not values), configuration=1)]
    for number, value in enumerate(values):
        words.append(beat(value, last=int(number == len(values) - 1), configuration=1))
    return words


def frame_words(image):
    words = []
    for row, line in enumerate(image):
        for column, sample in enumerate(line):
            words.append(beat(sample, last=int(column == len(line) - 1), start=int(row == 0 and column == 0)))
    return words


def run(words):
    return model.run([0x10000010] + words + [0xF0000000])


def samples_of(engine):
    return [(word, reference) for word, reference in engine.outputs if not word & (1 << 18)]


def status_of(engine):
    return [word for word, _ in engine.outputs if word & (1 << 18)]


def offset_entry(dy, dx, enable=1):
    return (enable << 6) | ((dy + 3) << 3) | (dx + 3)


class Arithmetic(unittest.TestCase):

    def test_reciprocal_of_example(self):
        self.assertEqual(model.reciprocal(200), (7, 1310))
        self.assertEqual(model.reciprocal(1), (0, 2048))
        self.assertEqual(model.reciprocal(4095), (11, 1032))
        self.assertEqual(model.reciprocal(5100), (12, 1659))

    def test_aggregation_example(self):
        exponents = [200] + [0] * 15
        features = (3, -2, 7, 1)
        for sample in (0, 1, 300, 512, 513, 700, 1023):
            candidates = [(True, sample, features)] + [EMPTY] * 15
            expected = sample if sample <= 512 else sample - 1
            self.assertEqual(model.aggregate(sample, features, candidates, exponents, 0), expected, sample)

    def test_two_candidates(self):
        # Scores 10 and 6 with G = 1 give d = 0 and 2, so e = 128 and 64,
        # S = 192, p = 7, u = 32, rcp = 1365, weights 1365 and 682, and
        # A = 1365 * 100 + 682 * 400 = 409300, y = 410324 >> 11 = 200.
        centre = (1, 1, 0, 0)
        candidates = [(True, 100, (5, 5, 0, 0)), (True, 400, (3, 3, 0, 0))] + [EMPTY] * 14
        exponents = [128, 96, 64] + [0] * 13
        self.assertEqual(model.aggregate(55, centre, candidates, exponents, 1), 200)

    def test_fallback_when_sum_is_zero(self):
        candidates = [(True, 900, (1, 0, 0, 0))] * 4 + [EMPTY] * 12
        self.assertEqual(model.aggregate(321, (9, 0, 0, 0), candidates, [0] + [50] * 15, 0), 321)
        self.assertEqual(model.aggregate(321, (9, 0, 0, 0), [EMPTY] * 16, [255] * 16, 0), 321)

    def test_clip(self):
        candidates = [(True, 1023, (0, 0, 0, 0))] * 2 + [EMPTY] * 14
        self.assertEqual(model.aggregate(0, (0, 0, 0, 0), candidates, [255] * 16, 0), 1023)

    def test_projection_rounding(self):
        weights = [[[-9, 0, 0, 0]] * 4] * 4
        self.assertEqual(model.project(weights, 4, 0, (100, 0, 0, 0))[0], -56)
        self.assertEqual(model.project(weights, 0, 0, (100, 0, 0, 0))[0], -128)
        self.assertEqual(model.project(weights, 1, 0, (7, 0, 0, 0))[0], -31)


class Configuration(unittest.TestCase):

    def test_register_rules(self):
        config = model.Configuration(16)
        for value, width in ((102, 100), (10, 96), (0x3FFF, 8192), (0xC061, 96), (8195, 8192)):
            config.write(0x000, value)
            self.assertEqual(config.width, width, value)
        for value, height in ((3, 8), (0xFFFF, 16383), (0x4009, 9)):
            config.write(0x001, value)
            self.assertEqual(config.height, height, value)
        config.write(0x002, 0xFFF5)
        self.assertEqual(config.feature_shift, 5)
        config.write(0x010 + 16 * 2 + 4 * 3 + 1, 0x12F0)
        self.assertEqual(config.weights[2][3][1], -16)
        self.assertTrue(config.write(0x100 + 32 * 5 + 15, 0xFF9B))
        self.assertEqual(config.offsets[5][15], 0x1B)
        self.assertFalse(config.write(0x100 + 32 * 5 + 16, 0x5B))
        self.assertFalse(config.write(0x050, 1))
        self.assertFalse(config.write(0x300, 1))

    def test_mode_register(self):
        config = model.Configuration(16)
        self.assertEqual(config.bypass, 0)
        for value, bypass in ((0x0001, 1), (0xFFFE, 0), (0x8003, 1), (0x0010, 0), (0xD7AF, 1)):
            self.assertTrue(config.write(0x004, value))
            self.assertEqual(config.bypass, bypass, value)
        self.assertEqual(config.frozen().bypass, 1)
        config.reset()
        self.assertEqual(config.bypass, 0)


def direct_frame(image, config):
    """Every output of a frame computed straight from the whole image."""
    height, width = len(image), len(image[0])
    features = []
    for row in range(height):
        features.append([])
        for column in range(width):
            north, west = max(row - 1, 0), max(column - 1, 0)
            taps = (image[row][column], image[row][west], image[north][column], image[north][west])
            plane = model.input_plane(row, column)
            features[row].append(model.project(config.weights, config.feature_shift, plane, taps))
    offsets = model.decode_offsets(config.offsets)
    outputs = []
    for row in range(height):
        for column in range(width):
            candidates = []
            for offset in offsets[model.phase(row, column)]:
                if offset and 0 <= row + offset[0] < height and 0 <= column + offset[1] < width:
                    y, x = row + offset[0], column + offset[1]
                    candidates.append((True, image[y][x], features[y][x]))
                else:
                    candidates.append(EMPTY)
            outputs.append(model.aggregate(image[row][column], features[row][column], candidates,
                                           config.exponents, config.score_shift))
    return outputs


def random_setup(rng, width, height):
    config = model.Configuration(16)
    values = [width, height, rng.randrange(8, 12), rng.randrange(6, 10)]
    values += [0] * 12 + [rng.randrange(-127, 128) & 0xFFFF for _ in range(64)] + [0] * 16
    values += [max(0, 255 - 40 * d + rng.randrange(-5, 6)) for d in range(16)]
    words = packet(0x000, values)
    table = [rng.randrange(128) | (0x40 if rng.random() < 0.8 else 0) for _ in range(16 * 32)]
    words += packet(0x100, table)
    for address, value in enumerate(values):
        config.write(address, value)
    for index, value in enumerate(table):
        config.write(0x100 + index, value)
    return config, words


class Stream(unittest.TestCase):

    def test_stream_matches_direct_computation(self):
        rng = random.Random(11)
        width, height = 100, 9
        config, words = random_setup(rng, width, height)
        image = [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
        stream = frame_words(image)

        # line 4 is cut short after 40 samples, so the engine pads it with zeros
        cut = 4 * width + 39
        stream[cut] |= 1 << 16
        del stream[cut + 1:5 * width]
        padded = [list(line) for line in image]
        padded[4][40:] = [0] * (width - 40)

        engine = run(words + stream)
        outputs = samples_of(engine)
        self.assertEqual([word & 0x3FF for word, _ in outputs], direct_frame(padded, config))
        self.assertEqual(status_of(engine)[-9 + 4] & 0xFFFF, 1)

        kinds = [reference.kind for _, reference in outputs]
        self.assertEqual(kinds.count(model.Reference.NONE), width - 40 + 3)
        self.assertEqual(kinds.count(model.Reference.FLUSH), 3 * width)

    def test_feature_at_corners(self):
        words = packet(0x000, [WIDTH, 8, 4])
        words += packet(0x010 + 4 * 1, [2, 0xFFFC, 5, 7])
        words += packet(0x010 + 16 * 1 + 4 * 2, [2, 0xFFFD, 5, 7])
        line = [0] * WIDTH
        line[0], line[WIDTH - 2], line[WIDTH - 1] = 100, 40, 100
        engine = run(words + frame_words([line]))
        features = engine.frame.features[0]

        # (0, 0): every tap is the sample, so plane 0 feature 1 sums (2 - 4 + 5 + 7) * 100.
        self.assertEqual(features[0][1], 63)

        # (0, 95): plane 1, north taps clamp to line 0, s = 7 * 100 + 4 * 40 = 860.
        self.assertEqual(model.input_plane(0, WIDTH - 1), 1)
        self.assertEqual(features[WIDTH - 1][2], 54)

    def test_aggregation_example_in_frame(self):
        # Phase 0 takes only its own sample with e = 200, every other phase has no candidate.
        words = packet(0x000, [WIDTH, 8])
        words += packet(0x060, [200])
        words += packet(0x100, [offset_entry(0, 0)])
        rng = random.Random(5)
        image = [[rng.randrange(1024) for _ in range(WIDTH)] for _ in range(8)]
        engine = run(words + frame_words(image))
        outputs = samples_of(engine)
        self.assertEqual(len(outputs), WIDTH * 8)
        for number, (word, _) in enumerate(outputs):
            row, column = divmod(number, WIDTH)
            sample = image[row][column]
            if row % 4 == 0 and column % 4 == 0:
                expected = sample if sample <= 512 else sample - 1
            else:
                expected = sample
            self.assertEqual(word & 0x3FF, expected, (row, column))
            self.assertEqual(word >> 16 & 1, int(column == WIDTH - 1))
            self.assertEqual(word >> 17 & 1, int(number == 0))

    def test_latency_references(self):
        words = packet(0x000, [WIDTH, 8])
        first = len(words)
        engine = run(words + frame_words([[1] * WIDTH] * 8))
        outputs = samples_of(engine)
        last = first + 8 * WIDTH - 1
        for row, column in ((0, 0), (0, WIDTH - 1), (4, 50), (4, WIDTH - 2)):
            reference = outputs[row * WIDTH + column][1]
            self.assertEqual(reference.kind, model.Reference.INPUT)
            self.assertEqual(reference.index, first + (row + 3) * WIDTH + min(column + 3, WIDTH - 1))
        for row, column, shift in ((5, 0, 3), (5, WIDTH - 1, WIDTH - 1), (7, 10, 2 * WIDTH + 13)):
            reference = outputs[row * WIDTH + column][1]
            self.assertEqual((reference.kind, reference.index, reference.shift), (model.Reference.FLUSH, last, shift))
        self.assertEqual(reference.word(), (1 << 62) | (last << 32) | shift)

    def test_long_line(self):
        rng = random.Random(12)
        width, height = 96, 8
        config, words = random_setup(rng, width, height)
        image = [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]
        stream = frame_words(image)
        cut = 2 * width + width - 1
        stream[cut] &= ~(1 << 16)
        stream[cut + 1:cut + 1] = [beat(1), beat(2), beat(3, last=1)]
        engine = run(words + stream)
        self.assertEqual([word & 0x3FF for word, _ in samples_of(engine)], direct_frame(image, config))
        self.assertEqual([word & 0xFFFF for word in status_of(engine)[-9:]],
                         [0x5001, 16, 1, 8, 0, 1, 3, 0, 0])

    def test_reset_restores_configuration(self):
        rng = random.Random(13)
        config, words = random_setup(rng, WIDTH, 8)
        image = [[rng.randrange(1024) for _ in range(WIDTH)] for _ in range(8)]
        stream = frame_words(image)
        engine = run(words + stream[:5 * WIDTH + 40] + [0x20000004] + packet(0x000, [WIDTH, 8]) + stream)
        outputs = engine.outputs
        marker = [number for number, (word, _) in enumerate(outputs) if word == model.RESET_MARKER]
        self.assertEqual(len(marker), 1)
        before = [word for word, _ in outputs[:marker[0]] if not word & (1 << 18)]
        self.assertEqual(len(before), 2 * WIDTH + 37)
        self.assertEqual(outputs[marker[0]][1].kind, model.Reference.RESET)

        # every register is back to 0, so every output is its centre sample
        after = outputs[marker[0] + 1:]
        self.assertEqual([word & 0xFFFF for word, _ in after[:9]], [0x5002, 16, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual([word & 0x3FF for word, _ in after[9:9 + 8 * WIDTH]], [x for line in image for x in line])
        self.assertEqual(after[9][1].index, len(words) + 5 * WIDTH + 40 + 3 + 3 * WIDTH + 3)

    def test_status_packets(self):
        words = [beat(7)]
        words += packet(0x001, [8])
        words += [beat(0xB000, last=1, configuration=1)]
        words += packet(0x000, [WIDTH])
        words += frame_words([[3] * WIDTH] * 2)
        words += [beat(9, start=1, last=1)]
        engine = run(words)
        status = status_of(engine)
        self.assertEqual(len(status), 4 * 9)
        fields = [[word & 0xFFFF for word in status[i:i + 9]] for i in range(0, len(status), 9)]
        self.assertEqual(fields[0], [0x5002, 16, 0, 0, 0, 0, 1, 0, 0])
        self.assertEqual(fields[1], [0x5002, 16, 0, 0, 0, 0, 1, 0, 1])
        self.assertEqual(fields[2], [0x5002, 16, 0, 0, 0, 0, 1, 0, 1])
        self.assertEqual(fields[3], [0x5005, 16, 1, 0, 0, 0, 1, 1, 1])
        self.assertEqual([word >> 16 & 7 for word in status[:9]], [4] * 8 + [5])
        self.assertEqual(samples_of(engine), [])

    def test_early_end_lines(self):
        words = packet(0x000, [WIDTH, 8])
        image = [[5] * WIDTH] * 5
        mid_line = frame_words(image) + [beat(5)] * 10 + [beat(1, start=1)]
        engine = run(words + mid_line)
        outputs = samples_of(engine)
        self.assertEqual(len(outputs), 3 * WIDTH)
        status = [word & 0xFFFF for word in status_of(engine)]
        self.assertEqual(status[-9:], [0x5005, 16, 1, 3, 0, 0, 0, 1, 0])

        boundary = frame_words(image) + [beat(1, start=1)]
        engine = run(words + boundary)
        self.assertEqual(len(samples_of(engine)), 2 * WIDTH)
        self.assertEqual(status_of(engine)[-9 + 3] & 0xFFFF, 2)


class Bypass(unittest.TestCase):

    # Phase 0 takes only its own sample with e = 200, so the normal mode gives
    # x - 1 there for x above 512 (see the aggregation example) and x elsewhere.
    SETUP = packet(0x000, [WIDTH, 8]) + packet(0x060, [200]) + packet(0x100, [offset_entry(0, 0)])

    def image(self):
        return [[700 + (row * WIDTH + column) % 300 for column in range(WIDTH)] for row in range(8)]

    def test_output_is_input(self):
        image = self.image()
        normal = run(self.SETUP + frame_words(image))
        bypass = run(self.SETUP + packet(0x004, [1]) + frame_words(image))
        normal_samples = [word for word, _ in samples_of(normal)]
        bypass_samples = [word for word, _ in samples_of(bypass)]

        # (4, 8) is phase 0: 700 + (4 * 96 + 8) % 300 = 792 gives 791 in the normal mode
        self.assertEqual(normal_samples[4 * WIDTH + 8] & 0x3FF, 791)
        self.assertEqual(bypass_samples[4 * WIDTH + 8] & 0x3FF, 792)

        # phase 0 is every fourth column of lines 0 and 4, and only there do the modes differ
        self.assertEqual(sum(a != b for a, b in zip(normal_samples, bypass_samples)), 2 * WIDTH // 4)

        flags = [word & ~0x3FF for word in normal_samples]
        self.assertEqual([word & ~0x3FF for word in bypass_samples], flags)
        self.assertEqual([word & 0x3FF for word in bypass_samples], [x for line in image for x in line])

        # the same latency references, two beats later for the MODE packet
        for (_, moved), (_, reference) in zip(samples_of(bypass), samples_of(normal)):
            self.assertEqual((moved.kind, moved.index, moved.shift), (reference.kind, reference.index + 2, reference.shift))

    def test_status_bit(self):
        # G = 5, and MODE takes bit 0 of 0xFFFF
        image = self.image()
        engine = run(self.SETUP + packet(0x003, [5, 0xFFFF]) + frame_words(image))
        status = [word & 0xFFFF for word in status_of(engine)]
        self.assertEqual(status[0::9], [0x5002, 0x5002, 0x5002, 0x5802, 0x5801])
        self.assertEqual(status[-9:], [0x5801, 16, 1, 8, 0, 0, 0, 0, 0])
        self.assertEqual([word & 0x3FF for word, _ in samples_of(engine)], [x for line in image for x in line])

    def test_pad_samples_are_zero(self):
        # line 4 ends after 40 samples and is padded with zeros
        image = [[1000 - column for column in range(WIDTH)] for _ in range(8)]
        stream = frame_words(image)
        cut = 4 * WIDTH + 39
        stream[cut] |= 1 << 16
        del stream[cut + 1:5 * WIDTH]
        engine = run(self.SETUP + packet(0x004, [1]) + stream)
        outputs = [word & 0x3FF for word, _ in samples_of(engine)]
        self.assertEqual(outputs[4 * WIDTH:5 * WIDTH], list(range(1000, 960, -1)) + [0] * (WIDTH - 40))
        self.assertEqual(outputs[5 * WIDTH:6 * WIDTH], image[5])
        self.assertEqual([word & 0xFFFF for word in status_of(engine)[-9:]], [0x5801, 16, 1, 8, 1, 0, 0, 0, 0])

    def test_mode_changes_between_frames(self):
        image = self.image()
        frame = frame_words(image)
        words = list(self.SETUP)

        # a write in a packet during line 5 of frame 0 ends it early in the normal mode, after lines 0 to 2
        words += frame[:5 * WIDTH + 20] + packet(0x004, [1])

        # frame 1 runs in bypass, and a write in its flush waits for its end
        words += frame + packet(0x004, [0x0002])

        # a rejected packet keeps the mode, and a sample beat closes an open packet
        words += [beat(0x5004, configuration=1), beat(1, last=1, configuration=1)]
        words += [beat(0xC004, configuration=1), beat(0x0001, configuration=1)]

        # frame 2 starts from the beat that closed the packet, in bypass
        words += frame
        engine = run(words)

        status = [word & 0xFFFF for word in status_of(engine)]
        self.assertEqual(status[27::9], [0x5005, 0x5802, 0x5801, 0x5002, 0x5002, 0x5802, 0x5801])
        self.assertEqual(status[27 + 3], 3)

        outputs = [word & 0x3FF for word, _ in samples_of(engine)]
        self.assertEqual(len(outputs), 3 * WIDTH + 16 * WIDTH)
        self.assertEqual(outputs[4], 703)
        self.assertEqual(outputs[3 * WIDTH:], [x for line in image for x in line] * 2)

    def test_reset_clears_mode(self):
        image = self.image()
        frame = frame_words(image)
        # six whole lines give output lines 0 to 2 before the reset
        words = list(self.SETUP) + packet(0x004, [1]) + frame[:6 * WIDTH] + [0x20000004]
        words += packet(0x000, [WIDTH, 8]) + packet(0x060, [200]) + packet(0x100, [offset_entry(0, 0)]) + frame
        engine = run(words)
        marker = [number for number, (word, _) in enumerate(engine.outputs) if word == model.RESET_MARKER][0]
        before = engine.outputs[:marker]
        after = engine.outputs[marker + 1:]
        self.assertEqual([word & 0x3FF for word, _ in before if not word & (1 << 18)],
                         [x for line in image[:3] for x in line])
        self.assertEqual([word & 0xFFFF for word, _ in after[0:27:9]], [0x5002] * 3)
        samples = [word & 0x3FF for word, _ in after if not word & (1 << 18)]
        self.assertEqual(samples[4 * WIDTH + 8], 791)
        self.assertEqual(after[-9][0] & 0xFFFF, 0x5001)


if __name__ == "__main__":
    unittest.main()
