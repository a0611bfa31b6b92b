#!/usr/bin/env python3
"""Reference model of the Nagoya-BPS solver, plane format and schedule check."""

import argparse
import copy
import sys
from dataclasses import dataclass, field

LINE_PIXELS = 2048
SEGMENT_PIXELS = 512
WORD_PIXELS = 64
SLOTS = 16
PLANES = 32

# slot table fields
DURATION = 0
W_ONON = 1
W_ONLEAK = 2
W_LEAKON = 3
W_LEAKLEAK = 4
FIELDS = 5


@dataclass
class Tables:
    threshold: list = field(default_factory=lambda: [0] * 32)
    level: list = field(default_factory=lambda: [0] * 32)
    gain: list = field(default_factory=lambda: [0] * 256)
    offset: list = field(default_factory=lambda: [0] * 256)
    premod: list = field(default_factory=lambda: [0] * 256)
    primary: list = field(default_factory=lambda: [0] * 256)
    slots: list = field(default_factory=lambda: [[0] * FIELDS for _ in range(SLOTS)])


@dataclass
class Schedule:
    load0: int = 0
    reset0: int = 0
    load1: int = 0
    reset1: int = 0
    frame_period: int = 0


@dataclass
class Solution:
    premod_code: int
    primary_code: int
    premod_slots: int
    primary_slots: int
    x2: int
    candidates: tuple
    scores: tuple


def stored_fields(candidates):
    """Slot fields the block keeps. One candidate scores no pair, so only DURATION is kept."""
    return FIELDS if candidates > 1 else 1


def write_slot_field(tables, slot, index, value, candidates, committed=False):
    """Status of a write to SHADOW[slot] field index, applied to tables. A weight that is
    not kept is answered as DURATION would be and dropped."""
    if committed:
        return "BUSY"
    if index < stored_fields(candidates):
        tables.slots[slot][index] = value & 0xFFFF
    return "OK"


def read_slot_field(tables, slot, index, candidates):
    if index < stored_fields(candidates):
        return tables.slots[slot][index]
    return 0


def premod_level(tables, target):
    level = 0
    for index in range(32):
        if target >= tables.threshold[index]:
            level = tables.level[index]
    return level


def light(tables, premod_slots, primary_slots):
    total = 0
    for slot in range(SLOTS):
        on_premod = (premod_slots >> slot) & 1
        on_primary = (primary_slots >> slot) & 1
        if on_premod and on_primary:
            total += tables.slots[slot][W_ONON]
        elif on_premod:
            total += tables.slots[slot][W_ONLEAK]
        elif on_primary:
            total += tables.slots[slot][W_LEAKON]
        else:
            total += tables.slots[slot][W_LEAKLEAK]
    return total


def estimate(tables, level, target):
    difference = max(target - tables.offset[level], 0)
    return min((difference * tables.gain[level]) >> 15, 511)


def candidate_codes(x2, candidates):
    floor_x = x2 >> 1
    rounded = min(floor_x + (x2 & 1), 255)
    if candidates == 1:
        return (rounded,)
    if candidates == 2:
        low = min(floor_x, 254)
        return (low, low + 1)
    if candidates == 3:
        low = min(max(rounded - 1, 0), 253)
        return (low, low + 1, low + 2)
    raise ValueError("candidates must be 1, 2 or 3")


def solve(tables, target, candidates=2):
    level = premod_level(tables, target)
    premod_slots = tables.premod[level] & 0xFFFF
    x2 = estimate(tables, level, target)
    codes = candidate_codes(x2, candidates)
    scores = tuple(abs(light(tables, premod_slots, tables.primary[code]) - target)
                   for code in codes)

    # codes are ascending, so a strict compare keeps the lower code on a tie
    best = 0
    for index in range(1, len(codes)):
        if scores[index] < scores[best]:
            best = index
    code = codes[best]
    return Solution(level, code, premod_slots, tables.primary[code] & 0xFFFF,
                    x2, codes, scores)


