#!/usr/bin/env python3
"""Bit-exact transaction-level reference model of the remosaic engine."""

import argparse
import sys

COUNTER_MAX = 0xFFFF
STATUS_FRAME = 1
STATUS_PACKET = 2
STATUS_EARLY = 4
STATUS_BYPASS = 0x0800

WORD_BEAT = 0x0
WORD_IDLE = 0x1
WORD_RESET = 0x2
WORD_END = 0xF

RESET_MARKER = 0x2 << 28


# Arithmetic

def sat8(value):
    if value < -128:
        return -128
    if value > 127:
        return 127
    return value


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def input_plane(row, column):
    return 2 * ((row >> 1) & 1) + ((column >> 1) & 1)


def phase(row, column):
    return 4 * (row & 3) + (column & 3)


def project(weights, shift, plane, taps):
    rounding = (1 << (shift - 1)) if shift else 0
    features = []
    for i in range(4):
        row = weights[plane][i]
        total = row[0] * taps[0] + row[1] * taps[1] + row[2] * taps[2] + row[3] * taps[3]
        features.append(sat8((total + rounding) >> shift))
    return tuple(features)


def reciprocal(total):
    lead = total.bit_length() - 1
    fraction = ((total << (12 - lead)) >> 6) & 63
    return lead, 131072 // (64 + fraction)


def aggregate(centre_sample, centre_features, candidates, exponents, score_shift):
    """candidates: one (valid, sample, features) per offset entry."""
    c0, c1, c2, c3 = centre_features
    scores = []
    for valid, _, features in candidates:
        if valid:
            scores.append(c0 * features[0] + c1 * features[1] + c2 * features[2] + c3 * features[3])
        else:
            scores.append(0)

    valid_scores = [s for (valid, _, _), s in zip(candidates, scores) if valid]
    peak = max(valid_scores) if valid_scores else 0

    terms = []
    for (valid, _, _), score in zip(candidates, scores):
        if valid:
            difference = min((peak - score) >> score_shift, 15)
            terms.append(exponents[difference])
        else:
            terms.append(0)

    total = sum(terms)
    if total == 0:
        return centre_sample

    lead, inverse = reciprocal(total)
    accumulator = 0
    for term, (_, sample, _) in zip(terms, candidates):
        accumulator += ((term * inverse) >> lead) * sample
    return min((accumulator + 1024) >> 11, 1023)


# Configuration registers

class Configuration:
    def __init__(self, candidates):
        self.candidates = candidates
        self.reset()

    def reset(self):
        self.width = 8192
        self.height = 6144
        self.feature_shift = 0
        self.score_shift = 0
        self.bypass = 0
        self.weights = [[[0] * 4 for _ in range(4)] for _ in range(4)]
        self.exponents = [0] * 16
        self.offsets = [[0] * self.candidates for _ in range(16)]

    def write(self, address, value):
        """Returns False for a write that the register map ignores."""
        value &= 0xFFFF
        if address == 0x000:
            width = (value & 0x3FFF) & ~3
            self.width = min(max(width, 96), 8192)
        elif address == 0x001:
            self.height = min(max(value & 0x3FFF, 8), 16383)
        elif address == 0x002:
            self.feature_shift = value & 0xF
        elif address == 0x003:
            self.score_shift = value & 0xF
        elif address == 0x004:
            self.bypass = value & 1
        elif 0x010 <= address < 0x050:
            index = address - 0x010
            self.weights[index >> 4][(index >> 2) & 3][index & 3] = signed8(value)
        elif 0x060 <= address < 0x070:
            self.exponents[address - 0x060] = value & 0xFF
        elif 0x100 <= address < 0x300:
            index = address - 0x100
            entry = index & 31
            if entry >= self.candidates:
                return False
            self.offsets[index >> 5][entry] = value & 0x7F
        else:
            return False
        return True

    def frozen(self):
        copy = Configuration.__new__(Configuration)
        copy.candidates = self.candidates
        copy.width = self.width
        copy.height = self.height
        copy.feature_shift = self.feature_shift
        copy.score_shift = self.score_shift
        copy.bypass = self.bypass
        copy.weights = [[list(taps) for taps in plane] for plane in self.weights]
        copy.exponents = list(self.exponents)
        copy.offsets = [list(entries) for entries in self.offsets]
        return copy


