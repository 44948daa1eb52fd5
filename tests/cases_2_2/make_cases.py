# Generator of tests/cases_2_2, run as python3 tests/cases_2_2/make_cases.py

import argparse
import os
import random
import sys
import time
from concurrent.futures import ProcessPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import case_files  # noqa: E402
import csitx_model  # noqa: E402
import make_cases  # noqa: E402
from csitx_model import Config, WIDTH, SLICES, HISTORY  # noqa: E402
from decoder import decode  # noqa: E402

SEED = 20482
LINES = 3
SLOTS = 19
SHIFTS = 14
LEAD_PIXELS = 16
LONG_MIN = 16
SHORT_MAX = 15
BIT = 16
NOISE = 3.0
CENTRE = 380
CENTRE_STEP = 20
NOISE_PIXELS = 512
LOWER_MARGIN = 150
HOLD_OFF = 16
SEGMENT_LIMIT = 200


# Pixel values that give chosen code lengths
def realize(coder, x, shortest, longest, centre=None):
    """Code pixel x with a length from shortest to longest that its k allows.

    With a centre, the sign that pulls the level towards it comes first. The shorter length and the
    smaller residual follow.
    """
    prediction, context = coder.predict(x)
    k = coder.rice_parameter(context)
    top = min(longest, k + csitx_model.ESCAPE_ZEROS)
    bottom = min(max(shortest, k + 1), top)
    choices = []
    for length in range(bottom, top + 1):
        unary = length - 1 - k
        for value in range(unary << k, (unary + 1) << k):
            quantized = csitx_model.unmap_residual(value)
            pixel = prediction + (quantized << coder.step)
            if 0 <= pixel <= csitx_model.PIXEL_MAX:
                away = centre is not None and (quantized > 0) != (prediction < centre)
                choices.append((away, length, abs(quantized), quantized, pixel))
    if not choices:
        raise AssertionError("pixel %d: no value codes to %d to %d bits (k = %d)" % (x, shortest, longest, k))
    _, length, _, quantized, pixel = min(choices)
    _, coded = csitx_model.rice_code(quantized, k)
    if coded != length:
        raise AssertionError("pixel %d: length %d, wanted %d" % (x, coded, length))
    coder.finish(x, prediction, context, quantized, length)
    return pixel, length


