#!/usr/bin/env python3
# ============================================================================
# check_stream.py
# Compares a logged stream with the reference model
# ============================================================================

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import demod_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def sample(seed, style, index):
    fields = []
    for part in range(3):
        value = mix32(seed + 0x9E3779B9 * (3 * index + part))
        for half in range(2):
            raw = (value >> (12 * half)) & 0xFFF
            if style == 1:
                raw = 0x800 if raw & 0x800 else 0x7FF
            fields.append(model.sign_extend(raw, 12))
    return tuple(fields)


class Segment:
    def __init__(self, rate, config, line):
        self.rate = rate
        self.config = config
        self.line = line
        self.words = []


# A word of a new leg belongs after the restart that the leg start raises,
# so the words logged between a leg start and the next restart go to the
# front of the segment that restart opens
def read_log(path):
    lanes = seed = style = None
    segments = []
    beats = []
    problems = []
    new_leg = False
    waiting = []
    moved = 0
    with open(path) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "D":
                lanes, seed, style = (int(value) for value in fields[1:4])
            elif kind == "R":
                rate, k, g, d, n = (int(value) for value in fields[1:6])
                segments.append(Segment(rate, model.Config(k=k, g=g, d=d, n=n), number))
                segments[-1].words.extend(waiting)
                moved += len(waiting)
                new_leg = False
                waiting = []
            elif kind == "L":
                new_leg = True
            elif kind == "C":
                loaded = tuple(int(value) for value in fields[1:5])
                config = segments[-1].config
                if loaded != (config.k, config.g, config.d, config.n):
                    problems.append(f"line {number}: the design loaded K, G, D, N = {loaded}, "
                                    f"the registers hold {(config.k, config.g, config.d, config.n)}")
            elif kind == "W":
                word = (int(fields[1]), fields[2] == "1")
                if new_leg:
                    waiting.append(word)
                elif not segments:
                    problems.append(f"line {number}: a word was taken before the first restart")
                else:
                    segments[-1].words.append(word)
            elif kind == "B":
                beats.append((int(fields[1], 16), int(fields[2], 16), int(fields[3]), number))
    if waiting:
        problems.append(f"{len(waiting)} words of a new leg with no restart after them")
    return lanes, seed, style, segments, beats, problems, moved


def expected_beats(lanes, seed, style, segments):
    expected = []
    for number, segment in enumerate(segments):
        samples = []
        starts = set()
        for word, start in segment.words:
            if start:
                starts.add(len(samples))
            for lane in range(lanes):
                samples.append(sample(seed, style, lanes * word + lane))
        traces = model.form_traces(segment.config, samples, starts)
        restart_follows = number + 1 < len(segments)
        beats, closing_cut = model.frame(segment.config, traces, restart_follows)
        for beat in beats:
            if beat.delivered:
                tdata = (beat.amplitude << 32) | beat.phi
                tuser = (segment.rate << 3) | (int(beat.seed) << 1) | int(beat.bin == 0)
                label = f"segment {number} trace {beat.trace} bin {beat.bin}"
                expected.append((tdata, tuser, int(beat.last), label))
        if closing_cut:
            rate = segments[number + 1].rate
            expected.append((0, (rate << 3) | 0b100, 1, f"cut beat closing segment {number}"))
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    arguments = parser.parse_args()

    lanes, seed, style, segments, received, problems, moved = read_log(arguments.log)
    if lanes is None or not segments:
        print(f"{arguments.log}: no data line or no restart")
        print("MODEL FAIL")
        return 1
    expected = expected_beats(lanes, seed, style, segments)

    for index in range(max(len(expected), len(received))):
        if index >= len(received):
            problems.append(f"beat {index}: missing, expected {expected[index][3]}")
            break
        tdata, tuser, tlast, line = received[index]
        if index >= len(expected):
            problems.append(f"beat {index} (log line {line}): not expected, "
                            f"{tdata:016x} {tuser:x} {tlast}")
            break
        want_data, want_user, want_last, label = expected[index]
        if (tdata, tuser, tlast) != (want_data, want_user, want_last):
            problems.append(f"beat {index} (log line {line}), {label}: got {tdata:016x} {tuser:x} "
                            f"{tlast}, expected {want_data:016x} {want_user:x} {want_last}")
        if len(problems) >= 10:
            break

    words = sum(len(segment.words) for segment in segments)
    print(f"{arguments.log}: {len(segments)} segments, {words} words taken ({moved} of a new leg "
          f"before its restart), {len(expected)} beats expected, {len(received)} received")
    for problem in problems:
        print(f"ERROR {problem}")
    print("MODEL PASS" if not problems else "MODEL FAIL")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
