#!/usr/bin/env python3
# Pull-in range of the drift loop

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases as cases  # noqa: E402
import pdsch_model as model  # noqa: E402

EDGES_HZ = {4: 125.0, 2: 250.0}
FACTORS = (0.8, 0.95, 1.05, 1.2)
SETTLED_HZ = 1.0


def frequency_hz(receiver):
    return model.signed(receiver.frequency, model.PHASE_BITS) * cases.HERTZ_PER_STEP


def simulate(hops, offset_hz, settle, seed):
    stream = cases.Stream("pull_in", seed, cell_id=301, first_subframe=0, bandwidth=3, narrowbands=(0, 2, 5, 7))
    stream.channel = cases.Channel(seed, frequency_hz=offset_hz)

    # Settle in one long block, tracing F after every subframe
    stream.config(hops=hops, reps=settle, pilot_shift=1, kp_shift=0, ki_shift=13, new_channel=1)
    trace = []
    for _ in range(settle):
        stream.subframes(1)
        trace.append(frequency_hz(stream.receiver))

    # Measure a short block on the settled loop
    stream.config(hops=hops, reps=8, pilot_shift=1, kp_shift=0, ki_shift=13)
    stream.subframes(8)
    errors, total = cases.block_quality(stream, len(stream.block_ends) - 1)

    final = frequency_hz(stream.receiver)
    settled_at = None
    for index in range(len(trace)):
        if all(abs(offset_hz - value) < SETTLED_HZ for value in trace[index:]):
            settled_at = index + 1
            break
    return final, settled_at, errors, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settle", type=int, default=96, help="subframes of the settling block")
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--release", choices=model.RELEASES, default=cases.Stream.release)
    arguments = parser.parse_args()
    cases.Stream.release = arguments.release

    print("pull_in: release %s, kp_shift 0, ki_shift 13, %d settling subframes, then a block of 8 measured"
          % (arguments.release, arguments.settle))
    print("%4s %6s %7s %9s %10s %10s %8s %13s" % (
        "hops", "edge", "factor", "offset", "final F", "residual", "settled", "sign errors"))
    for hops in (4, 2):
        edge = EDGES_HZ[hops]
        for factor in FACTORS:
            for sign in (1, -1):
                offset_hz = sign * factor * edge
                final, settled_at, errors, total = simulate(hops, offset_hz, arguments.settle, arguments.seed)
                print("%4d %6.0f %+7.2f %9.2f %10.2f %10.2f %8s %6d of %d" % (
                    hops, edge, sign * factor, offset_hz, final, offset_hz - final,
                    "-" if settled_at is None else str(settled_at), errors, total), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