def decode_offsets(table):
    """Per phase, one (dy, dx) per entry, or None for a disabled entry."""
    decoded = []
    for entries in table:
        phase_entries = []
        for entry in entries:
            dy_field = (entry >> 3) & 7
            dx_field = entry & 7
            if entry & 0x40 and dy_field != 7 and dx_field != 7:
                phase_entries.append((dy_field - 3, dx_field - 3))
            else:
                phase_entries.append(None)
        decoded.append(phase_entries)
    return decoded


# Latency references

class Reference:
    INPUT = 0
    FLUSH = 1
    NONE = 2
    RESET = 3

    def __init__(self, kind, index=0, shift=0):
        self.kind = kind
        self.index = index
        self.shift = shift

    def word(self):
        return (self.kind << 62) | ((self.index & 0x3FFFFFFF) << 32) | (self.shift & 0xFFFFFFFF)

    def __repr__(self):
        return "Reference(%d, %d, %d)" % (self.kind, self.index, self.shift)


NO_REFERENCE = Reference(Reference.NONE)


# One frame in flight

class Frame:
    def __init__(self, config):
        self.config = config
        self.width = config.width
        self.height = config.height
        self.offsets = decode_offsets(config.offsets)
        self.samples = []
        self.features = []
        self.sources = []
        self.row = 0
        self.column = 0
        self.last_beat = None

    def open_line(self):
        if self.column == 0 and len(self.samples) == self.row:
            self.samples.append([])
            self.features.append([])
            self.sources.append([])

    def push(self, sample, source):
        """Input shift of line self.row; source is a beat index, None for a pad or ('flush', j)."""
        self.open_line()
        row, column = self.row, self.column
        west = max(column - 1, 0)
        north = max(row - 1, 0)
        line = self.samples[row]
        line.append(sample)
        taps = (sample, line[west], self.samples[north][column], self.samples[north][west])
        config = self.config
        self.features[row].append(project(config.weights, config.feature_shift, input_plane(row, column), taps))
        self.sources[row].append(source)
        self.column += 1

    def centre(self, row, column):
        config = self.config
        if config.bypass:
            return self.samples[row][column]
        candidates = []
        for offset in self.offsets[phase(row, column)]:
            if offset is None:
                candidates.append((False, 0, (0, 0, 0, 0)))
                continue
            dy, dx = offset
            y, x = row + dy, column + dx
            if 0 <= y < self.height and 0 <= x < self.width:
                candidates.append((True, self.samples[y][x], self.features[y][x]))
            else:
                candidates.append((False, 0, (0, 0, 0, 0)))
        return aggregate(self.samples[row][column], self.features[row][column], candidates,
                         config.exponents, config.score_shift)

    def reference(self, row, column):
        source = self.sources[row + 3][min(column + 3, self.width - 1)]
        if source is None:
            return NO_REFERENCE
        if isinstance(source, tuple):
            if self.last_beat is None:
                return NO_REFERENCE
            return Reference(Reference.FLUSH, self.last_beat, source[1])
        return Reference(Reference.INPUT, source)


# Engine

