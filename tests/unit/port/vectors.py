#!/usr/bin/env python3
# ============================================================================
# vectors.py  Cycle vectors for the port unit benches
# ============================================================================

import random
import sys
from pathlib import Path

import golden

IFFT_LATENCY = 23
POLYPHASE_LATENCY = 4
GAIN_LATENCY = 4
CHANNEL_LATENCY = 2
MIXER_LATENCY = 13
PORT_LATENCY = 46
BUSY_CYCLES = PORT_LATENCY + 15


class Stream:
    """Per-cycle rows of inputs and expected outputs."""

    def __init__(self, idle_inputs, idle_expect):
        self.inputs = []
        self.expect = []
        self.idle_inputs = idle_inputs
        self.idle_expect = [0] + list(idle_expect)

    def grow(self, cycle):
        while len(self.inputs) <= cycle:
            self.inputs.append(list(self.idle_inputs))
            self.expect.append(list(self.idle_expect))

    def drive(self, cycle, values):
        self.grow(cycle)
        self.inputs[cycle] = list(values)

    def want(self, cycle, values):
        self.grow(cycle)
        self.expect[cycle] = [1] + list(values)

    def write(self, path, hex_columns=()):
        with open(path, "w") as handle:
            for inputs, expect in zip(self.inputs, self.expect):
                row = inputs + expect
                handle.write(" ".join(f"{v:x}" if i in hex_columns else str(v) for i, v in enumerate(row)) + "\n")


def random_sample(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# ----------------------------------------------------------------------------
# Inverse FFT
# ----------------------------------------------------------------------------

def ifft_frames(rng):
    frames = []
    limit = 4 * 8188
    for channel in range(16):
        amplitude = (rng.choice([limit, -limit, 8, -8, 1, 3]), rng.choice([limit, -limit, 0, 5, -7]))
        x = [(0, 0)] * 16
        x[golden.bitrev(channel, 4)] = amplitude
        frames.append(x)
    frames.append([(limit, limit)] * 16)
    frames.append([(-limit, -limit)] * 16)
    frames.append([(limit if t & 1 else -limit, -limit if t & 2 else limit) for t in range(16)])
    for _ in range(60):
        scale = rng.choice([limit, 4000, 100, 8])
        frames.append([(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)])
    # frames that meet an exact tie in the twiddle rounding
    found = 0
    saved = dict(golden.TIES)
    while found < 24:
        x = [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(16)]
        before = golden.TIES.get(12, 0)
        golden.ifft16(x)
        if golden.TIES.get(12, 0) > before:
            frames.append(x)
            found += 1
    golden.TIES.clear()
    golden.TIES.update(saved)
    return frames


def ifft_vectors(rng, path):
    stream = Stream([0, 0, 0], [0, 0])
    cycle = 5
    for index, x in enumerate(ifft_frames(rng)):
        v = golden.ifft16(x)
        for t in range(16):
            stream.drive(cycle + t, [int(t == 0), x[t][0], x[t][1]])
            stream.want(cycle + IFFT_LATENCY + t, v[t])
        # Gaps of junk, some off the 16-cycle grid, never closer than 16.
        gap = rng.choice([0, 0, 0, 0, 3, 7, 16, 21]) if index % 5 == 4 else 0
        for g in range(gap):
            stream.drive(cycle + 16 + g, [0, random_sample(rng, 16), random_sample(rng, 16)])
        cycle += 16 + gap
    stream.grow(cycle + IFFT_LATENCY + 20)
    stream.write(path)


# ----------------------------------------------------------------------------
# Polyphase filter
# ----------------------------------------------------------------------------

def polyphase_vectors(rng, path, taps):
    stream = Stream([1, 0, 0, 0, 0], [0, 0])
    cycle = 8
    limit = 46314
    history = [[(0, 0)] * 16 for _ in range(taps)]
    depth = 0
    plan = [True] + [False] * 9 + [True, False, True] + [False] * 12 + [True] + [False] * 30 + [True] * 4
    h = golden.coefficients(taps)
    for index, restart in enumerate(plan):
        kind = index % 7
        if index >= len(plan) - 4:
            # single-tap frames whose products land exactly on a rounding tie
            v = []
            for n in range(16):
                zeros = (h[n] & -h[n]).bit_length() - 1 if h[n] else 13
                step = 1 << max(12 - zeros, 0)
                v.append((step * rng.choice([1, 3, 5, -1, -3, 7]), -step * rng.choice([1, 3, -5])))
        elif kind == 3:
            v = [(limit if h[n] >= 0 else -limit, -limit if h[n] >= 0 else limit) for n in range(16)]
        elif kind == 5:
            v = [(rng.choice([limit, -limit]), rng.choice([limit, -limit])) for _ in range(16)]
        else:
            scale = rng.choice([limit, 1000, 16])
            v = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)]
        depth = 0 if restart else min(depth + 1, taps - 1)
        history = [v] + history[:-1]
        p = golden.polyphase(history, depth, taps)
        for n in range(16):
            stream.drive(cycle + n, [1, int(n == 0), int(restart), v[n][0], v[n][1]])
            stream.want(cycle + POLYPHASE_LATENCY + n, p[n])
        cycle += 16
    stream.grow(cycle + 10)
    for row in stream.inputs[:3]:
        row[0] = 0
    stream.write(path)