def window_quarter(rng, contexts, centre):
    """Rows of one quarter in which every running sum entry takes a bit-4 length at a steady sum.

    Lines 0 and 1 hold 19 codes of 16 or 17 bits in each 256-pixel window, and every other pixel is
    predicted exactly, so each window holds the same bit count. The long codes stand at the slots
    j * 256 / 19 in windows 0 and 1 and move one position later in each window up to window 14, which
    puts one of them in every entry by window 14 and leaves window 15 to show the last entries. The
    slots before pixel 16 wait for k to fall to 0. Line 2 is noise over its first 512 pixels, which
    raises the step and lets it fall again.
    """
    coder = csitx_model.SliceCoder(contexts)
    coder.start_frame(Config(budget=0x3FFF, lower=0, hold_off=HOLD_OFF))
    slots = {j * HISTORY // SLOTS for j in range(SLOTS)}
    rows = []
    n = 0
    for y in range(2):
        coder.start_line(y)
        row = []
        for x in range(WIDTH):
            window, position = divmod(n, HISTORY)
            if n >= LEAD_PIXELS and position - min(max(window - 1, 0), SHIFTS - 1) in slots:
                pixel, _ = realize(coder, x, LONG_MIN, LONG_MIN + 1, centre)
            else:
                pixel, _ = realize(coder, x, 0, SHORT_MAX)
            row.append(pixel)
            n += 1
        rows.append(row)

    rows.append([make_cases.clamp(value + rng.gauss(0, NOISE)) if x < NOISE_PIXELS else value
                 for x, value in enumerate(rows[0])])
    return rows


# Slice coding with bit 4 of one running sum entry stuck at 0
class StuckHistory(list):
    def __init__(self, values, entry):
        super().__init__(values)
        self.entry = entry

    def __setitem__(self, index, value):
        super().__setitem__(index, value & ~BIT if index == self.entry else value)


def code_quarter(rows, config, contexts, entry=None):
    coder = csitx_model.SliceCoder(contexts)
    coder.start_frame(config)
    if entry is not None:
        coder.history = StuckHistory(coder.history, entry)
    coded = []
    for y, row in enumerate(rows):
        coder.start_line(y)
        words, step, _, lengths, steps = csitx_model.encode_line(coder, row)
        coded.append((words, step, list(lengths), list(steps)))
    return coded


def surviving_entries(job):
    rows, config, contexts = job
    reference = code_quarter(rows, config, contexts)
    return [entry for entry in range(HISTORY)
            if [line[:2] for line in code_quarter(rows, config, contexts, entry)] ==
            [line[:2] for line in reference]]


def running_sums(lengths):
    sums = []
    total = 0
    for n, length in enumerate(lengths):
        total += length - (lengths[n - HISTORY] if n >= HISTORY else 0)
        sums.append(total)
    return sums


def main():
    parser = argparse.ArgumentParser(description="Generate tests/cases_2_2 from the reference model")
    parser.add_argument("--jobs", type=int, default=4, help="processes for the stuck-bit sweep")
    arguments = parser.parse_args()

    started = time.time()
    contexts = make_cases.read_contexts()
    print("generating cases_2_2/windows with CONTEXTS = %d" % contexts)
    rng = random.Random("%d-windows" % SEED)
    quarters = [window_quarter(rng, contexts, CENTRE + CENTRE_STEP * k) for k in range(SLICES)]
    image = [sum((quarter[y] for quarter in quarters), []) for y in range(LINES)]

    # take the budget from the highest sum of lines 0 and 1 with rate control off
    free = Config(budget=0x3FFF, lower=0, hold_off=HOLD_OFF)
    peaks = []
    for k, quarter in enumerate(quarters):
        coded = code_quarter(quarter[:2], free, contexts)
        lengths = coded[0][2] + coded[1][2]
        sums = running_sums(lengths)
        covered = {n % HISTORY for n, length in enumerate(lengths[:-HISTORY]) if length & BIT}
        if len(covered) != HISTORY:
            raise AssertionError("slice %d: %d entries take a bit-4 length" % (k, len(covered)))
        peaks.append(max(sums))
        print("  slice %d: running sum %d to %d after pixel 256, peak %d, %d long codes"
              % (k, min(sums[HISTORY:]), max(sums[HISTORY:]), max(sums),
                 sum(1 for length in lengths if length & BIT)))
    budget = max(peaks)
    config = Config(budget=budget, lower=budget - LOWER_MARGIN, hold_off=HOLD_OFF, t_min=0)
    print("  budget %d, lower %d, hold-off %d" % (config.budget, config.lower, config.hold_off))

    # lines 0 and 1 must code as without rate control, line 2 must raise and lower the step
    for k, quarter in enumerate(quarters):
        coded = code_quarter(quarter, config, contexts)
        if [line[0] for line in coded[:2]] != [line[0] for line in code_quarter(quarter[:2], free, contexts)]:
            raise AssertionError("slice %d: the step changes in lines 0 and 1" % k)
        steps = coded[2][3]
        if max(steps) == 0 or steps[-1] >= max(steps):
            raise AssertionError("slice %d: line 2 steps %d to %d, ends at %d"
                                 % (k, min(steps), max(steps), steps[-1]))
        words = [len(line[0]) for line in coded]
        if max(words) > SEGMENT_LIMIT:
            raise AssertionError("slice %d: a segment of %d words" % (k, max(words)))
        print("  slice %d: segments of %s words, line 2 steps up to %d and back to %d"
              % (k, "/".join(str(count) for count in words), max(steps), steps[-1]))

    # every entry of every slice with bit 4 stuck at 0 must change the slice's segments
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        survivors = list(pool.map(surviving_entries, [(quarter, config, contexts) for quarter in quarters]))
    for k, entries in enumerate(survivors):
        if entries:
            raise AssertionError("slice %d: bit 4 stuck at 0 in entries %s leaves the segments as they were"
                                 % (k, entries))
        print("  slice %d: each of the %d entries with bit 4 stuck at 0 changes the segments" % (k, HISTORY))

    # write the case and read it back
    directory = os.path.join(HERE, "windows")
    os.makedirs(directory, exist_ok=True)
    stream = make_cases.Stream(rng)
    stream.idle(make_cases.LEAD_IDLE)
    stream.frame(image)
    stream.idle(make_cases.TAIL_IDLE)
    encoding = csitx_model.encode([image], [config], contexts)
    case_files.write_lines(os.path.join(directory, "pixels.hex"),
                           [case_files.beat_line(flags, data) for flags, data in stream.beats])
    case_files.write_configs(os.path.join(directory, "config.hex"), [config])
    case_files.write_bytes(directory, encoding.packets)
    decoded, _ = decode(case_files.read_bytes(os.path.join(directory, "packets.hex")), contexts)
    if case_files.read_pixels(os.path.join(directory, "pixels.hex")) != [image]:
        raise AssertionError("windows: pixels.hex does not read back")
    if [decoded[0].lines[y] for y in range(LINES)] != encoding.frames[0].reconstructed:
        raise AssertionError("windows: decoder differs from the encoder")
    print("  windows: %d cycles, %d bytes, %d packets"
          % (len(stream.beats), len(encoding.stream()), len(encoding.packets)))
    print("done in %.1f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