class Engine:
    def __init__(self, candidates=16):
        self.candidates = candidates
        self.config = Configuration(candidates)
        self.outputs = []
        self.normal_ends = []
        self.reset(marker=False)

    def reset(self, marker=True):
        if marker:
            self.outputs.append((RESET_MARKER, Reference(Reference.RESET)))
        self.config.reset()
        self.frame = None
        self.packet = None
        self.discard = False
        self.frames_ended = 0
        self.last_lines = 0
        self.short_lines = 0
        self.long_lines = 0
        self.dropped = 0
        self.early_ends = 0
        self.rejected = 0

    # Output

    def emit_centre(self, row, column):
        frame = self.frame
        value = frame.centre(row, column)
        word = value
        if column == frame.width - 1:
            word |= 1 << 16
        if row == 0 and column == 0:
            word |= 1 << 17
        self.outputs.append((word, frame.reference(row, column)))

    def emit_status(self, kind):
        # BYPASS is written only while idle, so at a frame end it is still the frame's own mode
        if self.config.bypass:
            kind |= STATUS_BYPASS
        beats = [0x5000 | kind, self.candidates, self.frames_ended, self.last_lines, self.short_lines,
                 self.long_lines, self.dropped, self.early_ends, self.rejected]
        for number, data in enumerate(beats):
            word = (data & 0xFFFF) | (1 << 18)
            if number == len(beats) - 1:
                word |= 1 << 16
            self.outputs.append((word, NO_REFERENCE))

    @staticmethod
    def bump(counter):
        return min(counter + 1, COUNTER_MAX)

    # Shifts

    def shift_in(self, sample, source):
        frame = self.frame
        row, column = frame.row, frame.column
        frame.push(sample, source)
        if row >= 3 and column >= 3 and row - 3 < frame.height:
            self.emit_centre(row - 3, column - 3)

    def close_line(self):
        frame = self.frame
        row = frame.row
        if 3 <= row and row - 3 < frame.height:
            for column in range(max(frame.width - 3, 0), frame.width):
                self.emit_centre(row - 3, column)
        frame.row += 1
        frame.column = 0

    def pad_line(self):
        frame = self.frame
        while frame.column < frame.width:
            self.shift_in(0, None)
        self.close_line()

    def flush(self):
        frame = self.frame
        for virtual in range(3):
            for column in range(frame.width):
                self.shift_in(0, ('flush', virtual * frame.width + column))
            self.close_line()

    def end_frame(self, early):
        frame = self.frame
        self.frames_ended = self.bump(self.frames_ended)
        if early:
            self.early_ends = self.bump(self.early_ends)
            self.last_lines = max(frame.row - 3, 0)
        else:
            self.last_lines = frame.height
        self.frame = None
        self.emit_status(STATUS_FRAME | (STATUS_EARLY if early else 0))

    def end_frame_early(self):
        if self.frame.column > 0:
            self.pad_line()
        self.end_frame(early=True)

    # Input beats

    def beat(self, index, data, last, start, configuration):
        if configuration:
            if self.packet is None:
                self.discard = False
                if self.frame is not None:
                    self.end_frame_early()
                self.header(data, last)
            else:
                self.packet_data(data, last)
            return

        # A sample beat closes an open packet
        if self.packet is not None:
            self.end_packet()

        if start:
            self.discard = False
            if self.frame is not None:
                self.end_frame_early()
            self.frame = Frame(self.config.frozen())
            self.sample(index, data, last)
            return

        if self.discard:
            self.dropped = self.bump(self.dropped)
            if last:
                self.discard = False
            return

        if self.frame is None:
            self.dropped = self.bump(self.dropped)
            return

        self.sample(index, data, last)

    def sample(self, index, data, last):
        frame = self.frame
        self.shift_in(data & 0x3FF, index)

        if frame.column == frame.width:
            if not last:
                self.long_lines = self.bump(self.long_lines)
                self.discard = True
        elif last:
            self.short_lines = self.bump(self.short_lines)
            while frame.column < frame.width:
                self.shift_in(0, None)
        else:
            return

        line_completed_by_beat = frame.sources[frame.row][-1] == index
        self.close_line()
        if frame.row == frame.height:
            frame.last_beat = index if line_completed_by_beat else None
            self.flush()
            self.normal_ends.append((index, frame.width))
            self.end_frame(early=False)

    def header(self, data, last):
        if (data >> 12) & 0xF == 0xC:
            self.packet = {"good": True, "address": data & 0xFFF, "count": 0}
        else:
            self.rejected = self.bump(self.rejected)
            self.packet = {"good": False}
        if last:
            self.end_packet()

    def packet_data(self, data, last):
        packet = self.packet
        if packet["good"]:
            address = packet["address"] + packet["count"]
            packet["count"] += 1
            if address <= 0xFFF:
                self.config.write(address, data)
        if last:
            self.end_packet()

    def end_packet(self):
        self.packet = None
        self.emit_status(STATUS_PACKET)


# Streams

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def run(words, candidates=16):
    """Returns the engine after the stream, with its outputs as (word, Reference) pairs."""
    engine = Engine(candidates)
    index = 0
    for word in words:
        kind = word >> 28
        if kind == WORD_BEAT:
            engine.beat(index, word & 0xFFFF, (word >> 16) & 1, (word >> 17) & 1, (word >> 18) & 1)
            index += 1
        elif kind == WORD_IDLE:
            pass
        elif kind == WORD_RESET:
            engine.reset()
        elif kind == WORD_END:
            break
        else:
            raise ValueError("unknown input word %08x" % word)
    else:
        raise ValueError("input stream has no end word")
    return engine


def main():
    parser = argparse.ArgumentParser(description="Run the remosaic reference model on an input stream.")
    parser.add_argument("input", help="in.hex stream")
    parser.add_argument("--candidates", type=int, default=16)
    args = parser.parse_args()

    engine = run(read_words(args.input), args.candidates)
    for word, reference in engine.outputs:
        sys.stdout.write("%08x %016x\n" % (word, reference.word()))


if __name__ == "__main__":
    main()
