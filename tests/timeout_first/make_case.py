#!/usr/bin/env python3
import argparse
import os
import sys

import celle_model as m
from make_cases import OP_TIMESTAMP, Case

TAU_U0 = 1500
TAU_U1 = 2600
TRAIN_TAG = 5
U0_TAG = 6
U1_TAG = 7
U2_TAG = 8
U2_BEATS = 64
WAITING_TAG = 4


def events(case, start):
    return [step & ((1 << 36) - 1) for step in case.steps[start:] if step >> 56 == OP_TIMESTAMP]


def build():
    case = Case("timeout_first", 1414)

    # train H on a sounding symbol, so that an estimate shows in every cancelled residual
    case.write_kernel(junk=True)
    for register in range(m.STEP_REGISTERS):
        case.config(m.ADDRESS_LMS_STEP + register, 0)
    s = case.downstream(0, 256, 5000, sounding=True)
    case.feed_tx()
    train_end = len(case.tx)
    case.downstream_event(s)
    case.upstream_event(TRAIN_TAG, s.window(0))
    train_events = events(case, 0)
    case.upstream(TRAIN_TAG, case.echo(s, 0, noise=200.0))
    case.feed_us(len(case.us))

    # c0, c1 and c2 fill the history, u0 holds c0 and c1, and u1 holds c1 and c2
    c0 = case.follow(s, 1, 512)
    c1 = case.follow(c0, 2, 192)
    c2 = case.follow(c1, 3, 256)
    case.feed_tx()
    capture_end = len(case.tx)
    steps = len(case.steps)
    case.downstream_event(c0)
    case.downstream_event(c1)
    case.upstream_event(U0_TAG, c0.window(TAU_U0))
    case.downstream_event(c2)
    case.upstream_event(U1_TAG, c1.window(TAU_U1))
    symbol_events = events(case, steps)
    u0 = case.upstream(U0_TAG, case.echo(c0, TAU_U0, c1))
    u1 = case.upstream(U1_TAG, case.echo(c1, TAU_U1, c2))
    u2 = case.upstream(U2_TAG, case.noise(), count=U2_BEATS)
    case.feed_us(len(case.us))

    # the header that waits for a slot is not fed to the model, which would time out at once
    case.tx.append((m.TYPE_HEADER, m.header_data(WAITING_TAG, False)))

    expected = {"train": 2, "u0": 0, "u1": 0, "u2": 1}
    for name, start, count in (("train", 0, m.SUBCARRIERS), ("u0", u0, m.SUBCARRIERS), ("u1", u1, m.SUBCARRIERS),
                               ("u2", u2, U2_BEATS)):
        flags = {value[0] for value in case.res[start:start + count]}
        if flags != {expected[name]}:
            raise m.ScenarioError(f"{name} takes flags {sorted(flags)} in the model")

    plan = [train_end, capture_end, len(case.tx), u0, u1, u2, len(case.us), len(train_events),
            len(train_events) + len(symbol_events)]
    return case, plan, train_events + symbol_events


def write(path, words, digits):
    with open(path, "w") as out:
        out.writelines(f"{word:0{digits}x}\n" for word in words)


def main():
    parser = argparse.ArgumentParser(description="Write the case of the time-out check.")
    parser.add_argument("--out", required=True, help="folder for the case files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    case, plan, timestamps = build()
    write(os.path.join(args.out, "plan.hex"), plan, 8)
    write(os.path.join(args.out, "tx.hex"), [(beat_type << 48) | data for beat_type, data in case.tx], 13)
    write(os.path.join(args.out, "events.hex"), timestamps, 9)
    us_words = []
    for (first, tag, y), (flags, _, r, _) in zip(case.us, case.res):
        us_words.append((flags << 69) | (first << 68) | (tag << 64) | (m.pack_iq16(y) << 32) | r)
    write(os.path.join(args.out, "us.hex"), us_words, 18)
    print(f"timeout_first: {len(case.tx)} transmit beats, {len(timestamps)} events, {len(case.us)} upstream beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