# ----------------------------------------------------------------------------
# Port gain
# ----------------------------------------------------------------------------

def gain_vectors(rng, path):
    stream = Stream([1, 0, 0, 0, 1024], [0, 0, 0])
    limit = (1 << 18) - 1
    cases = []
    for gain in (0, 1, 2, 512, 1024, 1536, 65535, 32768, 43690):
        for p in (limit, -limit - 1, 0, 1, -1, 512, -512, 1536, -1536, 8191, -8192, 8192, -8193):
            cases.append((p, p, gain))
    for _ in range(3000):
        gain = rng.choice([rng.randint(0, 65535), 1024, rng.randint(0, 2048)])
        scale = rng.choice([limit, 20000, 600])
        cases.append((rng.randint(-scale, scale), rng.randint(-scale, scale), gain))
    # The gain digits are registered inside the unit, so each gain is driven
    # a cycle ahead of its sample. The random cases change it almost every
    # cycle, which exposes a gain taken a cycle early or late.
    cycle = 6
    for index, (p_i, p_q, gain) in enumerate(cases):
        valid = int(index % 11 != 7)
        stream.drive(cycle, [1, valid, p_i, p_q, 0])
        stream.grow(cycle)
        if cycle > 0:
            stream.inputs[cycle - 1][4] = gain
        if valid:
            expect = [1, golden.port_gain(p_i, gain), golden.port_gain(p_q, gain)]
        else:
            expect = [0, 0, 0]
        stream.want(cycle + GAIN_LATENCY, expect)
        cycle += 1
    for row in stream.inputs[:3]:
        row[0] = 0
    for c in range(3, 6):
        stream.want(c + GAIN_LATENCY, [0, 0, 0])
    stream.grow(cycle + 8)
    stream.write(path)


# ----------------------------------------------------------------------------
# Channel input
# ----------------------------------------------------------------------------

def channel_vectors(rng, path):
    # inputs: first, then per slot valid, channel, i, q
    stream = Stream([0] + [0] * 16, [0, 0])
    cycle = 4
    for index in range(80):
        slots = []
        for _ in range(4):
            active = rng.random() < 0.8
            channel = rng.choice([rng.randint(0, 15), 0, 15, 5])
            value_i = rng.choice([8191, -8192, random_sample(rng, 14)])
            value_q = rng.choice([8191, -8192, random_sample(rng, 14)])
            slots.append((int(active), channel, value_i, value_q))
        if index % 9 == 0:
            slots = [(1, 6, 8191, -8192)] * 4
        x = golden.channel_input(slots)
        flat = [value for slot in slots for value in slot]
        for t in range(16):
            stream.drive(cycle + t, [int(t == 0)] + flat)
            stream.want(cycle + CHANNEL_LATENCY + t, x[t])
        cycle += 16
    stream.grow(cycle + 4)
    stream.write(path)


# ----------------------------------------------------------------------------
# Slot mixer
# ----------------------------------------------------------------------------

def mixer_vectors(rng, path):
    # inputs: reset_n, strobe, frame_valid, enable, restart, I, Q, channel, freq
    stream = Stream([1, 0, 0, 0, 0, 0, 0, 0, 0], [0, 0, 0, 0])
    phase = 0
    cycle = 6
    frames = []
    for k in range(1024):
        frames.append(dict(valid=1, enable=1, restart=int(k == 0), freq=1 << 22,
                           sample=(rng.choice([127, -128, random_sample(rng, 8)]),
                                   rng.choice([127, -128, random_sample(rng, 8)]))))
    for k in range(300):
        enable = int(rng.random() < 0.8)
        frames.append(dict(valid=int(rng.random() < 0.9), enable=enable,
                           restart=int(rng.random() < 0.1),
                           freq=rng.choice([rng.getrandbits(32), 0xffffffff, 0x80000000, 12345]),
                           sample=(random_sample(rng, 8), random_sample(rng, 8))))
    for index, frame in enumerate(frames):
        if frame["valid"] and frame["enable"] and frame["restart"]:
            phase = 0
        active = frame["valid"] and frame["enable"]
        channel = rng.randint(0, 15)
        if active:
            out_i, out_q = golden.mixer(frame["sample"][0], frame["sample"][1], phase)
            phase = (phase + frame["freq"]) % (1 << 32)
        for t in range(16):
            stream.drive(cycle + t, [1, int(t == 0), frame["valid"], frame["enable"], frame["restart"],
                                     frame["sample"][0], frame["sample"][1], channel, frame["freq"]])
            if active:
                stream.want(cycle + MIXER_LATENCY + t, [1, channel, out_i, out_q])
            else:
                stream.want(cycle + MIXER_LATENCY + t, [0, 0, 0, 0])
        # an idle gap with the strobe off, ended by a restart
        if index % 97 == 96 and index + 1 < len(frames):
            cycle += 16 + rng.randint(1, 9)
            frames[index + 1]["restart"] = 1
            frames[index + 1]["enable"] = 1
        cycle += 16
    for c in range(4):
        stream.inputs[c][0] = 0
    stream.grow(cycle + 20)
    stream.write(path, hex_columns=(8,))


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def random_frame(rng, valid=1, restart=0):
    return dict(valid=valid, restart=restart,
                enable=[int(rng.random() < 0.75) for _ in range(4)],
                slot_restart=[0, 0, 0, 0],
                sample=[(random_sample(rng, 8), random_sample(rng, 8)) for _ in range(4)],
                channel=[rng.randint(0, 15) for _ in range(4)],
                freq=[rng.getrandbits(32) for _ in range(4)],
                gain=rng.choice([1024, 1024, 65535, rng.randint(0, 65535), 4096, 0]))


