#!/usr/bin/env python3
# Phase error of the combined elements

import argparse
import cmath
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases as cases  # noqa: E402
import pdsch_model as model  # noqa: E402

OFFSETS_HZ = (0.0, 40.0, 250.0)
PILOT_SHIFTS = (1, 4)
HOPS = 2
REPETITIONS = 4
AMPLITUDE = 350.0
SAMPLE_RATE_HZ = 30.72e6
FFT_SIZE = 2048
SAMPLES_PER_SUBFRAME = 30720
LONG_PREFIX = 160
SHORT_PREFIX = 144
PILOT_PAIRS = (144, 288)
DATA_ELEMENTS = model.SYMBOLS * model.SUBCARRIERS - 4 * model.PILOTS_PER_SYMBOL
ACCUMULATOR_LIMIT = 2047
INPUT_LIMIT = 511


class MeasurementError(Exception):
    pass


def useful_middles():
    """Middle of each symbol's useful part, in samples from the subframe start."""
    middles = []
    start = 0
    for symbol in range(model.SYMBOLS):
        prefix = LONG_PREFIX if symbol % 7 == 0 else SHORT_PREFIX
        middles.append(start + prefix + FFT_SIZE // 2)
        start += prefix + FFT_SIZE
    if start != SAMPLES_PER_SUBFRAME:
        raise MeasurementError("symbols fill %d samples, not %d" % (start, SAMPLES_PER_SUBFRAME))
    return middles


SYMBOL_MIDDLES = useful_middles()


class OscillatorChannel(cases.Channel):
    """Static channel without noise, turned by an oscillator at each symbol's own time."""

    def __init__(self, seed, frequency_hz):
        super().__init__(seed, frequency_hz=frequency_hz, amplitude=AMPLITUDE, noise=0.0)

    def drift(self, time_ms, symbol):
        seconds = time_ms * 1e-3 + SYMBOL_MIDDLES[symbol] / SAMPLE_RATE_HZ
        return cmath.exp(2j * math.pi * self.frequency_hz * seconds)


class OpenLoopReceiver(model.Receiver):
    """Receiver with every drift correction zero, so that F and the offsets stay as set."""

    def drift_error(self, correlation_i, correlation_q):
        return 0


def frequency_word(offset_hz):
    return model.round_half_up(offset_hz * 1e-3 * (1 << model.PHASE_BITS) / model.PAIRS_PER_SUBFRAME)


def angle_degrees(value):
    return math.degrees(cmath.phase(value))


def expected_error(release, symbol, subcarrier, pilot_shift, step_degrees):
    """Error with a flat channel and evenly spaced symbols, in degrees."""
    if release == "1.0":
        data = 17 - subcarrier // 2
        estimate_pairs = model.PAIRS_PER_SUBFRAME // 2
    else:
        data = 0
        estimate_pairs = model.estimate_step(subcarrier, pilot_shift)

    # Add up the two grid points at their pilots' times, each derotated at the estimate's phase
    index, fraction = model.grid_neighbour(subcarrier, pilot_shift % 3)
    estimate = 0j
    for point, weight in zip((index, index + 1), model.INTERP_WEIGHTS[fraction]):
        if weight == 0:
            continue
        early = (point % 2 == 0) == (pilot_shift < 3)
        pairs = PILOT_PAIRS[0] if early else PILOT_PAIRS[1]
        estimate += weight * cmath.exp(1j * math.radians((pairs - estimate_pairs) * step_degrees))
    return data * step_degrees - angle_degrees(estimate)


def measure(offset_hz, release, pilot_shift, seed):
    word = frequency_word(offset_hz)
    oscillator_hz = word * cases.HERTZ_PER_STEP
    stream = cases.Stream("phase_error", seed, cell_id=301, first_subframe=0, bandwidth=3, narrowbands=(0, 2, 5, 7))
    stream.channel = OscillatorChannel(seed, oscillator_hz)
    stream.receiver = OpenLoopReceiver(release)

    # Settle the tracks in one block at the ideal F, then measure the last subframe of a second block
    stream.config(hops=HOPS, reps=REPETITIONS, pilot_shift=pilot_shift, new_channel=1)
    stream.receiver.frequency = model.wrap(word)
    stream.subframes(REPETITIONS)
    stream.config(hops=HOPS, reps=REPETITIONS, pilot_shift=pilot_shift)
    stream.subframes(REPETITIONS)
    if stream.receiver.frequency != model.wrap(word) or any(stream.receiver.offset):
        raise MeasurementError("F or an offset moved with the drift corrections off")

    # Refuse a stream that the 10-bit input clipped
    for flag, data in stream.beats:
        if flag:
            continue
        for element in model.unpack_beat(data):
            for value_i, value_q in element:
                if max(abs(value_i), abs(value_q)) >= INPUT_LIMIT:
                    raise MeasurementError("an input element reaches the 10-bit limit")

    end, sent = stream.block_ends[-1]
    outputs = stream.receiver.outputs[end - model.PAIRS_PER_SUBFRAME:end]
    if len(outputs) != model.PAIRS_PER_SUBFRAME:
        raise MeasurementError("%d output beats in the last subframe, not %d" % (len(outputs), model.PAIRS_PER_SUBFRAME))

    step_degrees = word * 360.0 / (1 << model.PHASE_BITS)
    measured = []
    expected = []
    for pair, output in enumerate(outputs):
        symbol, remainder = divmod(pair, model.PAIRS_PER_SYMBOL)
        for lane in range(2):
            subcarrier = 2 * remainder + lane
            if sent[symbol][subcarrier] is None:
                continue
            element = (output >> (32 * lane)) & 0xFFFFFFFF
            value_i = model.signed(element, 12)
            value_q = model.signed(element >> 12, 12)
            if max(abs(value_i), abs(value_q)) >= ACCUMULATOR_LIMIT:
                raise MeasurementError("symbol %d, subcarrier %d reaches the accumulator limit" % (symbol, subcarrier))
            if value_i == 0 and value_q == 0:
                raise MeasurementError("symbol %d, subcarrier %d is zero" % (symbol, subcarrier))
            error = angle_degrees(complex(value_i, value_q) * sent[symbol][subcarrier].conjugate())
            measured.append(error)
            expected.append(expected_error(release, symbol, subcarrier, pilot_shift, step_degrees))
    if len(measured) != DATA_ELEMENTS:
        raise MeasurementError("%d data elements, not %d" % (len(measured), DATA_ELEMENTS))
    return word, oscillator_hz, step_degrees, measured, expected


def statistics(errors):
    sizes = [abs(error) for error in errors]
    if not sizes or any(math.isnan(size) for size in sizes):
        raise MeasurementError("no error to summarize")
    return (sum(sizes) / len(sizes), math.sqrt(sum(size * size for size in sizes) / len(sizes)), max(sizes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()

    print("phase_error: static channel without noise, seed %d, %d hops, pilot shifts %s, two blocks of %d, "
          "drift corrections off" % (arguments.seed, HOPS, " and ".join(str(v) for v in PILOT_SHIFTS), REPETITIONS))
    rows = []
    try:
        for offset_hz in OFFSETS_HZ:
            for release in model.RELEASES:
                measured = []
                expected = []
                for pilot_shift in PILOT_SHIFTS:
                    word, oscillator_hz, step_degrees, errors, predictions = measure(
                        offset_hz, release, pilot_shift, arguments.seed)
                    measured += errors
                    expected += predictions
                    print("phase_error: %g Hz (F = %d, oscillator %.3f Hz), release %s, pilot shift %d, "
                          "%d data elements" % (offset_hz, word, oscillator_hz, release, pilot_shift, len(errors)),
                          flush=True)

                # Bound the cyclic prefix's share by 16 samples of a subframe
                prefix_degrees = (LONG_PREFIX - SHORT_PREFIX) / SAMPLES_PER_SUBFRAME * model.PAIRS_PER_SUBFRAME \
                    * step_degrees
                rows.append((offset_hz, word, release, statistics(measured), statistics(expected), prefix_degrees))
    except MeasurementError as error:
        print("phase_error: FAIL, %s" % error)
        return 1

    print()
    print("|error| of the combined data elements of the last subframe, in degrees")
    print("%9s %6s %7s %26s %26s %8s" % ("", "", "", "measured", "expected (flat, even)", "prefix"))
    print("%9s %6s %7s %8s %8s %8s %8s %8s %8s %8s" % (
        "offset Hz", "F", "release", "mean", "RMS", "max", "mean", "RMS", "max", "bound"))
    for offset_hz, word, release, found, predicted, prefix_degrees in rows:
        print("%9.0f %6d %7s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" % (
            (offset_hz, word, release) + found + predicted + (prefix_degrees,)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