def line_words(solutions, first_line):
    """Plane words of one 2048-pixel line as (sof, eol, plane, data) tuples."""
    assert len(solutions) == LINE_PIXELS
    words = []
    for segment in range(LINE_PIXELS // SEGMENT_PIXELS):
        for plane in range(PLANES):
            for group in range(SEGMENT_PIXELS // WORD_PIXELS):
                data = 0
                for bit in range(WORD_PIXELS):
                    pixel = solutions[segment * SEGMENT_PIXELS + group * WORD_PIXELS + bit]
                    if plane < SLOTS:
                        vector = pixel.premod_slots
                    else:
                        vector = pixel.primary_slots
                    data |= ((vector >> (plane % SLOTS)) & 1) << bit
                words.append((0, 0, plane, data))
    words[0] = (1 if first_line else 0,) + words[0][1:]
    words[-1] = (words[-1][0], 1) + words[-1][2:]
    return words


def frame_words(tables, targets, candidates=2):
    """Solutions and plane words of a frame of whole lines."""
    assert len(targets) % LINE_PIXELS == 0
    solutions = [solve(tables, target, candidates) for target in targets]
    words = []
    for line in range(len(targets) // LINE_PIXELS):
        words += line_words(solutions[line * LINE_PIXELS:(line + 1) * LINE_PIXELS], line == 0)
    return solutions, words


def schedule_passes(tables, schedule):
    premod_time = schedule.load0 + schedule.reset0
    primary_time = schedule.load1 + schedule.reset1
    total = 0
    for slot in range(SLOTS):
        duration = tables.slots[slot][DURATION]
        if duration < premod_time or duration < primary_time:
            return False
        total += duration
    return total <= schedule.frame_period


def self_test():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got}, expected {wanted}")

    # one slot per code bit keeps the lights easy to work by hand
    tables = Tables()
    for slot in range(SLOTS):
        tables.slots[slot] = [10, 100 * (slot + 1), 6, 4, 2]
    tables.threshold = [0x100 * (index + 1) for index in range(32)]
    tables.level = [index + 1 for index in range(32)]
    tables.premod[0] = 0x0000
    tables.premod[3] = 0x0007
    tables.primary = [code for code in range(256)]
    tables.gain[3] = 0x4000
    tables.offset[3] = 0x0100

    # premodulator level
    expect("below every threshold", premod_level(tables, 0x00FF), 0)
    expect("on a threshold", premod_level(tables, 0x0300), 3)
    expect("just below a threshold", premod_level(tables, 0x03FF), 3)
    tables.threshold[30] = 0x0280
    expect("highest index wins", premod_level(tables, 0x0300), 31)
    tables.threshold[30] = 0x1F00

    # estimate: (0x0500 - 0x0100) * 0x4000 >> 15 = 512, clamped to 511
    expect("estimate", estimate(tables, 3, 0x0300), 256)
    expect("estimate clamp", estimate(tables, 3, 0x0500), 511)
    expect("estimate", estimate(tables, 3, 0x0105), 2)
    expect("target below offset", estimate(tables, 3, 0x00FF), 0)

    # candidate sets at both ends
    expect("two at zero", candidate_codes(0, 2), (0, 1))
    expect("two at 255", candidate_codes(511, 2), (254, 255))
    expect("two at 254.5", candidate_codes(509, 2), (254, 255))
    expect("one rounds up", candidate_codes(7, 1), (4,))
    expect("one at 255.5", candidate_codes(511, 1), (255,))
    expect("three at zero", candidate_codes(0, 3), (0, 1, 2))
    expect("three at 0.5", candidate_codes(1, 3), (0, 1, 2))
    expect("three at 255", candidate_codes(510, 3), (253, 254, 255))
    expect("three inside", candidate_codes(20, 3), (9, 10, 11))

    # light with P = 0x0007: slots 0..2 on/on or on/leak, the rest leak
    expect("light of code 0", light(tables, 0x0007, 0), 3 * 6 + 13 * 2)
    expect("light of code 1", light(tables, 0x0007, 1), 100 + 2 * 6 + 13 * 2)
    expect("light of code 8", light(tables, 0x0007, 8), 3 * 6 + 4 + 12 * 2)

    # tie: codes 0 and 1 give 44 and 138, so a target of 91 is a tie
    tables.gain[3] = 0
    tables.threshold[0] = 0
    tables.level[0] = 3
    for index in range(1, 32):
        tables.threshold[index] = 0xFFFF
    solution = solve(tables, 91, 2)
    expect("tie keeps the lower code", (solution.primary_code, solution.scores), (0, (47, 47)))
    expect("one above the tie", solve(tables, 92, 2).primary_code, 1)

    # slot fields: weights kept only where pairs are scored
    fields = Tables()
    expect("weight write, one candidate", write_slot_field(fields, 3, W_ONLEAK, 0x1234, 1), "OK")
    expect("weight read, one candidate", read_slot_field(fields, 3, W_ONLEAK, 1), 0)
    expect("duration, one candidate",
           (write_slot_field(fields, 3, DURATION, 0x0ABC, 1), read_slot_field(fields, 3, DURATION, 1)),
           ("OK", 0x0ABC))
    expect("weight write while committed", write_slot_field(fields, 3, W_ONON, 0x0001, 1, True), "BUSY")
    expect("duration write while committed", write_slot_field(fields, 3, DURATION, 0x0001, 1, True), "BUSY")
    expect("duration kept while committed", read_slot_field(fields, 3, DURATION, 1), 0x0ABC)
    expect("weight, two candidates",
           (write_slot_field(fields, 3, W_ONLEAK, 0x1234, 2), read_slot_field(fields, 3, W_ONLEAK, 2)),
           ("OK", 0x1234))

    # without weights the tie case moves at two candidates and stays at one
    unweighted = copy.deepcopy(tables)
    for slot in range(SLOTS):
        unweighted.slots[slot][W_ONON:] = [0] * (FIELDS - 1)
    expect("two candidates follow the weights",
           (solve(tables, 92, 2).primary_code, solve(unweighted, 92, 2).primary_code), (1, 0))
    expect("one candidate ignores the weights",
           (solve(tables, 92, 1).primary_code, solve(unweighted, 92, 1).primary_code), (0, 0))

    # plane words of a line
    line = [Solution(0, 0, pixel & 0xFFFF, (pixel * 3) & 0xFFFF, 0, (), ())
            for pixel in range(LINE_PIXELS)]
    words = line_words(line, True)
    expect("words per line", len(words), 1024)
    expect("first word flags", words[0][:3], (1, 0, 0))
    expect("last word flags", words[-1][:3], (0, 1, 31))
    sof, eol, plane, data = words[256 + 8 * 5 + 1]
    expect("segment 1, plane 5, word 1", (plane, data >> 3 & 1), (5, ((512 + 64 + 3) >> 5) & 1))
    sof, eol, plane, data = words[8 * 17]
    expect("segment 0, plane 17, word 0", (plane, data & 0xF), (17, sum((((i * 3) >> 1) & 1) << i for i in range(4))))

    # schedule check, with exact sums
    schedule = Schedule(load0=4, reset0=6, load1=5, reset1=5, frame_period=160)
    expect("check passes at the limits", schedule_passes(tables, schedule), True)
    schedule.frame_period = 159
    expect("frame period one short", schedule_passes(tables, schedule), False)
    schedule = Schedule(load0=0x8000, reset0=0x8000, frame_period=0xFFFFFFFF)
    for slot in range(SLOTS):
        tables.slots[slot][DURATION] = 0xFFFF
    expect("17-bit load and reset", schedule_passes(tables, schedule), False)
    schedule = Schedule(frame_period=0xFFFF)
    expect("20-bit duration sum", schedule_passes(tables, schedule), False)

    for failure in failures:
        print("FAIL", failure)
    print("model self-test", "failed" if failures else "passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the built-in cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