def port_plan(rng):
    """Frames with their start offsets (cycles after the previous frame)."""
    plan = []
    first = random_frame(rng, restart=1)
    first["slot_restart"] = [1, 1, 1, 1]
    plan.append((0, first))
    for k in range(24):
        frame = random_frame(rng)
        if k % 6 == 2:
            frame["slot_restart"] = [rng.randint(0, 1) for _ in range(4)]
        if k == 5:
            frame["channel"] = [3, 3, 3, 3]
            frame["enable"] = [1, 1, 1, 1]
            frame["sample"] = [(127, -128)] * 4
            frame["gain"] = 65535
        if k == 9:
            frame["enable"] = [0, 0, 0, 0]
        if k == 12:
            frame["restart"] = 1
        plan.append((16, frame))
    # a stop: invalid frames, then the strobe pauses off the grid
    for k in range(6):
        plan.append((16, random_frame(rng, valid=0)))
    restart = random_frame(rng, restart=1)
    restart["slot_restart"] = [1, 1, 1, 1]
    plan.append((16 + 37, restart))
    for k in range(20):
        frame = random_frame(rng)
        if k == 4:
            frame["valid"] = 0
        if k == 5:
            frame["restart"] = 1
            frame["slot_restart"] = [1, 1, 1, 1]
        plan.append((16, frame))
    for k in range(6):
        plan.append((16, random_frame(rng, valid=0)))
    return plan


def port_vectors(rng, path, taps):
    # inputs: reset_n, strobe, valid, restart, enable, slot_restart, 4 x (I, Q), 4 x channel, 4 x freq, gain
    idle = [1, 0, 0, 0, 0, 0] + [0] * 8 + [0] * 4 + [0] * 4 + [0]
    stream = Stream(idle, [0, 0, 0, 0])
    model = golden.Port(taps)
    cycle = 8
    strobes = []
    for offset, frame in port_plan(rng):
        cycle += offset
        strobes.append((cycle, frame["valid"]))
        outputs = model.frame(frame)
        row = [1, 0, frame["valid"], frame["restart"],
               sum(b << s for s, b in enumerate(frame["enable"])),
               sum(b << s for s, b in enumerate(frame["slot_restart"]))]
        row += [value for sample in frame["sample"] for value in sample]
        row += frame["channel"] + frame["freq"] + [frame["gain"]]
        for t in range(16):
            held = list(row)
            held[1] = int(t == 0)
            stream.drive(cycle + t, held)
        for n, (valid, out_i, out_q) in enumerate(outputs):
            stream.want(cycle + PORT_LATENCY + n, [valid, out_i, out_q, 0])
    end = cycle + PORT_LATENCY + 30
    stream.grow(end)
    busy = [0] * (end + 1)
    for start, valid in strobes:
        if valid:
            for c in range(start + 1, start + 1 + BUSY_CYCLES):
                busy[c] = 1
    for c in range(len(stream.expect)):
        if c < 6:
            continue
        if stream.expect[c][0] == 0:
            stream.expect[c] = [1, 0, 0, 0, 0]
        stream.expect[c][4] = busy[c]
    for c in range(4):
        stream.inputs[c][0] = 0
    stream.write(path, hex_columns=tuple(range(18, 22)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    taps = int(sys.argv[3]) if len(sys.argv) > 3 else golden.TAPS
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)
    golden.TIES.clear()
    ifft_vectors(rng, out / "ifft16.vec")
    for polyphase_taps in (3, 4, 5):
        polyphase_vectors(rng, out / f"polyphase_{polyphase_taps}.vec", polyphase_taps)
    gain_vectors(rng, out / "port_gain.vec")
    channel_vectors(rng, out / "chan_input.vec")
    mixer_vectors(rng, out / "slot_mixer.vec")
    port_vectors(rng, out / "port.vec", taps)
    print("rounding ties by shift:", dict(sorted(golden.TIES.items())))


if __name__ == "__main__":
    main()
